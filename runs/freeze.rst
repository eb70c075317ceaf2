RTL freeze
==========

The RTL is frozen at commit 4590d04, the commit of the first layout that
passed the whole sign-off (runs/layout.rst, runs/signoff.csv). The last RTL
changes before it came from reports and tests: the CSR block's refusal of an
access taken during a core reset (a failing ``reset_transfer`` run) and the
lane count set from the first synthesis (runs/synthesis.rst). Scan-out gating
and port buffers are made by the flow and leave the RTL unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``LANES``
     - 15
   * - synthesized cells
     - 104,625 (94,008 logic cells without buffers and ties)
   * - synthesized cell area, without macros
     - 2.143 mm2
   * - cell area after layout, without fill
     - 2.824 mm2
   * - macros
     - 13, 1.213 mm2
   * - core
     - 2979.36 x 2128.14 um (563 rows, 6207 sites), 60% after the scan swap
   * - die
     - 2999.52 x 2150.82 um, 6.451 mm2

Later RTL changes need a reason from a report, a review finding or a failing
test, and are listed here.

Release 1.1: the freeze declared again
--------------------------------------

Release 1.1 changes the RTL once, for power: clock gates on the fields of the
bank and sequence generator pipelines and on the CSR block's counters and
rarely loaded registers (commit c14e725; the microarchitecture, section
"Clock gating"). The reason is sign-off's power report of the release base
(``runs/power-1.0.1.rst``): the banks' 3,524 free-running registers took
24.3 mW and the CSR block's 724 took 4.2 mW. The locked testbench passes
unchanged. The RTL is frozen again at that commit, with the figures of its
netlist (``make synth``, ``flow/units.tcl``; release 1.1 build):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``LANES``
     - 15
     - 15
   * - synthesized cells
     - 104,625 (94,008 logic cells without buffers and ties)
     - 104,741 (94,145 logic cells, 10,583 buffers and ties, 13 macros)
   * - registers
     - 28,254
     - 28,254
   * - clock gates in the netlist
     - 1,025
     - 1,074 (28 in the banks, 7 in the sequence generator, 14 in the CSR block)
   * - synthesized cell area, without macros
     - 2.143 mm2
     - 2.143 mm2 (2,142,770 um2)
   * - core
     - 2979.36 x 2128.14 um (563 rows, 6207 sites)
     - 2978.88 x 2128.14 um (563 rows, 6206 sites)
   * - die
     - 2999.52 x 2150.82 um, 6.451 mm2
     - 2999.04 x 2150.82 um, 6.450 mm2
