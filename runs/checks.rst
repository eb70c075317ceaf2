Netlist checks
==============

The equivalence and scan shift rows are of the placed layout recorded at
commit 7b2d21c (105,676 instances, 23,523 scan flops in 16 chains); the
four-state rows are of the RTL and release 1.2's two netlists, run at commit
9c7d903 (``runs/reset-x.rst``).
``make verify`` runs ``scan-shift``, ``reset-x`` (the RTL) and
``reset-x-netlist`` (the netlist), and each prints one PASS or FAIL line. A
missing input, a crash or a time-out is a failure. ``make verify-negative``
runs each check on faulty copies of its input, which it must reject.
``NETLIST_STAGE`` names the layout stage whose database is read: CI and
``make signoff`` run ``final`` and the last ECO round (``make verify-eco``).
Every run uses 4 pinned threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Time
   * - equivalence
     - placed netlist against the RTL
     - equal, 6,551 points
     - 17 s
   * - scan shift
     - placed netlist
     - 16 chains of 1,470 or 1,471 flops, 4,445 cycles, no mismatch
     - 6 s
   * - four-state reset
     - RTL, 15 lanes
     - no unknown control output in 400 cycles
     - 0 s
   * - four-state reset
     - base's final netlist (release 1.2), 15 lanes
     - no unknown control output in 400 cycles
     - 2 s
   * - four-state reset
     - ECO round 3 netlist (release 1.2), 15 lanes
     - no unknown control output in 400 cycles
     - 2 s

Equivalence
-----------

The project's own equivalence job described here has since been retired,
because sign-off's ``equiv`` and ``rtl`` checks make the same proofs. CI runs
those two checks for both levels (``signoff run ... --only equiv,rtl``), and
``make verify`` runs the scan shift and four-state checks only.

The netlist is written from the placed database, and its scan outputs are
removed, as they are from the reference. ``scan_en`` and ``test_mode`` are held
at 0, so the chains and the reset bypass are compared in functional mode.
A second synthesis run with the flow's own settings keeps its inner stages to
guide the proof. Its netlist was identical to the flow's, byte for byte.

``csr_clk`` is ``clk`` behind the library clock gate in the clock generator.
The equivalence checker accepts only top inputs as clocks and follows that
gate as a cell, so ``clk`` is the only clock listed. With two clock domains
the pulse rule is off, so glitches on clocks and resets and the crossings
between the domains are not judged here.

One NAND2 of the placed netlist changed into a NOR2 was found not equivalent
in 100 s (exit 1), with a difference at ``verd_port[7]``.

Scan shift
----------

The chains are traced from ``scan_in[i]`` through buffers and inverters to
``scan_out[i]``, and every scan flop must lie on exactly one chain. None is
inverted. With ``test_mode`` and ``scan_en`` high and both resets held high,
``clk`` runs at 40 ns. Each chain takes a walking one and then a random stream
of its length plus 16 bits, and every bit must reach ``scan_out[i]`` exactly
the chain length later. The simulator runs in four states from unknown flops,
with the kit's cell models and without their specify blocks.

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - Result
   * - scan input of one flop of chain 14 tied low
     - FAIL, chain 14 stops after 753 flops
   * - scan enable of the same flop tied low
     - FAIL, 2,221 mismatches, from cycle 1,470 on chain 14

Since a shift test cannot tell the order of flops within a chain, two flops
exchanged would pass. The flow records no chain order to compare against.

Stitching leaves the buffers that drove ``scan_out`` before the chains took
over the ports (11 in this layout), and their outputs drive nets that nothing
reads.

Four-state reset
----------------

The run starts with every register unknown. ``rst_n`` is held low for 4
``clk`` cycles and ``csr_rst_n`` for 8, with ``csr_phase`` toggling and
``test_mode`` and ``scan_en`` low. In each of the 400 cycles after the later
release, ``desc_ready``, ``verd_valid``, ``seq_req_ready``, ``seq_rsp_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid`` and ``irq`` must be 0 or 1, on every lane. The bench takes
the lane count from the package that ``scripts/bench_lanes.py`` writes from
the width of ``desc_ready`` in the design under test, and the run fails
unless the bench reports that count. The run also fails if these outputs are
already known before the resets, because the simulator then did not start
unknown. The netlist runs with the kit's cell models.

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - Result
   * - RTL without the synchronous reset of the CSR block's write response
       flag
     - FAIL, 395 unknown bits, ``s_axi_bvalid`` from cycle 5
   * - RTL without the reset of the last lane's reorder head
     - FAIL, 800 unknown bits, ``desc_ready[14]`` and ``verd_valid[14]``
   * - netlist of ``NETLIST_STAGE`` with the reset pins of the last lane's
       six outstanding-count flops tied high
     - FAIL, 400 unknown bits, ``desc_ready[14]`` (base and ECO round 3)

The bench sends no traffic, so a missing reset that shows only under
traffic passes; ``runs/reset-x.rst`` gives one such case.

Not checked
-----------

Capture mode, timing and hold are outside these checks, since the
simulations have no delays.
