Clock tree plan
===============

The register tree is built from the ``clk`` pin by the layout tool's tree
builder (``flow/cts.tcl``), with the settings below (``flow/settings.tcl``).
Release 1.0 took the builder's own aims but for the leaf size and the skew
limit; release 1.1 sets the slew aim as well.

Plan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Setting or target
     - Reason
   * - sinks per leaf buffer
     - at most 8 (``cts_cluster_size``)
     - the kit's Liberty sets a fanout limit of 8, which sign-off's
       ``electrical`` check holds on clock nets too
   * - clock slew aimed at register pins
     - 0.18 ns at the slow corner (``cts_max_slew``), new in release 1.1
     - sign-off's ``clocks`` check allows 0.15 ns at the typical corner.
       The builder's own aim, about 0.1 ns, built 17 levels and 8,228 clock
       cells on the gated RTL; at 0.18 ns it built 10 levels and 6,042, and
       the largest clock slew at typical became 0.120 ns (``clocks`` check of
       run expC1, the same layout as release 1.1's base)
   * - buffer sizes and levels
     - the builder's choice from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, levels
       set by the slew aim
     - with the slew aim it keeps to one family of buffers for alike ways
       to the registers (its message CTS-0934); inverters appear only in the
       macro branch
   * - SRAM clock tap
     - the 26 SRAM clock pins on a branch of their own from the clock pin,
       the register tree held back by buffers at its root until the SRAMs
       lead the registers by about 1.0 ns at the slow corner
       (``macro_clock_lead``), kept
     - the SRAMs' read path binds: the read data leaves the macro late in
       the cycle at the slow corner, and the registers that capture it gain
       the lead (``runs/clock_groups.rst``)
   * - insertion delay at slow
     - about 2.0 to 2.2 ns to the registers, not more than release 1.0's
       2.2 ns
     - it cannot be shorter than the macro branch (about 1.1 ns) plus the
       1.0 ns lead, and the port budgets count from the clock pin, so a
       longer tree takes time from the output ports
   * - skew at slow
     - 0.15 ns for the tree's own skew (``cts_max_skew``), and sign-off's
       port window (registers on port paths within 3% of the period or
       0.5 ns of the mean, with macros)
     - the 0.15 ns limit of release 1.0, under which setup and hold closed;
       gated branches are balanced coarsely by the builder

Before and after
----------------

Release 1.0 is the base of release 1.0.1 (the same layout); release 1.1 is
the base built from the gated RTL with the new tree settings (the working
build at commit 75e5669, the same layout as run expC1). Tree figures are
the tree stage's log (the builder's estimate, before routing); clock power is
sign-off's, grouped by ``scripts/power_groups.py`` (``runs/power-1.0.1.rst``,
``runs/power-1.1.rst``, run expC1 for p11's column figure below); arrivals and spreads are the project's clock-group
script (``make clock-groups``) on the final layout at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 base
     - Gated RTL, release 1.0's tree settings (run p11)
     - Release 1.1 base
   * - clock cells (register tree and macro branch)
     - 5,588 and 34
     - 8,172 and 56
     - 5,986 and 56
   * - levels of the register tree
     - 10 to 14
     - up to 17
     - 8 to 10
   * - leaf buffers
     - 4,682
     - 4,900
     - 5,073
   * - tree wire, estimate
     - 763,400 um
     - 868,044 um
     - 831,158 um
   * - latency and skew, estimate
     - 1.889 to 2.026 ns, 137 ps
     - 2.192 to 2.325 ns, 133 ps
     - 2.130 to 2.278 ns, 148 ps
   * - largest slew at a register, slow, estimate
     - 102.5 ps
     - 100.4 ps
     - 185.8 ps
   * - clock tree power, sign-off
     - 24.90 mW (23.17 free-running, 0.85 behind gates, 0.81 macro branch)
     - 23.61 mW (15.72, 7.06, 0.80)
     - 20.15 mW (12.49, 6.83, 0.81)
   * - register clock arrival at slow, mean (clock groups)
     - 2.089 ns
     - not run
     - 2.043 ns
   * - spread of port and other registers at slow (clock groups)
     - 0.253 and 0.276 ns
     - not run
     - 0.308 and 0.341 ns
   * - macro lead at slow and fast (clock groups)
     - 0.998 and 0.420 ns
     - not run
     - 0.955 and 0.396 ns

The clock gates of release 1.1 move 2,904 bank, 536 CSR and 128 sequence
generator registers behind gates, so the free-running tree shrinks from 1,607
buffers to 571, and the branches behind the bank gates run in about two
cycles of three. The slew aim removed 2,186 cells and 7 levels.

A first build also kept only the placer's later repair (run layout-10 in
``runs/runs.csv``): its tree had 5,799 cells and 19.27 mW, but its placement
left an input port unbuffered, and it was not kept
(``runs/repair-buffers.rst``, ``runs/release-1.1.rst``).
