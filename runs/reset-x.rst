Four-state reset check on the RTL and both released netlists
=============================================================

What the check ran before commit 9c7d903
----------------------------------------

The rule that ran the four-state check simulated the netlist named by
``RESET_X_NETLIST``, and the RTL when it was empty. No rule set it: not CI's
netlist steps (``make verify verify-negative NETLIST_STAGE=final``, ``make
verify-eco``) and not ``make signoff``. ``NETLIST_STAGE`` changed only the
scan shift check's input. Every call therefore simulated the RTL, in the
same folder, while the release records of 1.0.1, 1.1 and 1.2 and the README
said that the check passed on both netlists.

The bench also kept the 12 lanes of the first plan. ``desc_ready``,
``verd_valid`` and the other per-lane outputs were declared 12 bits wide and
compared as 12 bits, so bits 12 to 14 of the 15-lane design were cut off at
the port connection. The runs on the synthesized and the placed netlist in
the netlist checks record of that time (commit 7b2d21c) were of the 12-lane
design, before ``LANES`` became 15.

Since commit 9c7d903 the benches of the four-state and scan shift checks
import the lane count from the design under test (``scripts/bench_lanes.py``
reads the width of ``desc_ready``), and ``make verify`` runs the four-state
check on the RTL (``build/verify/reset``) and on the full netlist of
``NETLIST_STAGE`` (``build/verify/STAGE/reset``).

Runs at commit 9c7d903
----------------------

Working build of commit 9c7d903, rebuilt from committed files. Its DEFs
have the sha256 sums of release 1.2's (base ``7f0631c2...``, ECO round 3
``0e02fb51...``; ``runs/release-1.2.rst``), so the netlists checked are
the released ones. ``make verify verify-negative NETLIST_STAGE=final``, 45
s, exit 0::

    scan shift: PASS, every chain shifts 5330 cycles without a mismatch (10 s)
    reset x: PASS, every control output is 0 or 1 in the 400 cycles after reset, 15 lanes (rtl/frer.v, 0 s)
    reset x: PASS, every control output is 0 or 1 in the 400 cycles after reset, 15 lanes (build/verify/final/frer.v, 2 s)
    scan shift: failed on both faults, as it must
    reset x: failed on the RTL without either reset, as it must
    reset x: failed on the final netlist without the last lane's reset, as it must

``make verify-eco`` (``NETLIST_STAGE=eco/round3``), 16 s, exit 0::

    scan shift: PASS, every chain shifts 5330 cycles without a mismatch (9 s)
    reset x: PASS, every control output is 0 or 1 in the 400 cycles after reset, 15 lanes (rtl/frer.v, 0 s)
    reset x: PASS, every control output is 0 or 1 in the 400 cycles after reset, 15 lanes (build/verify/eco/round3/frer.v, 2 s)

``make verify-negative NETLIST_STAGE=eco/round3`` also exited 0, with the
netlist case failing as on the base (400 unknown bits).

No control output of either netlist is unknown in the 400 cycles after
reset, so ``signoff/pending`` gains no row.

Failing cases, with the former and the present bench
-----------------------------------------------------

The former bench is the one of commit 02bda65, run with the former
``scripts/reset_x.py`` by hand on the same inputs.

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - Former bench (12 lanes)
     - Present bench (15 lanes)
   * - RTL without the reset of the CSR block's write response flag
       (``reset_drop.py ... csr``)
     - FAIL, 395 unknown bits (``s_axi_bvalid`` from cycle 5)
     - FAIL, 395 unknown bits
   * - RTL without the reset of the last lane's reorder head
       (``reset_drop.py ... last-lane``)
     - PASS
     - FAIL, 800 unknown bits (``desc_ready[14]`` and ``verd_valid[14]`` in
       every cycle)
   * - base's final netlist with ``RESET_B`` of the six flops
       ``g_lane[14].u_lane.outstanding[0..5]`` tied high
       (``netlist_reset_drop.py``)
     - PASS
     - FAIL, 400 unknown bits (``desc_ready[14]`` in every cycle)

The former bench also passed the base's final netlist as built.

Not checked
-----------

The bench sends no descriptor, request, tick or access. A register whose
missing reset shows only under traffic passes. One probe by hand: the final
netlist with ``RESET_B`` of the last lane's five reorder head flops
(``u_verdict.reorder[14].head[0..4]``) tied high passed the present bench.
With every slot empty, the cell models resolve the head's unknown select to
0, so ``verd_valid[14]`` stays known; the RTL copy with the same reset taken
out fails only because the simulator reads an unknown index of the RTL's
slot vector as unknown. The netlist case of ``make verify-negative`` uses
the outstanding count, which is unknown without traffic.
