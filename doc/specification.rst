Design specification
====================

The FRER unit decides, for every tagged frame of a 24-port industrial switch,
whether the frame is the first copy of its stream or a duplicate (IEEE 802.1CB
frame replication and elimination). Port parsers hand it one 32-bit descriptor
per frame, and it returns a pass or discard verdict with a reason code on the
same lane and in the same order. It keeps vector recovery state for 1024
streams in 12 two-port SRAM macros, numbers the frames of 256 originated
streams from a 13th macro, and is managed over AXI4-Lite.

The unit is one flat hardened level, ``frer``, in IHP SG13G2. It is signed off
at 156.25 MHz (A stepping). A timing ECO on its routed database then brings it
to 162.5 MHz (B stepping) as a second sign-off configuration, ``frer_eco``. The
RTL is planned for the ECO's 6.154 ns period from the start, because the ECO
can only resize, buffer and move cells.

What is seen at the ports and registers is specified in the chapter "FRER unit
interface". The cycle of every stage and the signals between units are in the
chapter "Microarchitecture".

Units and data flow
-------------------

A descriptor enters on one of ``LANES`` lanes at the west edge. The lane
(``frer_lane``) queues it, and the crossbar (``frer_xbar``) steers it by handle
bits [1:0] to one of four banks (``frer_bank``). The bank reads the stream's
three state words, applies the recovery rules (``frer_recover``), writes the
words back and sends the verdict east to ``frer_verdict``, which restores lane
order and drives the verdict ports at the east edge. A sweep unit per bank
(``frer_sweep``) ages the streams on ``tick``, runs the latent-error test and
initializes the rows after a core reset. The sequence generator
(``frer_seqgen``) serves the north edge, and writes zero to all of its 256 rows
after every core reset, so every stream's first number is 0. The CSR unit (``frer_csr``) holds the
AXI4-Lite slave on ``csr_clk`` and the register file on ``clk``, and reaches the
banks and the generator through the same slots as descriptors.

``LANES`` was planned at 12, with 4 to 16 accepted, and is set from the first
synthesis to bring the synthesized cell count nearest 95,000 instances. At 12
lanes the first full synthesis gave 78,341 logic cells without buffers and
ties, and each further lane adds about 5,375, so ``LANES`` is 15 (about
94,500 logic cells). Every other unit is at full size from the first
synthesis.

The planned size stays 95,000 instances, counted as logic cells without
buffers and ties. The sign-off limits carry a ceiling of 190,000 cells, twice
the planned count, because synthesis settings alone move the count by about
half. The ceiling bounds the size check and is not the design's size.

Lanes, crossbar and banks
-------------------------

A lane accepts one descriptor per cycle while it has a free reorder slot. It
holds up to 32 descriptors, queued or in flight, and keeps the four oldest
unissued ones in an issue window. For each bank it offers the oldest window
entry that maps to that bank, so a descriptor that waits for a busy bank does
not block descriptors for the other banks, and a lane can issue to several
banks in one cycle. Descriptors for one bank leave a lane in arrival order.

Each bank has a round-robin arbiter over the lanes' offers. The bank's own CSR,
sweep and initialization requests compete in the same arbiter in the grant
cycle, so a granted operation never waits and reaches its verdict a fixed
number of cycles later. A stream maps to exactly one bank, so its two copies
are serialized by that arbiter even when they arrive on different lanes in the
same cycle.

Every verdict returns with its lane and arrival tag. The verdict unit keeps 32
slots per lane and releases the verdicts of a lane in tag order, at most one
per cycle, and each release frees a slot in the lane.

Stream state
------------

Each stream has three 32-bit words, one in each of its bank's three macros,
at row handle[9:2].

.. list-table::
   :header-rows: 1

   * - Word
     - Macro
     - Fields
   * - 0
     - state
     - expected sequence number (16), take-any (1), history of the 15
       positions below the newest (15)
   * - 1
     - passed
     - passed count (28), timeout age (4)
   * - 2
     - discarded
     - discarded count (28), latent error flag (1), spare (3)

The newest history position is implied by the expected sequence number, so the
history is 16 deep. The fields that the recovery loop reads are in word 0, in
the macro that faces the bank's logic. The recovery rules, the sweep and the
commands that change these fields are given in the interface chapter. Note
that the take-any row, a timeout in the sweep and a stream reset all clear the
history, so stale history can never discard a first copy after a restart.

