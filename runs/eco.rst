Timing ECO to 162.5 MHz
=======================

The B stepping runs at 6.154 ns (12.308 ns CSR clock, port budgets at the same
shares of the period). It is reached by ECO rounds on the routed base
database, each a scripted stage (``flow/eco.tcl``, ``make eco``) that starts
from the routed database before it and saves its own database, DEF, netlist
and GDS under ``build/frer/eco/roundN``.

A round reads the extraction of its start at both corners, made as sign-off
makes it (OpenRCX from the DEF, 1.12 and 0.88 of the capacitance), with the
SDC read after the parasitics. It removes the fill, repairs setup at the slow
corner with sizes first and buffers only for the ends that sizes leave short
(no pin swaps, no cell moves, 0.05 ns aimed beyond zero for the estimated new
wires), and repairs hold at the fast corner only where it misses 0.03 ns. The
unchanged cells are locked while the new and resized ones are legalized, the
nets whose pins changed or moved lose their wires, and the incremental global
route and the detailed route wire them again. Fill, the router's DRC and
antenna checks and the wiring check follow. The round is then extracted and
timed one corner a session (``flow/corner_timing.tcl``), streamed to GDS, and
checked against the base by ``make physical-frozen`` (macro places, special
wiring and supply pins) and ``make eco-count``.

The base at 6.154 ns
--------------------

Measured before any edit, on the base that the first ECO trials started from
(flow built in this session with the correlated extraction, before the slew
limit of the routed repair), at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup WNS
     - Setup TNS
     - Failing ends
   * - flow, ``flow/corner_timing.tcl``
     - -0.186 ns
     - -6.247 ns
     - 79
   * - ``signoff run signoff/frer_eco.toml --only timing -D stage=final``
     - -0.18585 ns
     - -6.247 ns
     - 79 of 58,157

