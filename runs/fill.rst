Fill and timing
===============

Releases 1.0 to 1.1 were delivered without metal fill: their free sites hold
the kit's filler cells, but nothing fills Metal1 to TopMetal2, and the timing
of both steppings was closed on an extraction without fill. The chip was to
fill the whole die with the kit's fill script. The sections up to "Release
1.1's layouts against the density rules" bound what that fill does to the
block, on copies of the released layouts; none of them changes a layout.
From release 1.2 the block carries its own metal fill: see the section "The
block's own metal fill" at the end. The figures of the first sections come
from runs in the working build of commits 275f298 and 56999bd
(the base of release 1.0, unchanged since, and the B stepping's ECO round 2),
whose DEFs are the same files as the clean checkout's of release 1.0.1
(equal MD5 sums).

Does the extraction read fill that the DEF holds?
-------------------------------------------------

``make fill-extract`` draws the layout tool's density fill with the
platform's fill rules into a copy of the level's DEF (``flow/fill_copy.tcl``),
extracts the copy as the flow extracts the layout (``flow/extract.tcl``:
OpenRCX from the DEF with the kit's rules, which is also sign-off's
extraction), and compares it net by net with the layout's own slow SPEF
(``scripts/spef_compare.py``). The base's copy holds 283,432 fill shapes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Share of the die
   * - Metal1
     - 8,532
     - 1.32%
   * - Metal2
     - 27,491
     - 4.26%
   * - Metal3
     - 30,361
     - 4.71%
   * - Metal4
     - 44,312
     - 6.87%
   * - Metal5
     - 79,457
     - 12.32%
   * - TopMetal1
     - 32,365
     - 25.08%
   * - TopMetal2
     - 60,914
     - 47.21%

::

    spef_compare: 145082 nets, wire capacitance 1937.019 pF and 1937.019 pF (+0.000%)
    spef_compare: 0 nets differ by more than 0.01 fF; the body after the header is the same

The B stepping's copy (283,420 shapes) gave the same: 0 nets differ. The
same shapes drawn as special wiring of VSS instead (``FILL_AS=vss``), so that
they are grounded metal, are read:

::

    spef_compare: 145082 nets, wire capacitance 1937.019 pF and 1989.955 pF (+2.733%)
    spef_compare: 94138 nets differ by more than 0.01 fF; the body after the header is not the same
    spef_compare:     +33.024 fF ( +14.6%) net49114

So the extraction is able to see metal there, and leaves out what the DEF
holds as fill. Sign-off's own extraction was run on a copy with fill as well
(``make fill-parasitics``, ``signoff run ... --only parasitics`` on the copy):
see the section "Sign-off's extraction" below. Neither extraction counts fill,
so the timing views and every slack of the block hold no fill capacitance, and
the fill's effect was measured as below.

Sensitivity to wire capacitance
-------------------------------

``make fill-sensitivity`` (``scripts/fill_sensitivity.py``) times the level's
own corner extraction again with every wire capacitance of the SPEF scaled by
one factor beyond the corner's scale (the ``*C_UNIT`` of the header: 1.12 at
slow, 0.88 at fast), with the flow's corner timing, which agrees with
sign-off's to a picosecond (``runs/correlation.rst``). It widens a bracket in
steps of 5, 10, 20, 35 and 50% and narrows it by false position to within a
picosecond. One timing run takes about 100 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Setup WNS at slow
     - Rise at which setup WNS reaches zero
     - Hold WNS at fast
     - Hold WNS at fast, 50% less wire capacitance
   * - A, base, 6.4 ns
     - +0.156 ns
     - +6.10%
     - +0.115 ns
     - +0.054 ns (no zero within the search)
   * - B, ECO round 1, 6.154 ns (release 1.0)
     - +0.053 ns
     - +2.41%
     - +0.115 ns
     - +0.054 ns (no zero within the search)
   * - B, ECO round 2, 6.154 ns (release 1.0.1)
     - +0.148 ns
     - +8.02%
     - +0.115 ns
     - see below
   * - A, base, 6.4 ns (first build of release 1.1, layout-10, not kept)
     - +0.162 ns
     - +6.43%
     - +0.134 ns
     - +0.081 ns (no zero within the search)
   * - B, ECO round 2, 6.154 ns (on layout-10, not kept)
     - +0.135 ns
     - +7.40%
     - +0.134 ns
     - +0.080 ns (no zero within the search)
   * - A, base, 6.4 ns (release 1.1, layout-11)
     - +0.127 ns
     - +5.04%
     - +0.127 ns
     - +0.071 ns (no zero within the search)
   * - B, ECO round 2, 6.154 ns (release 1.1, on layout-11)
     - +0.086 ns
     - +4.10%
     - +0.127 ns
     - +0.071 ns (no zero within the search)

