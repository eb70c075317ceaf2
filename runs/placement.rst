First placements
================

The first synthesis gave 87,511 cells, 23,485 of them registers, and
2.99 mm2 with the 13 macros (1.213 mm2). Swapping the 23,461 ``dfrbpq_1`` and
24 ``dfrbpq_2`` flops for their scan twins adds 0.341 mm2, so the cells take
2.121 mm2 after the swap. At 60% of the core less the 250 um keep-out, the
core is (2.121 + 1.213) / 0.6 + 0.0625 = 5.619 mm2, or 2804.7 x 2003.3 um at
1.4:1, which rounds to 5843 sites by 530 rows (2804.64 x 2003.40 um). The
lanes take the 1234.3 um west of the bank columns and their three gaps.

Placement-1 ran global placement, repair of slew and capacitance and detailed
placement. It met every floorplan check but missed 6.4 ns by 2.17 ns on the
recovery loop of bank 1::

    g_bank[1].u_bank.compute_select[1] -> result_words[34]   -2.17
    nand2_1 into 0.14 pF 1.04 ns, nor2_1 into 0.14 pF 2.03 ns, a21oi_1 into 0.13 pF 1.56 ns

Weak gates drive long wires, which only timing repair resizes. Placement-2
added ``repair_timing -setup -skip_pin_swap`` after the chains were stitched
and met 6.4 ns with 0.172 ns to spare (-0.074 ns at 6.154 ns). The floorplan
check then found four chains cut short and 4,323 scan flops off the chains,
because timing repair had removed and rebuilt cells on the scan paths.

Placement-3 repairs before stitching and places the chains incrementally
without resizing. All 16 chains are whole (1,470 or 1,471 flops), but the
incremental placement undoes part of the repair, and setup is -1.354 ns at
6.4 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at 6.4 ns
     - WNS at 6.154 ns
     - Chains
   * - placement-1
     - -2.170
     - -2.416
     - whole
   * - placement-2
     - +0.172
     - -0.074
     - 4,323 flops off
   * - placement-3
     - -1.354
     - -1.600
     - whole

Timing repair that keeps the chains (the chain nets held with
``set_dont_touch`` during repair, or a repair pass before the incremental
placement with the chains re-traced afterwards) has not been tried. The
layout is not routed, and the hold figures are before the clock tree.