Hold at the fast corner was +0.117 ns. By path class, 77 ends were in the
crossbar's lane select (a lane's ``candidate`` register to ``u_xbar.op_*``,
TNS -6.175 ns) and 2 in others (one lane's ``candidate`` to another's, the
grant across lanes, worst -0.050 ns). No SRAM read path, no path of the
bank's bypass and window loop and no port path failed. The worst path::

    g_lane[0].u_lane.candidate[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   3.105
      ...
      _149693_/Y (sg13g2_a22oi_1)   cap 0.034 pF  slew 0.499  delay 0.473   5.932
      _149758_/Y (sg13g2_nand4_1)   cap 0.035 pF  slew 0.700  delay 0.787   6.720
      _149766_/Y (sg13g2_nor2_2)    cap 0.044 pF  slew 0.409  delay 0.539   7.259
      ...
    u_xbar.op_row[2]$_DFF_P_/D                                      8.193
    slack (VIOLATED)                                               -0.186

Two ECO trials on this base closed timing but changed too much:

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Instances changed
     - Setup WNS, slow
   * - repair with all moves
     - 2,429 buffers, 153 resized
     - 3,437 (2.45%)
     - +0.117 ns
   * - sizes first, then buffers
     - 2,396 resized, 505 buffers
     - 2,841 (2.03%)
     - +0.082 ns

Both are above 2% of the base's instances. The cause is structural: the
crossbar's and-or trees, which gather each operation word from the 15 lanes,
had the smallest gates (``a22oi_1``, ``nand4_1``) driving 30 to 45 fF of
wire across the lanes region, with slews of 0.5 to 0.7 ns at the slow corner.
The cells' own slew limits allow far more, so no repair of the base touched
them while 6.4 ns was met. The repair on the global routes now holds slews to
0.6 ns (``flow/route.tcl``), which gives those wires a stronger driver or a
buffer. That is no margin: the base's SDC, target and setup margins are
unchanged.

The rebuilt base then reads, in the same two ways:

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup WNS
     - Setup TNS
     - Failing ends
   * - flow, ``flow/corner_timing.tcl``
     - -0.090 ns
     - -0.131 ns
     - 2
   * - ``signoff run signoff/frer_eco.toml --only timing -D stage=final``
     - -0.089781 ns
     - -0.1312 ns
     - 2 of 58,157

Hold at the fast corner is +0.115 ns. Both failing ends are in the crossbar's
lane select. The worst, from ``g_lane[10].u_lane.candidate[14]`` to
``u_xbar.op_port[17]``, has its largest slew at 0.297 ns. With 2 ends short
by under 0.1 ns, one round of sizing was expected to close, at well under 1%
of the instances.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change and reason
     - Setup WNS / TNS, slow, ``func``
     - Hold WNS, fast
     - Failing ends
     - Changed in round / in total
     - Share of the base
     - Sign-off
   * - 1
     - 4 cells resized (3 up, 1 down) on the two short crossbar paths and
       the ends within 0.05 ns of them; no buffer, no hold cell, no move
     - +0.053 / 0 ns
     - +0.115 ns
     - 0
     - 4 / 4
     - 0.003%
     - release 1.0, see ``runs/release-1.0.rst``
   * - 2
     - 72 cells resized (71 up, 1 down; 10 of them moved by legalization),
       repaired on round 1's slow extraction with every wire capacitance
       raised by 6%, a margin for the chip's metal fill (``runs/fill.rst``);
       no buffer, no hold cell
     - +0.148 / 0 ns
     - +0.115 ns
     - 0
     - 72 / 76
     - 0.053%
     - release 1.0.1, see ``runs/release-1.0.1.rst``

The figures of round 1 are the flow's corner timing of the round, which
sign-off read the same (+0.053011 ns setup, +0.115345 ns hold in its run on
this round's layout, before the workload's period was set in the ECO level's
configuration). The round changed 4 of the base's 144,111 instances (fill
left out on both sides; the kit has no tap cells). The round took the wires
off 10 nets and routed them again, of which sign-off's frozen check counts 9
as rerouted. ``make physical-frozen`` found the 13 macros, the 146,208 shapes of the
special wiring and the 2 supply pins as in the base, and sign-off's frozen
check held ports, logic, clock tree, pins, pin order and outline. The changed
cells are marked in ``runs/layout.png``::

    eco: round 1 starts at setup -0.090 ns, hold 0.114 ns, period 6.154 ns
    eco: 4 cells added, resized or moved, 0 removed, 10 nets to route again
    eco: 0 router violations, 0 antenna violations, 0 wiring faults
    round   added removed resized   moved changed cumulative  share %
        1       0       0       4       0       4          4    0.003
    eco count: PASS, 4 of 144111 base instances changed in 1 round (0.003 %, limit 3.0 %)

Round 1 closed timing with 0.053 ns to spare at the slow corner, and release
1.0 handed it over.

Round 2: a margin for metal fill
--------------------------------

The block has no metal fill, and neither the flow's extraction nor
sign-off's reads fill that the DEF holds (``runs/fill.rst``). On round 1,
setup slack at slow reached zero with every wire capacitance raised by 2.41%
beyond the corner's own scale, and the kit's metal fill, drawn into a copy of
the base as grounded metal, took 0.057 ns from the base's slack (the
platform's density fill, 0.069 ns). Round 1 could not be shown to take the
chip's fill, so round 2 restores the margin: it repairs setup on round 1's
slow extraction with every wire capacitance multiplied by 1.06
(``ECO_SCALE_2`` in the Makefile, ``ECO_SLOW_SPEF`` in ``flow/eco.tcl``),
the rise that the base itself takes before its setup slack reaches zero
(+6.10%). Hold is repaired on the fast extraction as it stands, since fill
only adds capacitance. Everything else is round 1's recipe: sizes first, the
0.05 ns setup margin for the new wires' estimates, no cell moves, no pin
swaps.

From ``make eco`` in the working build (round 2 took 5 min 55 s, 2.1 GB)::

    eco: slow corner read from build/frer/eco/round2_input/frer.slow_1p08V_125C.spef
    eco: round 2 starts at setup -0.080 ns, hold 0.114 ns, period 6.154 ns
    eco: 72 cells added, resized or moved, 0 removed, 195 nets to route again
    eco: 0 router violations, 0 antenna violations, 0 wiring faults
    round   added removed resized   moved changed cumulative  share %
        1       0       0       4       0       4          4    0.003
        2       0       0      72      10      72         76    0.053
    eco count: PASS, 76 of 144111 base instances changed in 2 rounds (0.053 %, limit 3.0 %)
    physical frozen: PASS   (13 macros, 146,208 special wiring shapes, 2 supply pins)

