Integration notes
=================

The FRER unit is delivered as one hardened block, ``frer``, that sits between
the port parsers on its west side and the queue manager on its east side. It
runs on the chip's core clock, takes its CSR clock from that clock inside the
block, and has one VDD and one VSS net. These notes give what the chip must
provide at the block's boundary. The ports themselves are specified in the
chapter "FRER unit interface", and the floorplan and budgets behind the
figures below in the chapter "Design specification".

Clocks and the CSR phase
------------------------

``clk`` is the only clock input. The AXI4-Lite master is clocked by the chip's
CSR clock, which the chip's CSR clock divider makes from the same ``clk`` at
half its rate. The block gates its own ``csr_clk`` from ``clk`` and must know
which ``clk`` edges are the master's. The divider therefore drives
``csr_phase`` high in the ``clk`` cycle that ends on a rising edge of the
chip's CSR clock, and low in the other cycle. The block passes exactly those
edges to ``csr_clk``, so its CSR edges are the master's edges, and every AXI
transfer is timed as a synchronous path between the master and the block.

``csr_phase`` must come from a register on ``clk`` in the divider, and it must
toggle as the interface chapter, section "Clocks", requires. The block
registers it and enables its clock gate with the inverse of the registered
value, so a ``csr_phase`` that stops low lets every ``clk`` edge through to
``csr_clk``, and one that stops high lets none through. Neither is timed. The
chip must therefore start the divider before it releases ``csr_rst_n``, and
must not stop the divider until ``csr_rst_n`` has been low for its minimum
length (4 ``csr_clk`` cycles). The core domain does not depend on
``csr_phase``.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the CSR domain. Both are
active low and asynchronous at the pins, and the block synchronizes them to
its own clocks. Each reset must be held for its minimum length, given in the
interface chapter, section "Resets". The length counts cycles in which ``clk``
runs and ``csr_phase`` toggles, so at power-up both must be running before the
count starts.

The two resets are independent. They can be asserted together or alone, and
released in either order. A reset of one domain alone has the effects that the
interface chapter gives, and the other domain keeps running. After ``rst_n`` is
released the block initializes its stream state, during which descriptors are
accepted and their frames pass (interface chapter, section "Initialization").
The queue manager must therefore not count on duplicate elimination until
``STATUS.INIT_DONE`` is set.

In scan test the tester holds ``test_mode`` and ``scan_en`` high and both
reset pins high. In operation ``test_mode`` and ``scan_en`` are tied low.

I/O timing
----------

Every signal port belongs to ``clk`` or to ``csr_clk``, and each interface has
a share of its clock's period outside the block. The chip's logic and wires
between its own register and the block's pin must fit in that share, at the
slow corner with the chip's own uncertainty and derate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Share outside
     - A stepping (ns)
     - B stepping (ns)
   * - descriptor, in and out
     - ``clk``
     - 40.625%
     - 2.600
     - 2.500
   * - verdict, out
     - ``clk``
     - 50.375%
     - 3.224
     - 3.100
   * - sequence, in and out
     - ``clk``
     - 40.625%
     - 2.600
     - 2.500
   * - ``tick`` and ``csr_phase``, in
     - ``clk``
     - 40.625%
     - 2.600
     - 2.500
   * - AXI4-Lite and ``irq``, in and out
     - ``csr_clk``
     - 50.375%
     - 6.448
     - 6.200
   * - scan, in and out (``shift``)
     - ``clk`` at 25 MHz
     - 25%
     - 10.0
     - 10.0

The budgets count from the mean arrival of the clock at the block's registers,
not from its ``clk`` pin. The chip's clock tree is therefore balanced against
the block's insertion delay, and the Liberty views are written with that
delay in their arcs. The minimum delay outside is 0 on every port, so the
block meets hold on its inputs with no delay outside. The block was timed with every input driven by an
``sg13g2_buf_4`` and every output loaded with 20 fF. A weaker driver or a
larger load must be timed against the block's Liberty views.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - west
     - descriptors (``desc_*``), grouped by lane, lane 0 at the south
   * - east
     - verdicts (``verd_*``), grouped by lane in the middle of the edge, lane 0
       at the south
   * - north
     - sequence interface (``seq_req_*``, ``seq_rsp_*``), east of the
       north-west corner
   * - south
     - AXI4-Lite (``s_axi_*``), ``irq``, ``tick``, ``csr_phase``, ``clk``,
       ``rst_n``, ``csr_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

West and east pins are on Metal3, and north and south pins on Metal2. Their
exact places are in the LEF view. The order of the west and east pins follows
the lanes, so lane ``i`` of the parsers should connect to lane ``i`` of the
block and to lane ``i`` of the queue manager to keep the chip's wires short.

