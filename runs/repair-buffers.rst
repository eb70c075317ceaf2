Repair buffers
==============

Release 1.0's base holds 41,852 buffers that the layout's repairs put in
(sign-off's instance table, grouped by ``scripts/power_groups.py``;
``runs/power-1.0.1.rst``): 28,901 named ``rebuffer``, 4,361 ``load_slew``,
3,911 ``fanout``, 4,358 ``hold`` and a few others, for 9.97 mW of the
174.41 mW. This record says which step put them in, and what was tried.

Where they come from
--------------------

Counted in the DEF of each stage of the release 1.0.1 build (the base of
release 1.0, commit ebba067):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rebuffer``
     - ``load_slew`` and ``fanout``
     - ``hold``
   * - placement
     - 27,925
     - 1,457
     - 5
   * - clock tree
     - 28,155
     - 1,204
     - 466
   * - routing
     - 28,902
     - 8,272
     - 4,678

So 97% of the ``rebuffer`` cells are in place at the end of placement. The
placement stage's own repairs (``repair_design`` and ``repair_timing -setup``
without a margin, twice) report 1,713 + 254 buffers from ``repair_design``
and 2,076 from ``repair_timing``, against 3,184 removed. The rest come from
the timing-driven global placement, which repairs twice on its own estimates
and keeps both repairs: its log shows a repair of +8.38% of cell area
(205,439 um2) at about iteration 70, where the density overflow was still
0.34 and the cells heaped, and one of -0.70% at overflow 0.21. The first is
the 28,000 cells: 11,662 ``sg13g2_buf_1`` and 12,680 ``sg13g2_inv_1`` among
them, which split loads off nets whose drivers the rough placement saw as
long. By location in the final layout, 14,712 lie in the lanes (west of
x = 1406 um), 8,539 in the middle band between the bank columns (crossbar and
verdict unit) and 5,651 in the bank columns.

Later repairs have margins of their own: 0.25 ns of setup after the clock
tree and on the global routes, a 0.6 ns slew limit and 15% capacitance margin
on the global routes (``load_slew`` and ``fanout``, 7,068 cells, which
mended the crossbar's slow wires), 0.1 ns of hold (4,212 ``hold`` cells after
global routing), and 0.33 ns of setup on the layout tool's own extraction
after detailed routing, which adds few cells (747 ``rebuffer``).

Attempts
--------

Each was judged with sign-off's ``--only power,slack`` on the routed layout
(``-D build=`` on a copy of the flow's build folder). Figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and change
     - Repair buffers
     - Power (mW)
     - Setup / hold slack (ns)
     - Kept
   * - release 1.0.1 base
     - release 1.0
     - 41,861
     - 174.41
     - +0.156 / +0.115
     -
   * - expA
     - release 1.0; the placer keeps neither repair
     - 30,673 (11,262 ``rebuffer``)
     - 176.71
     - +0.413 / +0.132
     - no: later repairs sized cells up instead, other logic +1.85 mW and the clock tree +1.4 mW
   * - p11
     - clock gates; release 1.0.1's flow
     - 43,972
     - 164.07
     - +0.150 / +0.095
     - base of the two below
   * - expR2
     - p11 with ``repair_timing -recover_power 100`` (setup margin 0.25 ns) after the clock tree's repair
     - not finished
     - not measured
     - not measured
     - no: the recovery changed no cell (every move was taken back), so the run was stopped after the clock tree stage
   * - expC1
     - p11 with the clock tree's slew aim at 0.18 ns (``runs/clock-tree.rst``)
     - 42,211
     - 160.30
     - +0.127 / +0.127
     - yes
   * - expR3
     - expC1, and the placer keeps only its later repair (overflow 0.2 and below)
     - 37,524 (25,306 ``rebuffer``)
     - 159.74
     - +0.162 / +0.134
     - no: sign-off's electrical check of this layout (release run of commit
       6c89383) found ``csr_rst_n`` without its input buffer, which a
       placement repair had taken out
   * - expR3 with buffers put back
     - expR3, and each stage puts back the input port buffers that its
       repairs took out (``flow/ports.tcl``)
     - not finished
     - not measured
     - -0.067 ns at global route after the repair / not measured
     - no: 18 buffers put back on the global routes cost the setup slack,
       and the repair on extracted wires took 19 out again, so routing
       stopped

Release 1.1 keeps both placer repairs (expC1's placement) with the new
clock tree settings. Keeping the later placer repair alone put 23,526 ``rebuffer`` cells in at
placement (against 28,266 in p11), cut the repair buffers' power from 10.35
to 8.07 mW, and left more setup slack; other logic rose from 6.51 to 8.88 mW
in 3,750 more cells, so the whole block fell by 0.56 mW only. Taking the
placer's repairs out entirely (expA) saves buffers but costs power, since the
buffers that split long loads are the cheapest way to drive them: a
``rebuffer`` cell takes 0.25 uW on average.

What was not tried: repairing on an extraction that agrees with sign-off in
place of the 0.33 ns margin on the layout tool's own (the routed repair adds
under 800 buffers, so the gain is small), and a lower hold margin (the 4,116
hold buffers of expR3 take 0.27 mW).
