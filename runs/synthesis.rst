Synthesis and the lane count
============================

``LANES`` is set once, from the first full synthesis, to bring the logic cell
count (without buffers and ties) nearest the planned 95,000 instances. Every
other unit is at full size from the start. The counts come from
``flow/units.tcl`` on the synthesized netlist, which charges each logic cell
to the unit of the first register or macro that it feeds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells, 12 lanes
     - Logic cells, 15 lanes
     - Area at 15 lanes (um2)
   * - lanes
     - 26,506
     - 33,839
     - 1,085,554
   * - verdict unit
     - 29,534
     - 35,953
     - 624,175
   * - banks (4)
     - 10,639
     - 10,764
     - 240,243
   * - crossbar
     - 7,692
     - 9,428
     - 116,978
   * - CSR block
     - 3,499
     - 3,528
     - 64,398
   * - sequence generator
     - 475
     - 484
     - 11,389
   * - reset synchronizers, clock gate, ports
     - 13
     - 12
     - 624
   * - total
     - 78,358
     - 94,008
     - 2,143,362

Buffers and ties add 9,140 cells at 12 lanes and 10,604 at 15, and the
synthesized netlist holds 88,208 and 104,625 cells in all. Synthesis runs of
the same RTL with ``LANES`` at 14 and 16 gave 99,382 and 110,404 cells in all,
about 5,550 a lane, of which about 4,850 to 5,375 are logic. With 13, 14, 15
and 16 lanes the logic count is about 83,700, 89,100, 94,500 and 99,800, so
``LANES`` is 15. The 15-lane figures above are from the netlist that the
signed-off layout was built from. Area is that of the cells with the macros
left out, before the scan swap (which adds about 0.4 mm2).