Supply
------

The block's supply pins are its TopMetal1 straps, 4 um wide, with a VDD and
VSS pair every 60 um across the whole core. The chip feeds them from its
TopMetal2 grid, with a VDD and VSS pair every 100 um across the block and
TopVia2 arrays at every crossing of a TopMetal2 strap with a TopMetal1 strap
of the same net. The block's IR-drop analysis is fed at those crossings, so a
sparser TopMetal2 grid over the block must be analysed again.

The block's static IR drop is at most 2% of the supply on each rail, measured
from the crossings down to the cells and macros. That 2% is the block's share
of the chip's budget, and the block uses far less of it (the sign-off figures
are in the README). The drop in the chip's own grid, from the supply pads to
the crossings, adds to it and needs its own share.

Antennas and fill
-----------------

Every net of the block meets the kit's antenna rules in the GDS: the router's
check and sign-off's antenna check find nothing, and the kit's antenna deck,
made stricter so that a diode counts only on the layers that already join it
to the gate (``make antenna-strict``), finds no gate over the ratio. The
SRAMs' input gates are counted through their GDS. The chip's own nets that
end on the block's pins are the chip's to check, with the block's GDS in
place.

From release 1.2 the block is delivered with its own metal fill, in the
design's top cell of its GDS, on Metal1 to Metal5, TopMetal1 and TopMetal2,
in the kit's filler datatype (22): 30 cells named ``frer_fill_LAYER_WxH``
(sizes in nm), placed as about 670,000 instances and arrays. Releases 1.0 to
1.1 had none. The fill keeps the kit's filler rules (1 to 5 um wide on
Metal1 to Metal5, 5 to 10 um on TopMetal1 and TopMetal2, 0.42 and 3 um from
other filler and from the layer's metal) and brings the block within the
kit's density rules by itself (``runs/fill.rst``, section "The block's own
metal fill"; sign-off's drc with the density rules reads the filled GDS):

.. list-table::
   :header-rows: 1

   * - Layer
     - Block's own metal
     - Block's fill
     - Total over the die
     - Worst 800 um window
   * - Metal1
     - 29.44%
     - 16.47%
     - 45.91%
     - 41.58%
   * - Metal2
     - 15.12%
     - 21.59%
     - 36.72%
     - 28.51%
   * - Metal3
     - 20.59%
     - 16.39%
     - 36.99%
     - 27.72%
   * - Metal4
     - 17.34%
     - 23.94%
     - 41.28%
     - 29.85%
   * - Metal5
     - 16.71%
     - 31.53%
     - 48.24%
     - 33.31%
   * - TopMetal1
     - 13.13%
     - 36.69%
     - 49.82%
     - 49.29%
   * - TopMetal2
     - 0.00%
     - 34.11%
     - 34.11%
     - 33.68%

What the chip keeps over the block:

* The no-fill marker. The kit's no-fill layers (datatype 23) cover the
  block's outline on every layer that it fills, less the keep-out on Metal1
  to Metal5. The kit's fill script leaves those areas alone, so the chip's
  run of it over the whole die adds nothing over the block. A chip fill
  that does not read those layers must be kept off the block's outline by
  other means.
* The keep-out. The block draws neither wiring nor fill there on Metal1 to
  Metal5, and the marker leaves it open, so the chip's fill and the cells
  that the chip places there (process monitor, fuse bank) make its density.
  The block's 800 um windows that hold the keep-out meet the 25% window
  minimum on Metal2 to Metal5 even with the keep-out left empty (27.72% to
  33.31%), and the die's global densities above count it empty.
* The edge. The fill stays 1 um inside the block's outline; the chip's
  shapes next to the block keep the filler rules' 0.42 um (Metal1 to
  Metal5) and 3 um (TopMetal1, TopMetal2) from it.
* TopMetal2, the chip's routing layer. The block has no wiring of its own
  there. Its TopMetal2 fill leaves channels along the chip's supply straps
  that the block's IR-drop analysis assumes (a VDD and VSS pair every 100 um
  at 25 and 75 um from the block's bottom edge, for straps up to 10 um wide
  with 3 um on either side). Where the chip routes other TopMetal2 wires
  over the block, it may delete the block's TopMetal2 fill instances
  (``frer_fill_TopMetal2_*``) under and beside them, 3 um from its wires, and
  must then keep TopMetal2 within 25 to 70% over the block and in every 800
  um window, with its own fill where needed. Nothing on Metal1 to TopMetal1
  may be taken out.

The fill's capacitance is in neither the block's timing views nor its
sign-off: the extraction that both use leaves out fill that the database
holds. Each stepping is therefore also timed with its own fill drawn as
grounded metal, which adds more to a wire's capacitance than the floating
fill (``make fill-timing-check``), and its timing was closed with that fill
counted (``runs/fill.rst``):

