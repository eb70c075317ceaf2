Release 1.2
===========

Release 1.2 is commit d44c26d. It keeps release 1.1's base (the same DEF,
sha256 ``7f0631c2...``), delivers both steppings with the block's own metal
fill (``scripts/metal_fill.py``, ``runs/fill.rst``), and makes the B
stepping by three ECO rounds on the base, the third of which repairs setup
with round 2's fill counted (``runs/eco.rst``). Its figures were recorded
first in the working build at commit 78e50eb: the fill stage's density
reports, ``make fill-timing-check``, ``make eco`` and record runs of the B
stepping (``--only slack,placement,size,exceptions,power,electrical
--record``, then ``--only routing,clocks --record``). From 78e50eb to
07942f8 only records, pictures and the README changed, and from 07942f8 to
d44c26d only this file and the README. The first clean checkout below was
of 07942f8; ``make signoff`` did not end in one piece there. The second,
of d44c26d, is the release (section "Make signoff from a clean checkout of
d44c26d"). The kit's extra rules ran on both filled GDS between the two
(``runs/drc-full.rst``).

Clean checkout of 07942f8
-------------------------

A fresh clone of commit 07942f8, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` once, from 15:16 (``/usr/bin/time``: 2 h
13 min 32 s, exit 2, at most 25.2 GB in one process):

1. The rebuild of both databases (``make gds check slack``), then the ECO
   rounds beside the fill stages of both levels (``make -j2 eco
   fill-timing-check``), done by 15:56. The DEFs of the base and of round 3
   are the same files as the working build's (equal sha256 sums,
   ``7f0631c2...`` and ``0e02fb51...``), and so are both fill stages'
   density reports; the fill drew 1,311,500 shapes on the base and
   1,311,550 on round 3. ``physical frozen: PASS``, ``eco count: PASS, 112
   of 144967 base instances changed in 3 rounds (0.077 %, limit 3.0 %)``.
   The timing with the fill::

       fill_slack: A stepping, base, 6.400 ns, setup at slow with its fill: WNS +0.052 ns, TNS 0.000 ns, 0 ends failing, pass
       fill_slack: A stepping, base, 6.400 ns, hold at fast with its fill: WNS +0.122 ns, TNS 0.000 ns, 0 ends failing, pass
       fill_slack: B stepping, eco/round3, 6.154 ns, setup at slow with its fill: WNS +0.050 ns, TNS 0.000 ns, 0 ends failing, pass
       fill_slack: B stepping, eco/round3, 6.154 ns, hold at fast with its fill: WNS +0.122 ns, TNS 0.000 ns, 0 ends failing, pass

2. Side by side (``-j3``): the stricter antenna check of both GDS without
   fill (``antenna_strict: PASS`` on both, 2528 s for the base and 2414 s
   for the B stepping; the fill is floating and joins no gate), and the
   views and the project's checks, ``clock_groups: all checks passed``
   (macro lead 0.955 ns at slow) among them.
3. The two release runs, one after the other, each reading its level's
   filled GDS with the density rules::

       SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults

   The ECO level's run did not end: at 17:29 the kernel stopped its
   sign-off process for memory (``Out of memory: Killed process ...
   (python3) ... anon-rss:22758852kB``; ``make[1]: *** [Makefile:340:
   signoff-runs] Killed``), with nothing else of the project running on the
   machine. Its checks up to then had passed (lock, design, size, structure,
   placement, bench, antenna, grid, crossings, equiv, coverage, macros,
   parasitics, electrical, corners, slack, gatesim, mutants, power, frozen,
   exceptions, constrained, clocks, sdc, rtl); drc, lvs, ir, routing, goals
   and record had not reported. Release 1.1's whole runs reached about 40
   GB; the filled GDS adds the density rules to drc and 1.3 million shapes
   to drc and lvs, and the ECO level's run, which also holds the frozen
   check, no longer fits in the machine's 48 GB with them.

   At the base, the lock compared (3 of 3 items), ``record`` compared 18 of
   18 figures with ``runs/signoff.csv`` and ``goals`` passed (3 of 3). Its
   drc took 2237 s (main deck and density rules, no marker in front, back,
   wells or density) and its lvs 1847 s (11 of 11 items), against 1670 s for
   the drc of release 1.1's base run without fill. The kit's
   extra rules are left out of a release run by sign-off above 10,000
   cells; they are still to be run on both filled GDS (``make drc-full``,
   ``make drc-full-eco``; ``runs/fill.rst``).

The density table of the base's release run (the kit's density deck):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule (global)
   * - Activ
     - 35.44%
     - 35 to 55%
   * - GatPoly
     - 21.49%
     - at least 15%
   * - Metal1
     - 45.92%
     - 35 to 60%
   * - Metal2
     - 36.72%
     - 35 to 60%
   * - Metal3
     - 36.99%
     - 35 to 60%
   * - Metal4
     - 41.28%
     - 35 to 60%
   * - Metal5
     - 48.24%
     - 35 to 60%
   * - TopMetal1
     - 49.82%
     - 25 to 70%
   * - TopMetal2
     - 34.11%
     - 25 to 70%

No 800 um window failed on any layer (no marker in ``density.lyrdb``).

The ECO level's release run again
---------------------------------

The ECO level's release run was started again alone in the same checkout
(``signoff run signoff/frer_eco.toml --out build/signoff/full_eco
--release``, from 17:51), after a 16 GB swap file was added to the machine
so that a peak beyond its 48 GB pages out instead of stopping the run. Its
result is below; the swap file is the machine's, not the project's, and
was not there for any earlier run.

::

    SIGNOFF PASS frer_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 34 min 4 s (at most 26.2 GB in one process; about 2 GB of swap was
seen in use near its end). The lock compared (2 of 2 items), the ``frozen``
check against the base passed (6 of 6 items), ``goals`` passed (4 of 4, the
ECO count among them) and ``record`` compared 18 of 18 figures with
``runs/signoff.csv``. Its drc took 1995 s (main deck and density rules, no
marker in front, back, wells or density) and its lvs 1715 s (11 of 11
items). The density deck gave Activ 35.44%, GatPoly 21.50%, Metal1 45.92%,
Metal2 36.71%, Metal3 36.99%, Metal4 41.28%, Metal5 48.24%, TopMetal1
49.82% and TopMetal2 34.11%. Figures: power 166.69 mW, setup slack at slow
+0.086113 ns, hold slack at fast +0.12723 ns, cell area 2.8566e+06 um2,
wire length 1.1087e+07 um, 3966 updates per kcycle (random 3883), latency
7 cycles, the record runs' figures.

So both levels of commit 07942f8 gave SIGNOFF PASS with ``--release`` on
their filled GDS with the density rules: the base within ``make signoff``,
the ECO level in a run of its own after ``make signoff``'s own ECO run was
stopped for memory. ``make signoff`` itself did not end with exit 0.

Figures of the first clean checkout
-----------------------------------

From the base's release run of the clean checkout of 07942f8, against what the README
gave before it: power 160.3 mW (160.30), setup slack at slow +0.12748 ns
(+0.127), hold slack at fast +0.12723 ns (+0.127), cell area 2.8563e+06
um2, wire length 1.1087e+07 um, throughput 3966 updates per kcycle (random
3883) and latency 7 cycles, as the README gave; ``record`` compared all 18
figures within its bar.

Make signoff from a clean checkout of d44c26d
---------------------------------------------

A fresh clone of commit d44c26d, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` once, from 20:32 (``/usr/bin/time``: 2 h 6
min 39 s, exit 0, at most 26.1 GB in one process). The machine had the 16
GB swap file of the section above. ``make drc-full`` and ``make
drc-full-eco`` (``runs/drc-full.rst``) were still running in the working
build when it started; its top-level make was stopped (SIGSTOP) at 21:01,
once its antenna and project checks had begun, and continued at 21:04 when
both had ended, so that nothing else ran beside its sign-off runs. Nothing
else of the project ran from then on.

1. The rebuild of both databases, the ECO rounds and the fill stages of
   both levels, with the timing with the fill, done by 21:01. The DEFs of
   the base and of round 3 are the same files as before (sha256
   ``7f0631c2...`` and ``0e02fb51...``); the filled GDS of both levels
   differ from the working build's only in the date fields of their header
   records (the same short script as in ``runs/drc-full.rst``). The fill
   drew 1,311,500 shapes on the base and 1,311,550 on round 3::

       physical frozen: PASS
       eco count: PASS, 112 of 144967 base instances changed in 3 rounds (0.077 %, limit 3.0 %)
       fill_slack: A stepping, base, 6.400 ns, setup at slow with its fill: WNS +0.052 ns, TNS 0.000 ns, 0 ends failing, pass
       fill_slack: A stepping, base, 6.400 ns, hold at fast with its fill: WNS +0.122 ns, TNS 0.000 ns, 0 ends failing, pass
       fill_slack: B stepping, eco/round3, 6.154 ns, setup at slow with its fill: WNS +0.050 ns, TNS 0.000 ns, 0 ends failing, pass
       fill_slack: B stepping, eco/round3, 6.154 ns, hold at fast with its fill: WNS +0.122 ns, TNS 0.000 ns, 0 ends failing, pass

2. The stricter antenna check of both GDS (``antenna_strict: PASS``, 2114
   and 2119 s), beside the views, the scan shift check of both netlists
   (PASS), the four-state reset check on the RTL, which is all that rule
   ran, with 12 of the 15 lanes compared (PASS; both netlists passed it at
   commit 9c7d903, ``runs/reset-x.rst``), and ``clock_groups: all checks
   passed`` (macro lead 0.955 ns at slow), until 21:36.
3. The two release runs, one after the other, each on its level's filled
   GDS with the density rules::

       SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults
       SIGNOFF PASS frer_eco: 31 passed; not applicable: rebuilt, levels, faults

   The base's run took 31 minutes (21:36 to 22:07; drc 1847 s, lvs 1548
   s, routing 1221 s, ir 1141 s), the ECO level's 32 (to 22:39; drc 1886
   s, lvs 1597 s, routing 1314 s, ir 1116 s, frozen 665 s). Lock 3 of 3
   and 2 of 2 items, ``goals`` 3 of 3 and 4 of 4 (the ECO count among the
   latter), ``record`` 18 of 18 figures compared with ``runs/signoff.csv``
   at both levels. No report database of either drc holds an item
   (``front``, ``back``, ``wells``, ``density``); the kit's extra rules are
   left out of a release run by sign-off above 10,000 cells and ran in
   ``make drc-full`` and ``make drc-full-eco``.