The -0.080 ns at the start is round 1 read with the raised capacitance; the
repair's log counts 34 ends short of the margin there, resizes 72 instances
(71 up, 1 down) and finds no hold end to mend. The
round's own extraction, as sign-off reads the layout, then gives setup
+0.148 ns at slow and hold +0.115 ns at fast (``flow/corner_timing.tcl``),
against +0.053 and +0.115 ns after round 1. Round 2 is the B stepping of
release 1.0.1.

Release 1.1: rounds on the gated base
-------------------------------------

Release 1.1 rebuilds the base from the gated RTL (``runs/freeze.rst``), so the
B stepping is made again by the same two rounds on the new routed base, by
``make eco`` in the working build at commit 75e5669. The base at 6.154 ns
read -0.119 ns (8 ends, TNS -0.507 ns) at the slow corner and +0.127 ns of
hold at fast.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup WNS, slow, flow's timing
     - Hold WNS, fast
     - Changed in round / total
   * - base
     - none, at 6.154 ns
     - -0.119 ns
     - +0.127 ns
     -
   * - 1
     - 22 cells resized
     - +0.050 ns
     - +0.127 ns
     - 22 / 22 (0.015%)
   * - 2
     - 77 cells resized, repaired with every wire capacitance raised by 6%
       at slow (started at -0.073 ns so read)
     - +0.086 ns
     - +0.127 ns
     - 77 / 96 (0.066%)

``make eco-count`` counted 144,967 base instances without fill and 96 changed
in two rounds (0.066%, limit 3%; three cells were resized in both rounds);
``make physical-frozen`` passed.

A first build of release 1.1 (run layout-10 in ``runs/runs.csv``, not kept:
its placement left an input port unbuffered) showed why the ECO's setup
repairs are held to the cells of failing paths (``tools/hooks``): there the
first try of round 2 resized 2,934 cells, most on paths that met, where the
held repair changed 139.

Release 1.2: a round with the fill counted
------------------------------------------

Release 1.2 keeps release 1.1's base and its two rounds, and draws the
block's own metal fill on each level (``runs/fill.rst``, section "The
block's own metal fill"). Timed with its fill drawn as grounded metal, round
2 misses setup at slow by 0.063 ns (4 ends), so round 3 repairs it on the
extraction of round 2's fill copy, at the slow and the fast corner
(``ECO_FILL_3`` in the Makefile). Working build of commit 78e50eb:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup WNS, slow, flow's timing, no fill
     - Setup WNS, slow, own fill as grounded metal
     - Hold WNS, fast, no fill / own fill
     - Changed in round / total
   * - 2
     - as in release 1.1
     - +0.086 ns
     - -0.063 ns
     - +0.127 / +0.122 ns
     - 77 / 96 (0.066%)
   * - 3
     - 16 cells resized (15 up, 1 down), 42 nets routed again, on round 2's
       fill extraction (started at -0.062 ns so read)
     - +0.086 ns
     - +0.050 ns
     - +0.127 / +0.122 ns
     - 16 / 112 (0.077%)

Round 3's repair counted +0.050 ns with its 0.05 ns margin; round 3, routed,
streamed, filled again and timed with its own new fill, gave the same +0.050
ns, so no fourth round was needed. ``make eco-count`` counted 112 of 144,967
base instances changed in three rounds (0.077%, limit 3%), and ``make
physical-frozen`` passed (13 macros, 146,208 special wiring shapes and both
supply pins unchanged).

The round 2 row with fill is from a copy filled before the fill's spacing
faults were mended (``runs/fill.rst``, "The kit's extra rules on the first
fill"); on the mended fill, round 3's timer read -0.062 ns at its start. A
first round 3 on the unmended fill (commit a0de387) had resized 18 cells and
given +0.050 ns with its fill as well; it was replaced by this one.