Pipeline
--------

A descriptor accepted in cycle ``t`` is granted in ``t + 1``, read from the
macros in ``t + 3``, captured at the macro pins at the start of ``t + 4`` and
processed in ``t + 5``. The result is written back in ``t + 6`` and the verdict
is valid in ``t + 7``, two cycles inside the 9 allowed. Because the write of a
row lands four cycles after its read is sampled, the compute stage takes its
input from the newest of the four older results with the same row. The row
compares are made a cycle earlier and registered as one-hot selects, so the
recovery loop holds only the select mux and the recovery function. CSR
operations and sweep visits take the same stages. The stage table is in the
chapter "Microarchitecture", section "Bank pipeline".

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
     - Use
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 12
     - 702.83 x 136.97
     - 1.155
     - three words of each stream, three macros per bank
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 1
     - 419.95 x 136.97
     - 0.058
     - next sequence number of each originated stream

The macros total 1.213 mm2 against the 0.9 mm2 of the first estimate. Each
macro is used with port A as the read port and port B as the write port. All
signal pins lie on one long edge on Metal2, which is the south edge in R0.
Supplies are upright Metal4 pins. VSS pins run the full height. VDD has 32
short pins in the 47 um next to the signal edge and 8 full-height pins in the
middle, and the array supply (VDDARRAY, joined to VDD in the block) has 32 pins
from 53 um to the far edge. The wrappers tie the BIST inputs off and tie
``A_DLY`` and ``B_DLY`` high.

The timing figures that the clock plan rests on were read from the kit's
Liberty models of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (libraries
``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``, revision 1.0.0). Clock
slew is the first index of each table and the data slew or load the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Liberty group
     - Value (ns)
   * - read access
     - slow
     - ``A_DOUT``, ``rising_edge`` from ``A_CLK``, ``cell_rise``
     - 5.25 to 5.43 for clock slews up to 107 ps at any load up to 64 fF,
       5.57 at the table's largest slew and load
   * - read access
     - fast
     - same arc
     - 1.91 to 2.03
   * - input hold
     - slow
     - ``A_ADDR``, ``hold_rising`` on ``A_CLK``, ``rise_constraint``
     - 0.85 at 8 ps slews, up to 1.38
   * - input hold
     - fast
     - same arc
     - up to 0.64
   * - input setup
     - slow
     - ``A_MEN``, ``setup_rising`` on ``A_CLK``
     - up to 0.97
   * - clock pulse width
     - slow
     - ``A_CLK``, ``min_pulse_width``
     - 0.40

Port B has the same figures. The 256x16 macro reads in 5.07 to 5.39 ns over
its whole slow-corner table and has the same address hold. Its pins and
supplies are arranged as those of the 256x32. The kit characterizes the
SRAMs' fast corner at -55 C, while the standard cells and the sign-off fast
corner are at -40 C, so the fast figures are estimates until sign-off times
them against the library that it loads.

Without clock skew the read leaves about zero margin at 6.154 ns (see
`Budgets`_). The clock pins of all 13 macros are therefore tapped about 1 ns
ahead of the registers around them at the slow corner. The offset is set from
both the read access and the input hold. It restores about 1 ns of read
margin, and it covers most of the macros' input hold, because the early macro
clock moves the hold check in the registers' favour. The tap is built into the
base clock tree, because the ECO cannot change it. The
offset shrinks with the tree's delay at the fast corner, to about 0.47 ns (the
ratio of ``sg13g2_buf_4`` delays between the fast and slow libraries, an
estimate). The hold that the tap leaves open (inputs with slow slews at the
slow corner, up to about 0.1 ns at the fast corner) is mended by hold repair on
the macro inputs that the wrappers drive (enables, addresses and write data,
about 630 in all).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 6.4 ns (6.154 ns after the ECO)
     - 40 ns
   * - ``csr_clk``
     - ``clk`` through the gate in ``frer_clkgen``
     - twice the period of ``clk``, rising on ``clk`` edges 1 and 5, falling
       on edge 2
     - not defined, the gate is held open

The chip's CSR clock divider drives ``csr_phase``. ``frer_clkgen`` registers it
and enables the gate (``sg13g2_slgcp_1``) with the inverse of the registered
phase, so the gate passes the ``clk`` edge that ends each cycle in which
``csr_phase`` is high, and the block's ``csr_clk`` edges are the AXI master's.
Both clocks come from one tree, so the paths between them are timed as
synchronous paths, without synchronizers or exceptions. The CSR domain holds
the AXI4-Lite slave, the transfer handshake and the ``irq`` register. The
configuration registers are in the core domain, so a CSR reset alone leaves
forwarding unchanged.