The rows of layout-10 are ``make fill-sensitivity`` (``FILL_LEVEL=final`` and
``eco/round2``) on the first build of release 1.1, which was not kept. The
rows of layout-11 are the same runs on the layouts of release 1.1 as built at
commit 75e5669 (working build; the release commit 1953427 rebuilds the same
DEFs). Release 1.1's B stepping keeps less margin than release 1.0.1's
(4.10% against 8.02%). Its second ECO round repaired setup with every wire's
capacitance raised by 6%, and its repair's log ended at +0.052 ns in the repair's own reckoning (with its margin), on
round 1's wires; the routed and extracted round 2 reaches zero at +4.10%.
The end that fails first is ``u_xbar.op_row[3]``, the worst end at the start
of round 2 too. From the flow's timing of each round at the slow corner, its
slack rose only from +0.05 ns (round 1) to +0.09 ns (round 2) at the
corner's own capacitance, and it loses about 0.021 ns for each 1% of wire
capacitance (-0.073 ns at +6% on round 1, -0.019 ns at +5% on round 2). So
about 0.09 ns of what the repair counted on that end is not there after the
new routing and extraction.

Where it went was measured with the flow's timer (OpenROAD, slow corner,
``report_checks`` to that end, one session for each netlist and extraction;
a probe, not part of the project):

.. list-table::
   :header-rows: 1

   * - Netlist, wires
     - Slack at ``u_xbar.op_row[3]``
   * - round 1, round 1's extraction
     - +0.050 ns
   * - round 2, round 1's extraction
     - +0.183 ns
   * - round 2, round 1's extraction with wire capacitance x1.06 (the
       repair's view)
     - +0.062 ns
   * - round 2, round 2's own extraction
     - +0.086 ns

With round 1's wires, round 2's cells would have left +0.183 ns. The path
differs between the two extractions at one net: round 2 resized
``_152394_`` (``sg13g2_nor2_1`` to ``sg13g2_nor2_2``), so the incremental
router routed its input net ``_076342_`` again, from the ``sg13g2_or4_2``
``_151723_``, and took 289.6 um (Metal2 68.9, Metal3 48.8, Metal4 137.3,
Metal5 34.6) where round 1 had 216.2 um, nearly all on Metal4. The net's load
rose from 0.058 to 0.082 pF, which slowed the ``or4`` by 0.042 ns and the
stages after it by the rest. Over all 250 nets whose wires changed in round
2 (read from both rounds' DEFs with a short script that is not part of the
project), wire length rose by 1.2% (163 longer, 87 shorter); this net rose
the most. The ECO's repair reads the old wires of a net that it will route
again, and its 0.05 ns setup margin did not cover this one detour. The density runs below were
run on the layouts of release 1.0.1 only, not again on those of release 1.1.

Fill only adds capacitance, so the fall that hold is measured against is the
extraction's own error, not fill: hold keeps more than 0.05 ns with half the
wire capacitance on both steppings.

Fill drawn as grounded metal
----------------------------

Floating fill, which is what the kit's script draws, cannot be extracted here
(the extraction leaves fill out). The same shapes tied to VSS are read, and
are taken as the bound: a floating shape couples a wire to the next one in
series through itself, which adds less to the wire's total capacitance than
the same shape tied to ground. That is the usual engineering assumption and
was not measured here.

