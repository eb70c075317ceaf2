Clock tree, routing and sign-off
================================

These runs take the 15-lane netlist (104,610 cells at synthesis, 28,254 scan
flops) from placement to GDS. The core is 6207 sites by 563 rows, sized by the
floorplan stage from the synthesized netlist. Every stage times the slow and
the fast corner together.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built, and
the register tree is built with at most 8 loads on each buffer and the clock
gates as branches. The 26 macro clock pins then get a tree of their own from a
buffer at the clock pin. Built alone, that branch led the registers by only
0.56 ns at the slow corner, because the long way to the bank columns needs
repeaters of its own. Buffers at the register tree's root add delay one at a
time until the lead is about 1 ns::

    cts: macros lead the registers by 0.558 ns at the slow corner
    ...
    cts: macros lead the registers by 0.980 ns at the slow corner
    cts: slow registers latency 2.210 to 2.345 ns, mean 2.290, over 28106 clock pins
    cts: slow macros latency 1.290 to 1.355 ns, mean 1.307, over 26 clock pins
    cts: fast registers latency 1.085 to 1.225 ns, mean 1.138, over 28106 clock pins
    cts: fast macros latency 0.720 to 0.790 ns, mean 0.739, over 26 clock pins

The register tree has 5,518 buffers and 135 ps of skew at the slow corner
(140 ps fast). The lead is 0.98 ns at the slow corner and 0.40 ns at the fast
one, close to the 1 ns and 0.47 ns of the clock plan. The SDC is read again on
the built tree, and setup (0.25 ns in hand) and hold (0.1 ns in hand) are
repaired at both corners.

Routing
-------

The first global route with the adjustments of 0.65, 0.5 and 0.15 left the
middle gap between the bank columns over capacity. At 57 um it carried the
most congested gcells, so it is now 80 um wide, and the adjustments are 0.2 on
Metal2 and Metal3 and 0.1 on Metal4 and Metal5. The router accepts the global
route, and 16 gcells stay over the adjusted capacity with free tracks left.
The detailed route finished with no violation and no antenna violation.

The first full sign-off run (layout-1) missed setup by 0.256 ns at the slow
corner, where sign-off takes 12% more wire capacitance than the flow's
estimates::

    fail setup/func/slow_1p08V_125C: -0.25599 ns (at least 0), g_lane[2].u_lane.candidate[5]$_DFF_PP0_/Q
         to u_xbar.op_row[10]$_DFF_P_/D; 4 of 58157 endpoints miss, by 0.4163 ns in all

The path is the crossbar's lane select, whose last gates are weak cells
driving long wires from the lanes (``nand4_1`` into 0.06 pF, 1.05 ns). Setup
repair on the tree and the global routes now keeps 0.25 ns in hand, and a
repair on extracted routes follows the detailed route, with the scan links it
moves routed again. That repair took the slow corner from -0.069 to +0.254 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - +0.294
     - 0.000
     - -0.375
     - ideal clocks, slow corner
   * - clock tree
     - +0.129
     - 0.000
     - +0.068
     - slow and fast
   * - global route, repaired
     - +0.058
     - 0.000
     - +0.038
     - 16 gcells over the adjusted capacity
   * - detailed route
     - -0.069
     - -0.212
     - +0.041
     - extracted, before the routed repair
   * - final
     - +0.254
     - 0.000
     - +0.125
     - slow setup, fast hold, extracted

Sign-off
--------

The first whole run failed structure and crossings (constant and unread AXI
bits and the reset crossings, which had no entries), the gate-level benches
with the power and drop runs behind them (``scan_out is not 0 in functional
mode``), the port buffers and setup at the slow corner. The scan outputs now
leave through an AND gate with ``scan_en``, every port has a buffer, and the
configuration lists the AXI bits and the resets. The second run passed every
check but ``record``, which needs a recorded run::

    PASS  slack        39 of 39 items passed, 374 s
    PASS  gatesim      20 of 20 items passed, 508 s
    PASS  ir           2 of 2 items passed, 1142 s
    PASS  lvs          11 of 11 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1474 s
    figures: power_mw=173.69 setup_slack_ns=0.050625 hold_slack_ns=0.10403 cell_area_um2=2.8244e+06

A third run with ``--record`` wrote ``runs/signoff.csv`` and ended in
``SIGNOFF PASS frer: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. It reported a register clock latency of 2.256 ns, 271 ps of
clock skew (the macros' early branch counted in it), 181 ps of port skew,
78 ps of clock slew at typical, hold slack of 0.104 ns (fast) and 0.398 ns
(slow), and 0.76 mV of static drop (0.06%) from the 1,088 VDD and 1,050 VSS
feed points. Each whole run took about 25 minutes.

The DRC ran without the kit's extra rules (``[decks] extra_rules = false``)
and without the density rules, since the GDS has no metal fill. The SRAMs are
black boxes to DRC and LVS. The stricter antenna deck of the kit's notes was
not run.