``rst_n`` resets the core domain and ``csr_rst_n`` the CSR domain. Each passes
through a ``frer_rstsync`` on its own clock, which gives two resets. Most
registers take the one that is asserted asynchronously and released after two
clock edges. Registers that launch into the other domain, and the registers in
their input logic, take the second, which passes through two plain flops and
is asserted and released on clock edges, so a reset of one domain changes them
only at a clock edge that the other domain's timing covers. The minimum reset
lengths include the cycles of both and are given in the interface chapter,
section "Resets".

The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` and
``scan_en`` high) the CSR gate and every clock gate are held open, the reset
synchronizers are bypassed and the reset pins are held high, so every register
shifts on ``clk`` at 25 MHz. The design has full scan in 16 chains. Clock
gates (``frer_icg``) sit on every queue entry and on the other wide enables,
on the fields of each stage of the bank and sequence generator pipelines,
which load only in cycles that bring the stage an operation or a write, and
on the CSR block's counters and registers that load only on an access, an
event or a command (since release 1.1, for the workload's power; see the
microarchitecture, section "Clock gating").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Side
     - Interface
     - Ports
     - Clock
   * - west
     - descriptor
     - ``desc_valid``, ``desc_ready``, ``desc_data``, one set per lane, lane 0
       at the south
     - ``clk``
   * - east
     - verdict
     - ``verd_valid``, ``verd_discard``, ``verd_reason``, ``verd_port``,
       ``verd_tag``, one set per lane, in the middle of the edge
     - ``clk``
   * - north
     - sequence
     - ``seq_req_*``, ``seq_rsp_*``
     - ``clk``
   * - south
     - AXI4-Lite, interrupt
     - ``s_axi_*``, ``irq``
     - ``csr_clk``
   * - south
     - timer, CSR phase
     - ``tick``, ``csr_phase``
     - ``clk``
   * - south
     - clock, reset, test
     - ``clk``, ``rst_n``, ``csr_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     -

The widths and meanings are in the interface chapter, section "Ports". Pins on
the west and east edges are on Metal3 and pins on the north and south edges on
Metal2, at a 3 um pitch. With 15 lanes the west edge carries 510 pins, grouped
by lane, and the east edge 165.

Each interface has a share of its clock's period outside the block, which is
its input or output delay. The shares are the requirement, and the table gives
them in ns with the time that is left inside the block once the 0.19 ns setup
uncertainty is taken.

.. list-table::
   :header-rows: 1

   * - Interface
     - Share
     - Outside at 6.4 ns
     - Outside at 6.154 ns
     - Inside at 6.154 ns
   * - descriptor, in and out
     - 40.625% of ``clk``
     - 2.600
     - 2.500
     - 3.464
   * - verdict, out
     - 50.375% of ``clk``
     - 3.224
     - 3.100
     - 2.864
   * - sequence, in and out
     - 40.625% of ``clk``
     - 2.600
     - 2.500
     - 3.464
   * - ``tick``, ``csr_phase``, in
     - 40.625% of ``clk``
     - 2.600
     - 2.500
     - 3.464
   * - AXI4-Lite and ``irq``, in and out
     - 50.375% of ``csr_clk``
     - 6.448
     - 6.200
     - 5.918
   * - every port in ``shift``
     - 25% of 40 ns
     - 10.0
     - 10.0
     - 29.8

The minimum input and output delay is 0 on every port. Inputs are driven by
``sg13g2_buf_4`` and outputs load 20 fF. The resets are asynchronous inputs.
The inside time covers the clock latency, the clock-to-output or setup time,
and the logic and wire between the pin and its register.

Floorplan
---------

The core is a rectangle of aspect ratio 1.4 sized for 60% starting
utilization, taken as the cell area after the scan swap plus the macros, over
the core area less the keep-out. The floorplan stage takes the cell area from
the synthesized netlist every time synthesis runs, so the outline follows
``LANES``. At 15 lanes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells after the scan swap
     - 2.553 mm2
   * - macros
     - 1.213 mm2
   * - core less keep-out, at 60%
     - 6.277 mm2
   * - keep-out
     - 0.0625 mm2
   * - core
     - 6.339 mm2, 2979.1 x 2127.9 um at 1.4:1
   * - core on the row and site grid
     - 563 rows of 3.78 um and 6207 sites of 0.48 um, 2979.36 x 2128.14 um
   * - utilization
     - 60.0%

Coordinates below are from the core's lower left corner.

The keep-out is a 250 um square for the chip's process monitor and fuse bank.
Its centre lies one third of the core width in from the east edge
(x = 1986.2 um) at half height (y = 1064.1 um), so it spans x 1861.2 to
2111.2 um and y 939.1 to 1189.1 um. It holds no cells and no routing on
Metal1 to Metal5. The rows are cut at its edges, so no standard-cell row or
rail enters it. TopMetal1 supply straps cross it.

The bank columns stand on the north edge (banks 0 and 1) and the south edge
(banks 2 and 3), east of the lane region. Each column has three macros. The
state macro faces the middle band. The passed and discarded macros face each
other across a 60 um channel, which holds their capture registers,
and the discarded macro stands back to back with the state macro, 10 um apart.
On the north edge, from the edge inwards, the passed macro is placed R0, the
discarded macro MX and the state macro R0. The south columns are their mirror
image. A column is therefore 3 x 136.97 + 60 + 10 = 480.91 um high, and the
middle band between the north and south columns is 1166.32 um high
(y 480.91 to 1647.23 um).

The two columns of each edge take 2 x 702.83 = 1405.66 um of the 1593.32 um
east of the lane region, which leaves 187.66 um for three gaps. No macro
carries vertical routing, because Metal1 to Metal4 are blocked over it and
Metal5 runs east to west. The signals between each bank's channel and its
compute stage in the middle band (read and write data of two macros,
addresses and enables, about 170 per bank) therefore run north to south in
the gaps on either side of the column, on Metal2 and Metal4 at a 0.48 um
pitch.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Content
   * - lanes
     - x 0 to 1386.04, full height
     - one horizontal slice per lane, lane 0 at the south, in the order of the
       west pins, at most 65% density at placement
   * - sequence generator
     - north-west corner, macro at x 0 to 419.95
     - the 256x16 macro (R0, pins facing its logic) and its logic, with the
       sequence pins on the north edge east of the macro
   * - CSR
     - south-west corner
     - AXI4-Lite slave and register file, next to the south pins
   * - west gap
     - x 1386.04 to 1436.04
     - 208 vertical tracks for banks 0 and 2, and the clock pin
   * - bank 0 and bank 2 columns
     - x 1436.04 to 2138.87
     - three 256x32 macros each
   * - middle gap
     - x 2138.87 to 2218.87
     - 332 vertical tracks shared by all four banks
   * - bank 1 and bank 3 columns
     - x 2218.87 to 2921.70
     - three 256x32 macros each
   * - east gap
     - x 2921.70 to 2979.36
     - 240 vertical tracks for banks 1 and 3
   * - middle band
     - x 1386.04 to 2979.36, y 480.91 to 1647.23, less the keep-out
     - the crossbar at its west end, each bank's compute stage under its state
       macro, the sweeps, the return network
   * - verdict
     - east of the keep-out (x 2111.2 to 2979.36), between the compute stages
       of banks 1 and 3
     - reorder buffers and output registers, next to the verdict pins in the
       middle of the east edge

The middle gap carries about 170 signals of the two banks on each edge. At
57 um (236 tracks) it was the most congested place of the first global route,
so it is 80 um wide. It ends in the middle band just below and above the
keep-out, so its routes turn east or west there. After placement the lane
region is at 53.2% density and the bank region at 52.1%, and the cells take
61.8% of the core less the keep-out.

The clock pin is on the south edge in the west gap (x = 1411.0 um). The
register tree is built from it with at most 8 loads on each buffer, and the
clock gates (the CSR gate among them) are branches of it. The clock pins of
the 13 SRAMs are taken off that tree and hang on a branch of their own from
the clock pin, and buffers at the register tree's root hold the registers
back until the macros lead them by about 1 ns at the slow corner.

Macros are placed R0 or MX only, so their Metal4 supply pins stay upright and
the Metal5 straps cross them.

Power grid
----------

The grid has these layers:

* Metal1 rails (0.44 um) along every row.
* Metal5 horizontal straps, 1.6 um wide, a VDD and VSS pair every 75.6 um
  (20 rows).
* A Metal5 grid over each SRAM of 2 um straps, a VDD and VSS pair every 15 um,
  joined to the macro's Metal4 supply pins. At that pitch, in either
  orientation, three VDD straps cross the short VDD pins next to the signal
  edge and at least five cross the VDDARRAY pins.
* TopMetal1 vertical straps, 4 um wide, a VDD and VSS pair every 60 um. These
  are the block's supply pins.

Stacked vias join the Metal1 rails and the Metal5 straps to every TopMetal1
strap that crosses them. The chip feeds the TopMetal1 straps from its
TopMetal2 straps, a VDD and VSS pair every 100 um, which gives each net one
feed in every 60 x 100 um tile (1,088 VDD and 1,050 VSS feeds). The IR-drop analysis
is fed at those crossings.

The 12 SRAMs draw about 110 mW at full load, with each macro read and written
once per cycle at 156.25 MHz (26.0 pJ per read and 33.4 pJ per write from the
typical-corner Liberty, ``A_CLK`` and ``B_CLK`` internal power). The logic is
estimated at about as much again, so the grid is designed for 0.3 W, or
250 mA per rail at 1.2 V. These power figures rest on the typical SRAM model
and are estimates. At that current a feed carries about 0.3 mA on average,
and the drop along a TopMetal1 strap between two feeds over a bank column at
full load is below 0.1 mV (0.021 ohm per square). The vias and the Metal5
runs to the macro pins dominate, and the estimate for the whole grid stays at
a few mV, against the limit of 2% of the supply on each rail (24 mV at 1.2 V,
21.6 mV at 1.08 V). The sign-off run measures the drop from the workload run's
activity.

Budgets
-------

The SRAM read is budgeted at the slow corner, from ``A_CLK`` to a capture flop
(``sg13g2_sdfrbpq_1``, setup 0.34 ns at sharp slews), with the access delay
derated by 5%.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - At 6.4
     - At 6.154
   * - period less 0.19 uncertainty
     - 6.210
     - 5.964
   * - capture setup
     - 0.34
     - 0.34
   * - access 5.25 to 5.43, derated
     - 5.51 to 5.70
     - 5.51 to 5.70
   * - margin without a tap
     - 0.17 to 0.36
     - -0.08 to 0.11
   * - margin with the 1 ns tap, less 5% of it
     - 1.12 to 1.31
     - 0.87 to 1.06

The recovery loop runs from the result register through the bypass select and
``frer_recover`` back to the result register, within one cycle.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - At 6.4
     - At 6.154
   * - period less 0.19 uncertainty and 0.34 setup
     - 5.870
     - 5.624
   * - the same without the 5% derate
     - 5.590
     - 5.356
   * - clock-to-output of ``sg13g2_sdfrbpq_1`` (0.17 ns clock slew, 23 fF)
     - 0.47
     - 0.47
   * - left for the select mux and recovery logic, slow corner
     - 5.12
     - 4.89

Both the result register and its delayed copies sit on one clock branch next
to the compute stage, so clock skew within the loop is left out.

The throughput need comes from minimum frames on every port. A 64-byte frame
with 20 bytes of preamble and gap takes 672 bit times, so a GbE port carries
1.488 M frames per second and a 10GbE port 14.88 M. Twenty GbE and four 10GbE
ports give 89.3 M descriptors per second, which is 0.571 per cycle at
156.25 MHz and 0.549 at 162.5 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derived figure
   * - period
     - 6.4 ns, 6.154 ns after the ECO
     - logic depth planned for 6.154 ns
   * - uncertainty
     - setup 0.19 ns, hold 0.05 ns
     - every mode
   * - derate
     - 5% early and late
     - cells, nets and macros
   * - SRAM read to capture
     - setup met at 6.154 ns
     - about 0.9 ns with the tap, about zero without
   * - recovery loop
     - one cycle
     - about 4.9 ns of logic at 6.154 ns
   * - verdict latency
     - 9 cycles without contention
     - 7 cycles
   * - throughput
     - 0.571 descriptors per cycle needed
     - 4 per cycle on bank-balanced traffic, 3,960 per 1000 cycles held in
       the workload run
   * - IR drop
     - 2% per rail
     - a few mV estimated
   * - ECO
     - 3% of instances in total
     - counted against the routed base database's instances, fill left out
       on both sides (``make eco-count``)
   * - cell count, area and ``LANES``
     - 95,000 instances planned
     - set from the first synthesis
