The kit's whole DRC deck
========================

Every whole sign-off run of both levels leaves the kit's extra rules out
(``[decks] extra_rules = false`` in ``signoff/frer.toml`` and
``signoff/frer_eco.toml``, which sign-off allows above 10,000 cells and notes
on every run; a ``--release`` run leaves them out by itself). The extra rules
run in sign-off's own drc from ``signoff/frer_decks.toml``, which includes the
levels' common part and does not set them false, with ``patience = 4``:

::

    make drc-full       # signoff run signoff/frer_decks.toml --only drc -D stage=final
    make drc-full-eco   # the same with -D stage=eco/round$(ECO_LAST), round 3 since release 1.2

Each target reads the level's DEF and GDS as they stand (it starts no flow
stage) and writes GNU time's figures beside the run's folder
(``build/signoff/drc_full.time``, ``drc_full_eco.time``).

A stepping, base (``build/frer/final``)
---------------------------------------

Run of ``make drc-full`` on the base of commit c101f2e (GDS sha256
``5a399256...``, DEF ``cedebeec...``, as sign-off's report names them):

::

    PASS  drc          3 of 3 items passed, 6089 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL frer_decks (not signed off): 1 passed; not run: ...

    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in .../drc_full/drc

No rule had a marker: every report database of the run (``front``,
``back``, ``wells``, ``extra0`` to ``extra5``) holds its categories and no
item. The density rules were not part of this run (see ``runs/fill.rst``).

Time and memory. The run took 1 h 41 min 34 s of wall time. Sign-off runs
the rule files as separate KLayout processes, up to four at a time; their
own logs give these times (from each command file to the end of its log)
and peak memory:

.. list-table::
   :header-rows: 1

   * - Rule file
     - Minutes
     - Peak memory (MB, KLayout's log)
   * - extra0
     - 94
     - 7,565
   * - extra1
     - 15
     - 1,965
   * - extra2
     - 32
     - 2,627
   * - extra3
     - 30
     - 3,367
   * - extra4
     - 45
     - 4,758
   * - extra5
     - 17
     - 5,205
   * - front
     - 13
     - 5,433
   * - back
     - 14
     - 4,484
   * - wells
     - 7
     - 2,562

GNU time gives 9.4 GB as the largest resident size of one process of the
run. The machine's memory in use, read with ``free`` while four rule files
ran at once beside sign-off's own process (about 4.4 GB), came to about 25 GB;
that reading was taken by hand and is not part of the run's record. Two such
runs at once do not fit in 48 GB: the first attempt to run both levels side
by side left 400 MB free and the B stepping's run was stopped.

B stepping (``build/frer/eco/round2``)
--------------------------------------

Run of ``make drc-full-eco`` on ECO round 2 in the working build of commit
56999bd (GDS sha256 ``812f54bd...``, DEF ``e76ebd50...``, as sign-off's report
names them). The DEF is the same file as the clean checkout's of release
1.0.1 (equal MD5 sums); the two GDS files differ in their bytes and were not
compared shape by shape.

::

    PASS  drc          3 of 3 items passed, 6204 s
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in .../drc_full_eco/drc

No report database of the run holds an item. Wall time 1 h 43 min 29 s; the
largest process 9.4 GB (GNU time).

.. list-table::
   :header-rows: 1

   * - Rule file
     - Minutes
     - Peak memory (MB, KLayout's log)
   * - extra0
     - 95
     - 7,564
   * - extra1
     - 13
     - 1,975
   * - extra2
     - 30
     - 2,738
   * - extra3
     - 30
     - 3,483
   * - extra4
     - 42
     - 4,870
   * - extra5
     - 18
     - 5,205
   * - front
     - 14
     - 5,434
   * - back
     - 14
     - 4,485
   * - wells
     - 8
     - 2,624

A run on round 1's GDS was stopped after about half an hour, when round 2
(``runs/eco.rst``) replaced that layout; its partial result is not counted.
Release 1.0's B stepping (round 1) therefore never had the extra rules run.

Release 1.1, A stepping, base
-----------------------------

Run of ``make drc-full`` on the base of commit 75e5669 in the working build
(GDS sha256 ``eccbd861...``, DEF ``7f0631c2...``, as sign-off's report names
them). The DEF is the same file as that of the clean checkout of release
1.1's commit 1953427 (equal MD5 sums); the two GDS files have the same size
and differ only in the date fields of the library's and structures' header
records (read record by record with a short script that is not part of the
project).

::

    PASS  drc          3 of 3 items passed, 5872 s
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in .../drc_full/drc

None of the nine report databases holds an item. Wall time 1 h 37 min 56 s;
the largest process 8.9 GB (GNU time). It ran beside the first hour of the
clean checkout's ``make signoff``, before that reached its sign-off runs.

.. list-table::
   :header-rows: 1

   * - Rule file
     - Minutes
     - Peak memory (MB, KLayout's log)
   * - extra0
     - 91
     - 7,704
   * - extra1
     - 12
     - 1,977
   * - extra2
     - 28
     - 2,849
   * - extra3
     - 27
     - 3,595
   * - extra4
     - 40
     - 4,880
   * - extra5
     - 17
     - 5,196
   * - front
     - 12
     - 5,729
   * - back
     - 13
     - 4,456
   * - wells
     - 7
     - 2,631

Release 1.1, B stepping, ECO round 2
------------------------------------

Run of ``make drc-full-eco`` in a clean checkout of commit 6b1082c, whose
build folder was made by ``.ci/run`` on that checkout (all twelve steps
passed, 40 minutes). From commit 75e5669 to 6b1082c only records, the README
and one Makefile comment changed. The base's DEF of that build has the
sha256 of the base's run above (``7f0631c2...``); the round 2 DEF that this
run read (GDS sha256 ``243b8df7...``, DEF ``fe8e5a20...``, as sign-off's
report names them) has no earlier sha256 on record to compare with. The ECO
count of the build gave the same 96 changed cells as the release.

::

    PASS  drc          3 of 3 items passed, 5581 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in .../drc_full_eco/drc

None of the nine report databases holds an item (``grep -c "<item>"``
gives 0 on each). Wall time 1 h 33 min 4 s; the largest process 9.5 GB
(GNU time). The kit's metal fill of both levels (``make fill-kit``, about 11
minutes and 3.5 GB each) ran beside its first 25 minutes, and the density run
of the B stepping's filled copy (``runs/fill.rst``) beside its last 8.

.. list-table::
   :header-rows: 1

   * - Rule file
     - Minutes
     - Peak memory (MB, KLayout's log)
   * - extra0
     - 88
     - 7,677
   * - extra1
     - 11
     - 1,977
   * - extra2
     - 27
     - 2,849
   * - extra3
     - 27
     - 3,594
   * - extra4
     - 38
     - 4,358
   * - extra5
     - 17
     - 5,195
   * - front
     - 12
     - 5,729
   * - back
     - 13
     - 4,456
   * - wells
     - 8
     - 2,640

Release 1.2, both steppings with the block's own fill
-----------------------------------------------------

From release 1.2 both targets read each level's filled GDS, the GDS that
the level delivers (``build/frer/final/fill/frer.gds`` and
``build/frer/eco/round3/fill/frer.gds``, written by the fill stage,
``runs/fill.rst``), and ``signoff/frer_decks.toml`` sets ``[decks] density =
true``, so the kit's density rules (global and 800 um windows, M1Fil.h to
M5Fil.h and .k among them) run with the main and extra rules. The filler
rules of the metals are in the parts ``back`` (Fil.a2, .c; TopMetal .a1)
and ``extra5`` (Fil.a1, .b, .d; TopMetal .a, .b, .d), those of Activ and
GatPoly in ``front`` and ``extra0``.

Both runs were started side by side in the working build of commit d44c26d
at 19:40 and 19:41 (``make drc-full``, ``make drc-full-eco``, ECO_LAST = 3).
The base's DEF is release 1.1's (sha256 ``7f0631c2...``), round 3's DEF is
``0e02fb51...``, the same files as the clean checkout of 07942f8 built
(``runs/release-1.2.rst``); the filled GDS files (``7c4fcb45...`` and
``eb64a870...``, as sign-off's reports name them) differ from that
checkout's only in the date fields of the library's and structures' header
records (compared record by record with a short script that is not part of
the project; the base's GDS of this build and of that checkout then give
the same sha256).

::

    make drc-full       (base, final)
    PASS  drc          3 of 3 items passed, 5052 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules, density; markers in .../drc_full/drc

    make drc-full-eco   (B stepping, eco/round3)
    PASS  drc          3 of 3 items passed, 5058 s
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules, density; markers in .../drc_full_eco/drc

None of the ten report databases of either run (``front``, ``back``,
``wells``, ``density``, ``extra0`` to ``extra5``) holds an item (``grep -c
"<item>"`` gives 0 on each). Unlike the runs above, these carry no note
that density was not checked. The density deck's log gives, on both
levels, Activ 35.44%, GatPoly 21.49% (B 21.50%), Metal1 45.92%, Metal2
36.72% (B 36.71%), Metal3 36.99%, Metal4 41.28%, Metal5 48.24%, TopMetal1
49.82% and TopMetal2 34.11%, each within its rule.

Wall time 1 h 24 min 30 s (base) and 1 h 24 min 36 s (B stepping); the
largest process 8.9 and 9.5 GB (GNU time, ``build/signoff/drc_full.time``
and ``drc_full_eco.time``). The two runs side by side took the machine to
48.3 GB in use and 7.3 GB of swap (``free``, read every 30 s by a logger
outside the project), during the first half hour, while each ran four
parts at once; a 16 GB swap file had been added to the machine for the
release runs (``runs/release-1.2.rst``). Release 1.0's attempt to run both
levels side by side, without swap, had stopped one of them. The
clean checkout's ``make signoff`` (from 20:32) ran its rebuild, its ECO
rounds, its fill stages and the first three minutes of its antenna checks
beside the last half hour of both, and was held before its sign-off runs
until both had ended (``runs/release-1.2.rst``).

Minutes of each part (from its command file to the end of its log) and its
peak memory (KLayout's log), base and B stepping:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Peak memory (MB), base / B
   * - extra0
     - 78 / 78
     - 7,647 / 7,647
   * - extra1
     - 10 / 10
     - 1,942 / 1,942
   * - extra2
     - 24 / 24
     - 2,816 / 2,724
   * - extra3
     - 24 / 24
     - 3,578 / 3,577
   * - extra4
     - 34 / 34
     - 4,844 / 4,323
   * - extra5
     - 15 / 15
     - 5,240 / 5,240
   * - front
     - 10 / 10
     - 5,942 / 5,942
   * - back
     - 12 / 12
     - 4,670 / 4,669
   * - wells
     - 6 / 6
     - 2,652 / 2,666
   * - density
     - 17 / 17
     - 1,798 / 1,876

So the kit's whole deck, its filler rules and the density rules pass on
both steppings' filled GDS: the target of no marker with the extra rules
is met at both levels.