.. list-table::
   :header-rows: 1

   * - Stepping
     - Setup slack at slow, no fill / own fill
     - Hold slack at fast, no fill / own fill
     - Rise of every wire's capacitance beyond the fill at which setup
       slack at slow reaches zero
   * - A, 6.4 ns
     - +0.127 / +0.052 ns
     - +0.127 / +0.122 ns
     - +1.97%
   * - B, 6.154 ns
     - +0.086 / +0.050 ns
     - +0.127 / +0.122 ns
     - +2.43%

The fill raises the block's wire capacitance by 11.74% at the slow corner,
clock nets included (up to 34% on a leaf of the register tree). Hold was
measured with the fill, not argued: it loses 0.005 ns on both steppings.
The views' timing (Liberty and SPEF) is that of the layout without fill, as
sign-off's is; the figures above say what the fill costs.

Keep-out
--------

A 250 um square inside the block is left free for the chip's process monitor
and fuse bank. Its centre lies one third of the core width in from the east
edge of the core, at half its height. The block places no cells there and
routes nothing on Metal1 to Metal5. Only the block's TopMetal1 supply straps
cross it, at the places the LEF view shows, so the cells that the chip places
there may use Metal1 to Metal5 and must stay clear of those straps on
TopMetal1. The block's LEF view leaves the keep-out open on Metal1 to Metal5
for that reason.

Views and steppings
-------------------

The chip receives two steppings of the block.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Clock
     - Database
     - Views
   * - A
     - 156.25 MHz (6.4 ns, CSR 12.8 ns)
     - the signed-off base, ``build/frer/final``
     - ``build/frer/views``
   * - B
     - 162.5 MHz (6.154 ns, CSR 12.308 ns)
     - the base after the timing ECO, ``build/frer/eco/round3``
     - ``build/frer/views_eco``

From release 1.0.1 on, the B stepping is the second ECO round, which repairs
setup with a margin for the chip's metal fill; release 1.0 handed over the
first round. Release 1.1 rebuilds the base from RTL with more clock gates for
power (pins, timing budgets and behaviour unchanged) and makes the B stepping
again by two ECO rounds on it, which together change 96 of the base's
144,967 instances. Release 1.2 keeps release 1.1's base, delivers both
steppings with their own metal fill, and adds a third ECO round that closes
the B stepping's setup with that fill counted (112 instances changed in all).
The GDS of each stepping is its folder's ``fill/frer.gds``, which the views'
``frer.gds`` copies. The figures of this chapter are those of release 1.2's
layouts, except where a section names another release.

The ECO only resizes, buffers and moves cells, on at most 3% of the
instances. The RTL, floorplan, pins, macros, power grid and clock tree are the
same in both, and so are the LEF views of the two folders. Every other view
belongs to one stepping, and the SDC of each is written at its own clock. The
clocks, the ``csr_phase`` contract, the resets, the pins, the supply feed, the
antenna and fill state and the keep-out above hold for both steppings, and the
port budgets are the shares in the table of section "I/O timing", in ns for
each stepping.

``make views`` writes the views of both databases. Each Liberty and SPEF pair
is written in a session that has only its own corner loaded. The Liberty views
are written from the ``func`` constraints without their driving cells, so that
the chip's own drivers are timed against them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``frer.gds``
     - the full layout with the SRAM macros merged in
   * - LEF
     - ``frer.lef``
     - outline, pins, obstructions and the keep-out opening on Metal1 to Metal5
   * - Liberty
     - ``frer_slow_1p08V_125C.lib``, ``frer_typ_1p20V_25C.lib``,
       ``frer_fast_1p32V_m40C.lib``
     - timing views at the slow, typical and fast corners, in ``func``
   * - netlist
     - ``frer.v``
     - the final gate-level Verilog, scan chains, fill and SRAM macros included
   * - SPEF
     - ``frer_slow_1p08V_125C.spef``, ``frer_typ_1p20V_25C.spef``,
       ``frer_fast_1p32V_m40C.spef``
     - parasitics extracted from the routed wires with the kit's rules and the
       LEF's via resistances, with the wire capacitance at 112% at the slow
       corner and 88% at the fast one, as sign-off times them
   * - SDC
     - ``frer_func.sdc``, ``frer_shift.sdc``
     - the block's constraints in ``func`` and ``shift`` at the stepping's
       clock, written out after they were read on the final layout, with the
       port delays referred to a register's clock pin near the mean clock
       arrival

The ECO is proved equivalent to the base and signed off, so the B stepping's
netlist has the function and the scan chains of the A stepping.