Two fills were drawn as grounded metal: the platform's density fill above,
and the kit's own metal fill (``make fill-kit``: ``scripts/fill_gds.sh`` runs
the kit's fill script on the GDS without its Activ and GatPoly step, which
adds no metal, ``scripts/fill_rects.py`` lists its shapes inside the die, and
``flow/fill_copy.tcl`` draws them as VSS wiring into a copy of the DEF). The
kit's metal fill of the base holds 406,059 shapes: Metal1 1.86%, Metal2
4.53%, Metal3 2.75%, Metal4 4.65%, Metal5 4.50%, TopMetal1 19.38%, TopMetal2
47.57% of the die.

.. list-table::
   :header-rows: 1

   * - Stepping, fill as grounded metal
     - Wire capacitance at slow
     - Setup WNS at slow
     - Hold WNS at fast
   * - A, none
     - 1937.019 pF
     - +0.156 ns
     - +0.115 ns
   * - A, the platform's density fill
     - +2.733%
     - +0.087 ns
     - +0.120 ns
   * - A, the kit's metal fill
     - +1.662%
     - +0.099 ns
     - +0.119 ns
   * - B round 1, the platform's density fill
     - +2.7% (copy of round 1)
     - -0.001 ns (1 end)
     - +0.120 ns
   * - B round 2, none
     - 1937.162 pF
     - +0.148 ns
     - +0.115 ns
   * - B round 2, the platform's density fill
     - +2.732%
     - +0.067 ns
     - +0.120 ns
   * - B round 2, the kit's metal fill
     - +1.662%
     - +0.115 ns
     - +0.119 ns
   * - Release 1.1, A, none
     - 1966.592 pF
     - +0.127 ns
     - +0.127 ns
   * - Release 1.1, A, the kit's metal fill
     - +1.637%
     - +0.090 ns
     - +0.128 ns
   * - Release 1.1, B round 2, none
     - 1966.787 pF
     - +0.086 ns
     - +0.127 ns
   * - Release 1.1, B round 2, the kit's metal fill
     - +1.637%
     - +0.063 ns
     - +0.128 ns

