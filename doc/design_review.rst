Design review
=============

The plan of the FRER unit was reviewed against its requirements before any
design work, by working concrete cases through it. Each finding below was
shown with a failing case, and the design carries its fix. Findings R1 to R8
are serious and M1 to M5 minor. A second review of the plan found S1 to S4,
which the interface chapter now settles.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A CSR clearing read takes bank 0's slot one cycle after lane 3 was
       granted there, so that descriptor's verdict slips a cycle and meets the
       verdict of its successor for bank 1 at the lane's one output register.
       One verdict is lost, and a second stolen slot swaps their order.
     - serious
     - CSR, sweep and initialization requests compete in the bank's arbiter in
       the grant cycle, ahead of the lanes, so a granted descriptor never
       waits.
     - workload run with continuous clearing reads and tick overruns (one
       verdict per descriptor, at most one per lane per cycle, in order),
       pipeline model with CSR and sweep slots
   * - R2
     - With one head per lane and uniformly random handles, a head that waits
       for a busy bank blocks its lane, and a cycle model of the arbitration
       retires 3.50 updates per cycle at 12 lanes against the 4 required.
     - serious
     - Each lane offers its four oldest unissued descriptors, one per bank,
       and can issue to several banks in a cycle. A 32-slot reorder buffer
       per lane restores lane order. The model then gives 4.00 on
       bank-balanced traffic and 3.87 on random handles.
     - workload run (``updates_per_kcycle`` at least 3,960, random-handle
       figure printed beside it), pipeline model lane-order check
   * - R3
     - The block's CSR clock gate chooses its edge parity after reset on its
       own. A master of the other parity launches on one edge of the chip's
       CSR clock while the slave samples on the next ``clk`` edge, which leaves
       6.154 ns against a 6.2 ns outside budget, and handshakes are lost or
       doubled.
     - serious
     - The chip's CSR clock divider drives ``csr_phase``, which enables the
       gate, so the block's CSR edges are the master's. The integration notes
       state the contract.
     - csr run with the master on the boundary phase in both parities and
       after each reset, with backpressure, sign-off timing of ``csr_phase``
       and the AXI ports
   * - R4
     - ``csr_rst_n`` falls 0.5 ns before the core edge that takes a pending CSR
       write. The flop's reset-to-output delay (0.38 to 2.17 ns at slow) lands
       in the capture window, so the core can write a half-cleared address.
       Timing does not see paths that start at a reset port.
     - serious
     - Registers that launch into the other domain are reset synchronously
       from their own domain's reset, and the receiver takes requests only
       from such registers.
     - resets run (each reset in every cycle of a CSR write and read, a CSR
       reset changes no core register, a core reset ends the access with
       SLVERR)
   * - R5
     - A stream at expected 30,001 restarts at 0. Frames behind the window
       pass without a state change and reload the age, so take-any never
       comes, and when the new numbers reach 29,985 they fall inside the
       window as already seen. Sixteen first copies are discarded on both
       paths.
     - serious
     - A frame outside the window on either side restarts the window at that
       frame with the history cleared, so a discard only follows a pass of
       the same number since the last restart.
     - recovery model with a talker restart, recovery run (restarts from
       30,000 to 0 and from 20 to 0)
   * - R6
     - The recovery loop with the row compares inside the compute stage sums
       to about 6.7 ns at the slow corner with derate and uncertainty, against
       6.154 ns, which no ECO can recover.
     - serious
     - The row compares move to the capture stage and are registered as
       one-hot selects, so the loop holds only the select mux.
     - synthesis and placement timing reports of result-register paths at
       6.4 and 6.154 ns
   * - R7
     - Twelve lanes of about 0.083 mm2 each, with the sequence macro and the
       CSR, fill a 900 um wide region to about 68% at placement and 79% after
       the clock tree and repair, while the rest of the core is near 31%.
     - serious
     - The lanes take x 0 to 1050 um, the crossbar moves to the west end of
       the middle band, and each region has a density target (lanes at most
       65% at placement).
     - floorplan check in CI (density per region after placement), global
       route overflow in the lane region
   * - R8
     - ``irq`` is launched on ``clk`` but budgeted on ``csr_clk``, so a flag
       launched at 6.154 ns must reach the pin by 12.308 - 6.2 - 0.19 =
       5.918 ns, before it is launched.
     - serious
     - ``irq`` is registered on ``csr_clk`` in the CSR domain, fed by a
       synchronous path from the core.
     - sign-off setup and output items of ``irq`` in ``func`` at slow and fast,
       at both periods
   * - M1
     - A macro clock 0.5 ns early does not cover the macros' input hold at the
       slow corner (0.85 to 1.4 ns).
     - minor
     - The tap is about 1 ns early, set from read access and hold at both
       corners, with hold repair on the remaining inputs.
     - sign-off hold at slow and fast
   * - M2
     - The plan gave 0.3 ns of SRAM read margin at 6.154 ns without skew. With
       a scan flop's setup and the derate it is about zero.
     - minor
     - The figure is corrected, and the early tap gives about 1 ns.
     - sign-off setup on the capture registers
   * - M3
     - The unit table gave the lane an input register that the latency table
       did not count.
     - minor
     - The queue write is the input register, and the latency is 7 cycles.
     - latency run
   * - M4
     - A sweep that only takes idle slots never finishes on a saturated bank.
     - minor
     - A pending sweep visit takes a slot after 256 cycles of waiting, and
       initialization writes on port B while descriptors pass as not
       initialized.
     - workload run, which ticks at the shortest interval under full load
   * - M5
     - The clock pin in the gap between the south columns lies under the
       keep-out, 475 um east of the core's centre.
     - minor
     - The clock pin is in the gap that gives the shortest trunk to a central
       root (the west gap).
     - clock tree report of the first full pass
   * - S1
     - The registered ``csr_phase`` put the block's CSR edges one ``clk`` cycle
       after the master's (E1 and E3 against E0 and E2), so a handshake could
       be taken twice and a clearing read could lose counts.
     - serious
     - The gate is enabled by the inverse of the registered phase.
     - csr run with the master clocked from an independently divided chip CSR
       clock that also drives ``csr_phase``, in both parities
   * - S2
     - After a timeout, a talker restarts at 0 and frame 1 arrives before
       frame 0. Take-any restarted the window without clearing the history,
       so stale history could discard frame 0, a first copy.
     - serious
     - The take-any row and the sweep's timeout clear the history.
     - recovery run (timeout, then frames 1 and 0 in reverse order, both
       pass), recovery model
   * - S3
     - The reset of the registers that feed the other domain was used
       synchronously but asserted asynchronously by the synchronizer's
       output, so its assertion reached their data inputs while the other
       domain was sampling.
     - serious
     - Those registers and their input logic take a reset that is also
       synchronized in assertion (two plain flops), and the minimum reset
       length includes those cycles.
     - resets run (each reset in every cycle of a CSR-to-core transfer)
   * - S4
     - The sequence generator's memory had no defined contents after a core
       reset, so the first numbers of a stream were arbitrary.
     - serious
     - All 256 rows are written to zero after every core reset.
       ``seq_req_ready`` stays low and CSR sequence commands wait until that
       is done, and the first number of every stream is 0.
     - seqgen run, resets run
