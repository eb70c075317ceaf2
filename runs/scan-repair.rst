Timing repair with the scan chains
==================================

Placement-2 repaired timing after the chains were stitched and met 6.4 ns,
but the floorplan check found 4,323 flops off the chains. Placement-3 kept the
chains by repairing before the stitch, and lost the repair in the incremental
placement that followed (-1.354 ns).

Cause
-----

The repair was run again after the stitch with the links listed before and
after it. Of the 23,521 scan inputs, 320 changed their net or driver. In 281
only the predecessor flop was resized. The others were moved within the
predecessor's Q fanout tree, which the repair takes down and builds again with
the scan input as one more load:

* 14 scan inputs went behind an inverter pair,
* 17 went behind a new buffer,
* 8 lost the buffer in front of them and sit on the flop's Q net.

The last two kinds keep the chain in the floorplan check, which follows
buffers. An inverter pair keeps the logic but not the chain as the check traces
it. One link as it was seen::

    before  compute_select[0]/Q -> compute_select[2]/SCD
    after   compute_select[0]/Q -> rebuffer30056 (inv_1) -> _073974_ (inv_1) -> compute_select[2]/SCD

The inverter ``_073974_`` came from an earlier inverter pair of the same
tree, whose other loads now follow it too. Nothing was cloned, no flop was
removed, and no pin was swapped (``-skip_pin_swap``).

Fix
---

The stitch records each link's predecessor on the scan flop, and on the gate
that ends each chain (added later, see "Clock tree, routing and sign-off"). After every repair, a link that no longer reaches its
predecessor through buffers alone is joined to the predecessor's Q net again,
and any repair buffer or inverter left without loads is removed. The placement
stage now runs global placement, the stitch by place, slew and capacitance
repair, setup repair, mending and detailed placement, and then the same repair
round on legal places. The check still traces every chain from scan_in to
scan_out through buffers only, and a faulty layout with an inverter pair in a
link fails it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at 6.4 ns
     - WNS at 6.154 ns
     - Links mended
     - Chains
   * - placement-2
     - +0.172
     - -0.074
     - none
     - 4,323 flops off
   * - placement-3
     - -1.354
     - -1.600
     - none
     - whole
   * - placement-4
     - +0.187
     - -0.059
     - 25, then 0
     - whole
   * - placement-5
     - +0.299
     - +0.053
     - 29, then 0
     - whole

Placement-5 has the core sized from the synthesized netlist (5853 sites by
531 rows) and the rows cut at the keep-out. Its worst paths at 6.154 ns, with
ideal clocks at the slow corner::

    g_bank[1].u_bank.result_words[16] -> result_words[37]     +0.05  recovery loop
    g_bank[0].u_bank.u_word2.u_macro -> capture_words[91]     +0.09  SRAM read
    g_lane[0].u_lane.window[2] -> u_xbar.op_tag[10]           +1.87  crossbar
    u_verdict.verd_valid[9] -> verd_valid[9]                  +1.07  outputs

The lane region is at 51.7% density and the banks at 50.1%. The SRAM read
has no early macro clock yet, which comes with the clock tree. Hold is
-0.398 ns with ideal clocks and is repaired after the tree. The early
sign-off run on the placed DEF passed the sdc, constrained and exceptions
checks (SIGNOFF PARTIAL).