The rows of release 1.1 are ``make fill-kit`` with ``FILL_LEVEL=final`` and
``eco/round2`` on the layouts of commit 75e5669 in the working build (the
same DEFs as the release commit's). The kit's metal fill there holds 401,289
shapes on the base (Metal1 1.86%, Metal2 4.40%, Metal3 2.59%, Metal4 4.57%,
Metal5 4.36%, TopMetal1 19.38%, TopMetal2 47.58% of the die; 476 s for the B
stepping's, 421 s for the base's); the largest rise on one net is +61.6 fF
(+23.9%, ``scan_out_buffered_15``). The platform's density fill was not
drawn on release 1.1's layouts.

The single largest rise on one net is +46.0 fF (+50.1%, the kit's fill, base).
Release 1.0's B stepping (round 1) missed setup by 0.001 ns with the
platform's fill grounded, so it could not be shown to take the chip's fill.
ECO round 2 restores the margin (``runs/eco.rst``): it repairs setup with
every wire capacitance raised by 6%, the rise that the base takes, and 72
resized cells leave the B stepping +8.02% before its setup slack reaches
zero.

Sign-off's extraction
---------------------

``make fill-parasitics`` runs sign-off's parasitics check alone on the base's
copy that holds the density fill as fill (``signoff run signoff/frer.toml
--only parasitics -D build=build/fillcheck/fill``; PASS, 302 s). The layout
that sign-off exports for its extraction keeps the fill (``FILLS 283432`` in
its DEF), and its slow SPEF is the same as that of the base's own release
run, in the working build, net by net::

    spef_compare: 145082 nets, wire capacitance 1937.019 pF and 1937.019 pF (+0.000%)
    spef_compare: 0 nets differ by more than 0.01 fF; the body after the header is the same

Sign-off's extraction, like the flow's, leaves out fill that the database
holds. It was run on the base's copy only; the B stepping's copy was read by
the flow's extraction alone (above), which is the same OpenRCX extraction
with the same rules.

The kit's fill and the density rules
------------------------------------

``make fill-kit`` fills a copy of each level's GDS with the kit's fill script
(``scripts/fill_gds.sh``): the kit's seal ring is drawn 60 um round the die
and flattened into the design's top cell, the script fills inside it, and the
ring and the fill that reaches outside the die are taken out again (the
script places its fill cells in arrays, and arrays that cross the die's edge
are split first). ``make fill-drc FILL_GDS_DIR=build/fillcheck/kitmetal``
then runs sign-off's drc on the copy with the density rules
(``signoff/frer_fill.toml``: ``density = true``, the extra rules left out).

The kit's Activ and GatPoly step was not part of these copies. On the base's
GDS it held 20.5 GB after 7 minutes and had not ended; it was stopped twice
to leave memory to the release runs (once by a memory guard at 2.5 GB free,
once by hand). The metal steps took 7 min 32 s and 3.5 GB for the base.

B stepping, ECO round 2 (``build/fillcheck/kitmetal/eco/round2``; FAIL,
2025 s): the copy matches the database (``gds/wires``, ``gds/cells`` pass),
and the density deck measured, over the die, with the kit's metal fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density with fill
     - Rule (global)
     - Result
   * - Activ
     - 35.51%
     - 35 to 55%
     - pass (no Activ fill drawn)
   * - GatPoly
     - 21.51%
     - at least 15%
     - pass (no GatPoly fill drawn)
   * - Metal1
     - 31.37%
     - 35 to 60%
     - fail (M1.j)
   * - Metal2
     - 19.56%
     - 35 to 60%
     - fail (M2.j); 29 windows of 800 um under 25% (M2Fil.h)
   * - Metal3
     - 23.31%
     - 35 to 60%
     - fail (M3.j); 24 windows under 25% (M3Fil.h)
   * - Metal4
     - 21.72%
     - 35 to 60%
     - fail (M4.j); 24 windows under 25% (M4Fil.h)
   * - Metal5
     - 21.11%
     - 35 to 60%
     - fail (M5.j); 33 windows under 25% (M5Fil.h)
   * - TopMetal1
     - 32.50%
     - 25 to 70%
     - pass
   * - TopMetal2
     - 47.57% (fill alone)
     - 25 to 70%
     - pass

The SRAMs' own shapes are in the checked copy (their bit cells are there),
so the macros count with their metal. No rule of the main deck failed, so
the fill that the kit's script draws is itself clean.

The kit's fill does not bring the block within the density rules on Metal1
to Metal5: it adds 1.9 to 4.7% of the die on those layers. The block's own
wiring covers 15.0 to 20.6% of Metal2 to Metal5 (the density with fill less
the fill's share) and is spread over the whole core; the likely cause, not
measured here, is that it leaves few gaps as wide as the fill's cells and
their spacing. This is the
block's to mend, for example by supply stripes on Metal2 to Metal5 over the
logic, or by metal fill that the block draws itself, in the gaps between its
wires, before its final extraction. That needs a new base through the whole
flow and a new ECO round, and is not done in release 1.0.1; it is listed as
open.

The base's first run of the same check did not finish: the kernel stopped
one of its KLayout processes for memory while it ran beside the B stepping's
run and the end of the full DRC (``klayout exited with -9``). Run again alone
(FAIL, 2112 s), it gave the same failing rules with the same counts, and
densities within 0.01 point of the B stepping's: Activ 35.50%, GatPoly
21.50%, Metal1 31.36%, Metal2 19.56%, Metal3 23.31%, Metal4 21.72%, Metal5
21.11%, TopMetal1 32.50%, TopMetal2 47.57%.

Release 1.1's layouts against the density rules
-----------------------------------------------

The same two steps on release 1.1's layouts, in a clean checkout of commit
6b1082c whose build was made by ``.ci/run`` (the base's DEF there has the
sha256 of ``runs/drc-full.rst``'s release 1.1 base, ``7f0631c2...``; round
2's DEF is ``fe8e5a20...``): ``make fill-kit`` with ``FILL_LEVEL=final``
and ``eco/round2`` (10 min 44 s for the B stepping, 3.5 GB), then ``make
fill-drc FILL_GDS_DIR=build/fillcheck/kitmetal`` on each, one after the
other. The fill copies gave the figures of the table above again: 401,289
shapes on the base, setup +0.090 ns (base) and +0.063 ns (B stepping) at
slow and hold +0.128 ns at fast with the fill as grounded metal.

Both density runs FAIL, on the same rules as release 1.0.1's copies: the
copies match the database (``gds/wires``, ``gds/cells`` pass), 590 rules
and the density table ran (``3 of 12 items passed``), and the failing
items are M1.j to M5.j and the 800 um windows of M2Fil.h (29), M3Fil.h
(24), M4Fil.h (24) and M5Fil.h (34, against 33 on release 1.0.1). B
stepping 1878 s, base 1897 s; the largest process 8.2 GB (GNU time). The
density table, the same on both levels but for GatPoly (21.50% on the B
stepping, 21.49% on the base):

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.1, with the kit's metal fill
     - Release 1.0.1, B stepping
     - Rule (global)
   * - Activ
     - 35.44% (no Activ fill drawn)
     - 35.51%
     - 35 to 55%
   * - GatPoly
     - 21.49 to 21.50%
     - 21.51%
     - at least 15%
   * - Metal1
     - 31.31%
     - 31.37%
     - 35 to 60%
   * - Metal2
     - 19.53%
     - 19.56%
     - 35 to 60%
   * - Metal3
     - 23.18%
     - 23.31%
     - 35 to 60%
   * - Metal4
     - 21.91%
     - 21.72%
     - 35 to 60%
   * - Metal5
     - 21.07%
     - 21.11%
     - 35 to 60%
   * - TopMetal1
     - 32.51%
     - 32.50%
     - 25 to 70%
   * - TopMetal2
     - 47.58%
     - 47.57%
     - 25 to 70%

Release 1.1 does not change the density gap: Metal1 to Metal5 stay 3.7 to
15.5 points under the 35% minimum with the kit's metal fill, and the
block's own metal density remains open, as above.

The block's own metal fill
--------------------------

From release 1.2 the block is delivered filled. ``scripts/metal_fill.py``
runs as a stage after each level's GDS (``make fill``; the base's
``final/fill/frer.gds`` and each ECO round's ``eco/roundN/fill/frer.gds``)
and draws filler in the kit's filler datatype (22) in the design's top cell
on Metal1 to Metal5, TopMetal1 and TopMetal2, from the kit's filler rules
(main and extra rule decks, the sections on metal and top metal filler):

.. list-table::
   :header-rows: 1

   * - Layers
     - Filler width
     - Largest filler (bounding box of a merged polygon)
     - Filler to filler
     - Filler to the layer's metal
     - Shapes drawn (preferred direction x across it, um)
   * - Metal1 to Metal5
     - at least 1 um (M\ *n*\ Fil.a1)
     - 5 um (M\ *n*\ Fil.a2)
     - 0.42 um (M\ *n*\ Fil.b)
     - 0.42 um (M\ *n*\ Fil.c)
     - 5 x 2, 5 x 1, 3 x 1, 2 x 1, 1 x 1
   * - TopMetal1, TopMetal2
     - at least 5 um (TM\ *n*\ Fil.a)
     - 10 um (TM\ *n*\ Fil.a1)
     - 3 um (TM\ *n*\ Fil.b)
     - 3 um (TM\ *n*\ Fil.c)
     - 10 x 10, 10 x 5, 5 x 5

The rule against TRANS (M\ *n*\ Fil.d) has nothing to meet: the block has no
bipolar devices. Each layer is filled in passes, from the largest shape to the
smallest, each shape long along the layer's preferred direction. A pass
places its shape wherever it fits in what the layer's own shapes and the
earlier passes leave free, with the spacings above, and moves its pattern's
origin until no more fit (KLayout's ``fill_region_multi``), so that the
shapes follow the gaps between the wires rather than one grid. Shapes of
different pattern origins can come closer than the margin that the call is
given (down to 0.21 um, half of it, was seen), so each tile's filler is then
checked against the filler spacing and every shape that takes part in a
fault is dropped (next subsection but one). The die is
filled in 150 um tiles on 8 processes; each tile fills its box less half the
filler spacing on each side, so that the filler of neighbouring tiles keeps
its spacing. Nothing is filled in the keep-out on Metal1 to Metal5 (the DEF's
routing blockages, with 1 um round them), inside an SRAM's outline (with 1
um) on Metal1 to Metal4, the layers that the SRAMs' own layout uses, or
within 1 um of the die's edge. On TopMetal2, channels are left along the
chip's supply straps, a VDD and VSS pair every 100 um at 25 and 75 um
(``flow/power_sources.py``, whose crossings feed sign-off's IR drop), each
wide enough for a strap of up to 10 um with the 3 um filler spacing on
either side. The kit's no-fill marker (datatype 23) covers the die on each
filled layer, less the keep-out on Metal1 to Metal5, so that the chip's run
of the kit's fill script leaves the block's area alone and still fills the
keep-out.

The shapes are 30 cells (one for each layer and size) placed in the top cell
as 669,608 instances, 212,244 of them arrays: 1,311,500 shapes on the base
and 1,311,550 on the B stepping. The filled GDS of the base is 240.4 MB
against 201.8 MB without fill; the stage takes 110 to 135 s on 8 processes.

Density by layer, from the stage's own report (``fill/density.rpt``: own
metal is the drawing layer, the SRAMs' shapes included; windows of 800 um
placed as the kit's density deck places them, every 400 um from the lower
left and a last row and column on the die's top and right edges). The base
and the B stepping (ECO round 3) agree to 0.01 point on every layer
(working build of commit 78e50eb):

.. list-table::
   :header-rows: 1

   * - Layer
     - Own metal
     - Fill
     - Total
     - Worst 800 um window (lower left corner, um)
     - Rule: global, window
   * - Metal1
     - 29.44%
     - 16.47%
     - 45.91%
     - 41.58% (1600, 400)
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 15.12%
     - 21.59%
     - 36.72% (B: 36.71%)
     - 28.51% (1600, 800)
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 20.59%
     - 16.39% (B: 16.40%)
     - 36.99%
     - 27.72% (1600, 800)
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 17.34%
     - 23.94%
     - 41.28%
     - 29.85% (1600, 800)
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 16.71%
     - 31.53%
     - 48.24%
     - 33.31% (1600, 800)
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 13.13%
     - 36.69%
     - 49.82%
     - 49.29% (2199, 1351)
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 34.11%
     - 34.11%
     - 33.68% (400, 1351)
     - 25 to 70%

The worst window of Metal2 to Metal5 is the one that holds the keep-out,
which has neither metal nor fill on those layers. Before the block's own
fill, with the kit's metal fill, the same layers measured 31.3% (Metal1) and
19.5 to 23.2% (Metal2 to Metal5) over the die (section above).

Judged on a copy first
~~~~~~~~~~~~~~~~~~~~~~

Before the stage went into the flow, a copy of the base filled by the
script as first written, before its TopMetal2 channels were added in commit
a0de387 and before the spacing faults below were mended (TopMetal2 fill
53.72% of the die; every other layer's shapes those of the first fill, 1,044
more than now on Metal2 to Metal5), was checked by sign-off's drc with the
density rules
(``make fill-drc FILL_GDS_DIR=build/fillcheck/own``, ``signoff/frer_fill.toml``)
and by sign-off's lvs alone (``--only lvs`` with the same configuration):

* drc: PASS, 3 of 3 items, 1900 s (31 min 45 s wall, 8.3 GB at most in one
  process). No rule of the main deck fired on the filler or on the no-fill
  marker. The density table of the kit's deck gave Activ 35.44%, GatPoly
  21.49%, Metal1 45.92%, Metal2 36.74%, Metal3 37.01%, Metal4 41.29%,
  Metal5 48.24%, TopMetal1 49.82%, TopMetal2 53.72%, the figures of the
  stage's own report to 0.01 point, and no window failed.
* lvs: PASS, 11 of 11 items, 1533 s (25 min 36 s wall, 6.8 GB at most).

Release 1.1's runs of the same checks without fill took 1670 s (drc, in a
whole release run) and are not broken down further in its record.

The kit's extra rules on the first fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-full`` (the kit's whole deck with its extra rules, and the
density rules, on the base's filled GDS; working build of commit a0de387,
from 13:08) found what the main deck does not check: filler closer than
0.42 um to other filler. Its extra-rule part ``extra5`` wrote 581 markers,
M2Fil.b 255, M3Fil.b 241, M4Fil.b 60 and M5Fil.b 25; the other finished
parts (front, back, wells, density and extra1 to extra4) wrote none, and
the run was stopped after 74 minutes, before ``extra0`` had finished, to run
again on the mended fill. At the markers, shapes that two iterations or two
passes of the fill had placed with different pattern origins stood 0.21 to
0.41 um apart (for example a 1 x 2 um shape 0.21 um from another of the same
size at (1837.5, 1459) um, and a 1 x 3 um shape 0.28 by 0.30 um from a 1 x 1
um shape's corner at (1737.3, 1141) um): ``fill_region_multi`` keeps less
than the margin it is given between shapes of different origins. Doubling
the margin removed the faults on two test tiles but also 10 to 14% of their
fill, which would have taken Metal2 under 35%. The fill now checks each
tile's filler against the filler spacing (KLayout's space check, Euclidean)
after the passes, drops every shape that takes part in a fault, and checks
again; a tile whose shapes touch stops the stage. That drops 1,044 shapes
on the base (Metal2 464, Metal3 424, Metal4 114, Metal5 42, none on Metal1,
TopMetal1 or TopMetal2) and moves the densities by at most 0.03 point (the
table above is after it).

``make drc-full`` on the mended fill of the base (working build of commit
78e50eb, from 14:22) did not reach a verdict: the kernel stopped its
sign-off process for memory at about 14:47, with a record run, a CI run on
another checkout and timing runs beside it (``Error 137``). Its parts that
had finished by then wrote no marker: density, extra1, extra2 and extra5,
which holds M2Fil.b to M5Fil.b (its report lists those rules with no item;
it finished at 15:08, after the sign-off process was gone). The front, back,
wells, extra0, extra3 and extra4 parts did not finish.

``make drc-full`` and ``make drc-full-eco`` then ran to their end on both
levels' mended fill (working build of commit d44c26d, side by side from
19:40, 1 h 24 min each): PASS, 862 rules and the density rules, no item in
any of the ten report databases of either level, the filler rules of
``back``, ``extra5``, ``front`` and ``extra0`` and the window rules M1Fil.h
to M5Fil.h and .k among them (``runs/drc-full.rst``, section "Release 1.2,
both steppings with the block's own fill").

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction leaves fill out (section "Sign-off's extraction"), so
``make fill-timing-check`` times each level with its own fill drawn as VSS
wiring in a copy of its DEF (``scripts/fill_rects.py``,
``flow/fill_copy.tcl``), extracted as the flow extracts the layout and timed
by the flow's corner timing, which agrees with sign-off's
(``runs/correlation.rst``); ``scripts/fill_slack.py`` fails on negative setup
slack at slow or hold slack at fast, and on a summary that is missing or does
not parse. Its failing cases (``make fill-timing-check-negative``): the base
with its fill timed at the B stepping's 6.154 ns must fail, and a summary cut
short must fail as unreadable.

The fill raises the wire capacitance of the slow extraction by 11.74% (base:
1966.592 to 2197.471 pF; 136,880 of 145,928 nets change), seven times the
kit's metal fill (+1.64%). The largest rise on one net is +142.9 fF
(+55.5%, ``scan_out_buffered_15``); the clock nets ``clknet_2_1__f_clk``
and ``clknet_3_1__f_clk`` rise by 30 to 34%.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at slow, no fill
     - Setup WNS at slow, own fill as grounded metal
     - Hold WNS at fast, no fill
     - Hold WNS at fast, own fill as grounded metal
   * - A, base, 6.4 ns
     - +0.127 ns
     - +0.052 ns
     - +0.127 ns
     - +0.122 ns
   * - B, ECO round 2 of release 1.1, 6.154 ns
     - +0.086 ns
     - -0.063 ns (4 ends, TNS -0.120 ns)
     - +0.127 ns
     - +0.122 ns
   * - B, ECO round 3, 6.154 ns
     - +0.086 ns
     - +0.050 ns
     - +0.127 ns
     - +0.122 ns

The base keeps +0.052 ns with its fill, though its sensitivity run above put
zero at +5.04% of every wire's capacitance: the fill's rise differs from net
to net, so that uniform figure does not predict it, and only the timing with
the fill drawn is taken as the result. Release 1.1's B stepping missed by 0.063 ns, so ECO round 3
(``ECO_FILL_3`` in the Makefile) repairs round 2 on the extraction of round
2's fill copy at both corners (``ECO_SLOW_SPEF`` and ``ECO_FAST_SPEF`` of
``flow/eco.tcl``). It started at -0.062 ns and resized 16 cells (15 up, 1
down), which its repair counted at +0.050 ns with the round's 0.05 ns margin;
42 nets were routed again. Round 3 was then streamed, filled again and
timed with its own new fill: +0.050 ns, as the repair had counted, so no
fourth round was needed. The three rounds change 112 of 144,967 instances
(0.077%; ``make eco-count``). Figures from ``make fill-timing-check`` and
``make eco`` in the working build of commit 78e50eb; the row of round 2 with
its fill is from a copy filled before the spacing faults were mended (round
3's own timer read -0.062 ns on the mended fill). A first round 3, on the
fill before the spacing faults were mended (commit a0de387), had resized 18
cells and also gave +0.050 ns with its fill; it was replaced.

The margin left beyond the fill, by ``scripts/fill_sensitivity.py`` on each
level's fill copy (``--build build/frer/fill_timing``, slow corner, setup;
every wire capacitance of the copy's extraction, the fill's share included,
scaled by one factor; working build of commit 78e50eb):

.. list-table::
   :header-rows: 1

   * - Level, with its own fill as grounded metal
     - Setup WNS at slow
     - Rise at which setup WNS reaches zero
   * - A, base, 6.4 ns
     - +0.052 ns
     - +1.97% (+5% gave -0.080 ns)
   * - B, ECO round 3, 6.154 ns
     - +0.050 ns
     - +2.43% (+5% gave -0.055 ns)

So both steppings keep about 2% of wire capacitance beyond their own fill
drawn as grounded metal, which is itself taken as the bound of the floating
fill (section "Fill drawn as grounded metal").

Power with the fill counted, as a figure only: sign-off's power check run
alone on each level's fill copy (``signoff run signoff/frer.toml --only
power -D build=build/frer/fill_timing``, and ``signoff/frer_eco.toml`` with
``-D stage=eco/round3``; the copy's ``synth`` and ``fill/frer.gds`` are
links to the level's own). Sign-off's extraction of the copy reads the fill
drawn as VSS wiring: its typical SPEF of the base holds 1962.188 pF of wire
capacitance against 1755.886 pF without fill (+11.75%), the same as the
flow's extraction of the copy. The same workload then gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off power, no fill
     - The same workload with the own fill as grounded metal
   * - A, base, 6.4 ns
     - 160.30 mW
     - 162.66 mW (+1.5%)
   * - B, ECO round 3, 6.154 ns
     - 166.69 mW
     - 169.14 mW (+1.5%)

Each run took about 7.5 minutes and 2.2 GB. Sign-off's own power, which
the limits judge, reads the layout without fill.
