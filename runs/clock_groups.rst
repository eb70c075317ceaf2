Clock groups on the final layout
================================

The clock tree taps the 26 SRAM clock pins (``A_CLK`` and ``B_CLK`` of the 13
macros) ahead of the registers, so that the slow-corner read keeps its margin.
``make clock-groups`` measures that lead on the final layout. It reads the
routed database in the layout tool, extracts the routes with the platform's
rules, reads the functional SDC on the built tree with clocks propagated and
reports the clock arrival at every clock pin, at the slow and then at the fast
corner. Each arrival is the mean of the early and late arrival, so the 5%
derates cancel, as in the clock tree stage.

The clock pins fall into four groups:

- the macros
- the port registers of ``clk``, whose ``D`` is reached from an input port or
  whose output reaches an output port through combinational logic alone
  (found by a fanout and fanin query, without the clock and the two resets)
- the other registers of ``clk``
- the ``csr_clk`` registers behind the CSR clock gate, the AXI port registers
  among them

The lead is the mean arrival of the ``clk`` registers (port and other) less
that of the macros. The check fails when the lead at the slow corner is
outside 0.8 to 1.2 ns, when a macro clock pin has no arrival at either corner,
or when a register group is empty.

Final layout
------------

The check passed in 13 s on 4 threads::

    INFO slow lead: 0.998 ns, macro mean 1.091 ns, clk register mean 2.089 ns
    INFO fast lead: 0.420 ns, macro mean 0.527 ns, clk register mean 0.947 ns
    PASS macro arrivals: 26 slow and 26 fast of 26 macro clock pins with a propagated arrival
    PASS register groups: 17980 port, 10126 other and 148 csr_clk registers
    PASS macro lead: 0.998 ns at the slow corner, 0.8 to 1.2 ns allowed

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Clock pins
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Spread (ns)
   * - slow
     - macros
     - 26
     - 1.058
     - 1.142
     - 1.091
     - 0.084
   * - slow
     - port registers
     - 17,980
     - 2.000
     - 2.253
     - 2.092
     - 0.253
   * - slow
     - other registers
     - 10,126
     - 1.977
     - 2.253
     - 2.084
     - 0.276
   * - slow
     - ``csr_clk`` registers
     - 148
     - 2.021
     - 2.141
     - 2.069
     - 0.120
   * - fast
     - macros
     - 26
     - 0.507
     - 0.584
     - 0.527
     - 0.077
   * - fast
     - port registers
     - 17,980
     - 0.899
     - 1.007
     - 0.942
     - 0.108
   * - fast
     - other registers
     - 10,126
     - 0.908
     - 1.008
     - 0.956
     - 0.099
   * - fast
     - ``csr_clk`` registers
     - 148
     - 0.912
     - 0.961
     - 0.933
     - 0.049

On extracted routes both branches arrive about 0.2 ns earlier at the slow
corner than the clock tree stage estimated from placement, and the lead stays
close to the stage's figure.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Macro mean (ns)
     - Register mean (ns)
     - Lead (ns)
   * - clock tree stage, placement estimates
     - 1.307
     - 2.290
     - 0.980
   * - final layout, extracted
     - 1.091
     - 2.089
     - 0.998

Faulty layout
-------------

``make clock-groups-negative`` writes a copy of the final database in which
25 macro clock pins hang on a leaf of the register tree
(``clknet_leaf_440_clk``) and ``B_CLK`` of ``u_seqgen.u_numbers.u_macro`` is
left open. The check must fail on it, and it did::

    INFO slow lead: -0.060 ns, macro mean 2.149 ns, clk register mean 2.089 ns
    FAIL macro arrivals: 25 slow and 25 fast of 26 macro clock pins with a propagated arrival
    FAIL macro lead: -0.060 ns at the slow corner, 0.8 to 1.2 ns allowed
    clock_groups: 2 checks failed

The copy keeps the old routes, so extraction warns that the leaf is open and
that the emptied macro nets touch other metal.

Not checked
-----------

The lead at the fast corner is printed but not judged. At 0.42 ns it is below
the 0.47 ns that the Design specification (Memories) estimates from buffer
delays. Both corners use the flow's extraction rules, while the sign-off times
the slow corner with 12% more wire capacitance. The sign-off run recorded a
register clock latency of 2.256 ns, against the 2.089 ns mean here, and the
reason for the difference was not traced.