The machine's memory in use, read every 30 s with ``free`` by a logger
outside the project, reached 44.9 GB during the base's run and 47.9 GB
with 0.9 GB of swap during the ECO level's run: ``make signoff`` ends in
one piece on this machine only with swap beside its 48 GB.

Figures of the two release runs (sign-off's figures line), against the
README before them:

.. list-table::
   :header-rows: 1

   * - Figure
     - A stepping, base
     - B stepping, ECO round 3
     - README before
   * - Power, workload, typical
     - 160.3 mW
     - 166.69 mW
     - 160.30 and 166.69 mW
   * - Setup slack, slow
     - +0.12748 ns
     - +0.086113 ns
     - +0.127 and +0.086 ns
   * - Hold slack, fast
     - +0.12723 ns
     - +0.12723 ns
     - +0.127 ns
   * - Cell area
     - 2.8563e+06 um2
     - 2.8566e+06 um2
     - 2,856,292 and 2,856,580 um2
   * - Wire length
     - 1.1087e+07 um
     - 1.1087e+07 um
     - 11.087 m
   * - Throughput (random), latency
     - 3966 (3883) updates per kcycle, 7 cycles
     - the same
     - the same
   * - Density, Metal1 to Metal5 (density deck)
     - 45.92, 36.72, 36.99, 41.28, 48.24%
     - 45.92, 36.71, 36.99, 41.28, 48.24%
     - 45.91 (fill stage), 36.72, 36.99, 41.28, 48.24%
   * - Density, TopMetal1, TopMetal2, Activ, GatPoly
     - 49.82, 34.11, 35.44, 21.49%
     - 49.82, 34.11, 35.44, 21.50%
     - 49.82, 34.11, 35.44%

Every figure that the README gave came out the same. So release 1.2 is
signed off: SIGNOFF PASS with ``--release`` at both levels on the filled
GDS within one ``make signoff`` from a clean checkout, the kit's extra
rules and density rules with no marker on both filled GDS, and setup and
hold met with the fill counted at both levels.

Record run of the base
----------------------

The base's figures in ``runs/signoff.csv`` had come from release 1.1's
record runs of the same DEF. After the release runs, a record run of the
base in the working build at commit 520b406 (``signoff run
signoff/frer.toml --only
slack,placement,size,exceptions,power,routing,electrical,clocks --record``,
22:42 to 22:55) passed its 8 checks and wrote 12 figures (cell area
2.8563e+06 um2, wire length 1.1087e+07 um, power 160.3 mW, setup slack
+0.12748 ns, hold slack +0.12723 ns, among them); ``runs/signoff.csv`` came
out unchanged (``git diff`` empty), so the record that the release runs
compared with is the base's own.
