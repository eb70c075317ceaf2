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
