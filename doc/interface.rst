FRER unit interface
===================

The FRER unit takes one 32-bit descriptor per tagged frame on each of its
lanes and returns, on the same lane and in the same order, a verdict that
passes or discards the frame. A stream is identified by a 10-bit handle. The
unit keeps vector recovery state for 1024 streams in four banks, numbers the
frames of 256 originated streams, and is managed over AXI4-Lite.

``LANES`` is the number of lanes, a parameter of ``frer`` (15). Lane ``i``
uses slice ``i`` of every per-lane vector. All timing below is in cycles of
``clk`` unless ``csr_clk`` is named. A transfer takes place in a cycle in which
valid and ready are both high at the rising edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 156.25 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``csr_rst_n``
     - 1
     - in
     - async
     - CSR domain reset, active low
   * - ``csr_phase``
     - 1
     - in
     - ``clk``
     - high in the ``clk`` cycle that ends on a rising edge of the chip's CSR clock
   * - ``desc_valid``
     - LANES
     - in
     - ``clk``
     - descriptor valid, per lane
   * - ``desc_ready``
     - LANES
     - out
     - ``clk``
     - lane can accept a descriptor
   * - ``desc_data``
     - 32 LANES
     - in
     - ``clk``
     - descriptor, 32 bits per lane
   * - ``verd_valid``
     - LANES
     - out
     - ``clk``
     - verdict valid, per lane, no backpressure
   * - ``verd_discard``
     - LANES
     - out
     - ``clk``
     - 1 to discard the frame
   * - ``verd_reason``
     - 3 LANES
     - out
     - ``clk``
     - reason code
   * - ``verd_port``
     - 5 LANES
     - out
     - ``clk``
     - ingress port of the descriptor, unchanged
   * - ``verd_tag``
     - LANES
     - out
     - ``clk``
     - tag type bit of the descriptor, unchanged
   * - ``seq_req_valid``
     - 1
     - in
     - ``clk``
     - sequence number request
   * - ``seq_req_ready``
     - 1
     - out
     - ``clk``
     - request can be accepted
   * - ``seq_req_stream``
     - 8
     - in
     - ``clk``
     - originated stream
   * - ``seq_rsp_valid``
     - 1
     - out
     - ``clk``
     - response valid, no backpressure
   * - ``seq_rsp_stream``
     - 8
     - out
     - ``clk``
     - stream of the response
   * - ``seq_rsp_number``
     - 16
     - out
     - ``clk``
     - sequence number for the frame
   * - ``tick``
     - 1
     - in
     - ``clk``
     - timer tick, one cycle high per tick
   * - ``s_axi_*``
     - see below
     -
     - ``csr_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - ``irq``
     - 1
     - out
     - ``csr_clk``
     - interrupt, level, active high
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan test
   * - ``scan_en``
     - 1
     - in
     - static in ``func``
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - scan chain outputs

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. ``AxPROT`` is not used. In
``func``, ``test_mode`` and ``scan_en`` are held low, and ``scan_out`` is 0,
because each chain leaves through a gate with ``scan_en``.

Clocks
------

``csr_clk`` is ``clk`` gated inside the unit. It has twice the period of
``clk`` and its rising edges coincide with the rising edges of the chip's CSR
clock, which clocks the AXI4-Lite master. The chip's CSR clock divider drives
``csr_phase`` high in every ``clk`` cycle that ends on a rising edge of its CSR
clock and low in every other cycle, so ``csr_phase`` toggles every cycle. The
unit registers ``csr_phase`` and opens the gate in the cycle after the one in
which the registered phase was high, which is the cycle in which ``csr_phase``
itself is high again. The gate passes the ``clk`` edge at the end of every cycle
that follows a cycle in which ``csr_phase`` was low, so a ``csr_phase`` held low
would let every edge through. The AXI inputs are sampled, and the AXI outputs and ``irq``
change, only on rising edges of ``csr_clk``.

``csr_phase`` must toggle whenever ``csr_rst_n`` is high, and for the minimum
length of ``csr_rst_n`` (section "Resets") after it falls. It must not stop
while an AXI access is outstanding.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:22
     - stream handle
   * - 21:6
     - sequence number
   * - 5:1
     - ingress port
   * - 0
     - tag type

Handle bits [1:0] select the bank and bits [9:2] the row within it. The port
and tag type fields are returned unchanged with the verdict and have no other
effect.

Lanes and ordering
------------------

Each lane accepts one descriptor per cycle while ``desc_ready`` is high.
``desc_ready`` is high while the lane holds fewer than 32 descriptors whose
verdicts have not yet left on ``verd_valid``, and the core domain is out of
reset. A verdict counts until the rising edge that ends its cycle on
``verd_valid``. A lane never accepts a 33rd outstanding descriptor.

Every accepted descriptor gets exactly one verdict, on its own lane, and the
verdicts of a lane leave in the order in which its descriptors were accepted.
A lane gives at most one verdict per cycle. There is no backpressure on
verdicts.

Without contention, the verdict of a descriptor accepted in cycle ``t`` is
valid in cycle ``t + 7``. Contention can delay it: a descriptor waits in its
lane while its bank grants other requests, and a verdict waits in the reorder
buffer while an older verdict of the same lane is outstanding. A lane with no
other outstanding descriptor, whose bank is idle, is uncontended. The verdict
of every uncontended descriptor is valid within 9 cycles of its acceptance.

With every lane backlogged and bank-balanced traffic (each lane addresses the
four banks in one fixed order that repeats every four descriptors), the unit
retires four descriptors per cycle, less the slots taken by sweeps and CSR
accesses.

Verdicts and reason codes
-------------------------

``verd_discard`` is 1 exactly for reason codes 6 and 7.

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Verdict
   * - 0
     - in order
     - pass
   * - 1
     - ahead
     - pass
   * - 2
     - late
     - pass
   * - 3
     - out of window
     - pass
   * - 4
     - take-any
     - pass
   * - 5
     - not initialized
     - pass
   * - 6
     - duplicate of newest
     - discard
   * - 7
     - duplicate in history
     - discard

Stream state
------------

Each stream has:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset by initialization
   * - expected sequence number ``E``
     - 16
     - 0
   * - take-any ``A``
     - 1
     - 1
   * - history ``H[1..15]``
     - 15
     - 0
   * - timeout age
     - 4
     - 0
   * - passed count
     - 28
     - 0
   * - discarded count
     - 28
     - 0
   * - latent error flag
     - 1
     - 0

The newest passed sequence number is ``E - 1`` (position 0 of the history),
and ``H[i]`` is 1 when sequence number ``E - 1 - i`` has passed since the
window last restarted. All sequence arithmetic is modulo 2^16.

Recovery rules
--------------

For a descriptor with sequence number ``S`` on an initialized row, let
``D = (S - (E - 1)) mod 2^16``, read as a signed number in -32768 to 32767.
The first row of the table that applies gives the verdict.

.. list-table::
   :header-rows: 1

   * - Case
     - Reason
     - State change
   * - ``A`` is 1
     - take-any
     - ``E = S + 1``, ``H = 0``, ``A = 0``
   * - ``D = 1``
     - in order
     - ``E = S + 1``, history shifts by one, ``H[1] = 1``
   * - ``2 <= D <= 15``
     - ahead
     - ``E = S + 1``, history shifts by ``D``, ``H[D] = 1``, ``H[1..D-1] = 0``
   * - ``D = 0``
     - duplicate of newest
     - none
   * - ``-15 <= D <= -1`` and ``H[-D] = 1``
     - duplicate in history
     - none
   * - ``-15 <= D <= -1`` and ``H[-D] = 0``
     - late
     - ``H[-D] = 1``
   * - ``|D| >= 16``
     - out of window
     - ``E = S + 1``, ``H = 0``

A history shift by ``n`` moves ``H[i]`` to ``H[i + n]`` and drops positions
beyond 15. Every pass on an initialized row adds one to the passed count and
sets the age to the configured timeout (``CONFIG.TIMEOUT``). Every discard adds
one to the discarded count. Both counts wrap at 2^28. A descriptor on a row
that has not been initialized since the last core reset passes with reason
"not initialized" and changes no state.

A frame is therefore discarded only when its sequence number has passed since
the window last restarted, so a first copy is never discarded. A stale
duplicate that arrives after a restart can pass.

The unit cannot tell a talker that restarts its numbering close below its last
number from late copies. A restart is therefore safe only when the talker's
new numbers stay out of the window of numbers that passed before it: the
restart lands 16 or more below the newest passed number (counting the frames
lost in a row and the reordering of the paths on top), or the talker waits
for the stream's timeout, with no frame in flight, before it restarts. A
restart from 3 to 0 without a timeout discards the new frames 0 to 3.

Every verdict increments the per-reason counter of its reason. A verdict is
counted by the edge that ends its cycle on ``verd_valid``, and earlier while
it waits in the reorder buffer.

Updates of one stream take effect in the order in which the bank grants them.
Two copies of one stream that are offered on two lanes in the same cycle are
granted one after the other, and which goes first is free. Exactly one of them
passes when the stream is in order.

Timeout and latent-error sweep
------------------------------

On a rising ``tick`` each bank starts a sweep of its 256 rows, unless it is
still sweeping or initializing. A tick that some bank ignores for that reason
is a tick overrun: it increments ``TICK_OVERRUNS`` once and sets
``IRQ_STATUS.OVERRUN``. The rows of a bank are visited in order, one per
visit. A visit does the following, in this order:

1. When the age is not 0, it is decremented, and when it reaches 0, ``A`` is
   set to 1 and the history is cleared.
2. When the latent error flag is 0 and the passed and discarded counts differ
   by more than ``LATENT_THRESHOLD`` (as unsigned 28-bit numbers, larger minus
   smaller), the flag is set, ``LATENT_EVENTS`` is incremented and
   ``IRQ_STATUS.LATENT`` is set.

A visit uses a bank slot that no lane asks for, and takes a slot ahead of the
lanes when its visit has waited 256 cycles, so a sweep ends within 65,536 +
300 cycles whatever the load. The shortest supported tick interval is
therefore 66,000 cycles. A sweep visit and a descriptor update of one row are
ordered by their grant, and each sees the effect of the other.

Initialization
--------------

After the core reset is released, each bank writes the initial state to all
of its 256 rows, one row per cycle, and the sequence generator writes 0 to
all of its 256 rows. ``STATUS.INIT_DONE`` is 1 once both are done, at most
300 cycles after the release. Descriptors are accepted during initialization.
A descriptor granted before its bank has finished passes with reason "not
initialized" and changes no state. Every descriptor accepted 300 cycles or more
after the release is processed on an initialized row. ``seq_req_ready`` stays low until the sequence generator is
initialized. Stream and sequence CSR commands wait until initialization has
ended. A tick at the first two rising edges after ``rst_n`` rises is ignored,
and a later one before initialization has ended is an overrun.

Sequence generator
------------------

A request for stream ``s`` accepted in cycle ``t`` gives a response in cycle
``t + 4`` with ``seq_rsp_stream = s`` and the stream's current number, and the
stream's number is then incremented modulo 2^16. Responses come in request
order, one per accepted request, with no backpressure. Back-to-back requests
for one stream get consecutive numbers. The first number of every stream
after a core reset is 0.

A CSR sequence command (``SEQ_CMD``) takes one cycle of the generator, and
``seq_req_ready`` is low in that cycle. A request accepted before that cycle
sees the stream's number from before a write. Every later request counts from
the written value. A ``SEQ_CMD`` read returns the number that follows every
request accepted before its cycle.

Register map
------------

All registers are 32 bits wide and lie in the core domain. Address bits
[1:0] are ignored. An access to an address that is not listed completes with
SLVERR, reads return 0, and nothing changes. Writes to read-only registers
are ignored and complete with OKAY. Read-write registers honour ``WSTRB``,
and so does the clearing of ``IRQ_STATUS``. Bits that no field names read 0,
and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x46524552
     - constant
   * - 0x0004
     - ``CONFIG``
     - RW
     - 0x0000000F
     - [3:0] ``TIMEOUT``, the age that a pass loads
   * - 0x0008
     - ``LATENT_THRESHOLD``
     - RW
     - 0x00000010
     - [27:0] threshold of the latent-error test
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``LATENT``, [1] ``OVERRUN``
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``LATENT``, [1] ``OVERRUN``
   * - 0x0014
     - ``STATUS``
     - RO
     - 0
     - [0] ``INIT_DONE``, [1] ``SWEEP_BUSY``
   * - 0x0018
     - ``LATENT_EVENTS``
     - RO
     - 0
     - latent-error events, wraps at 2^32
   * - 0x001C
     - ``TICK_OVERRUNS``
     - RO
     - 0
     - tick overruns, wraps at 2^32
   * - 0x0020 + 4 r
     - ``REASON_COUNT[r]``
     - RO
     - 0
     - verdicts with reason ``r`` (0 to 7), wraps at 2^32
   * - 0x0040
     - ``STREAM_CMD``
     - WO
     -
     - [9:0] handle, [13:12] command: 0 read, 1 clearing read, 2 stream reset
   * - 0x0044
     - ``STREAM_WORD0``
     - RO
     - 0
     - [31:16] ``E``, [15] ``A``, [14:0] ``H[15..1]`` (bit ``i-1`` is ``H[i]``)
   * - 0x0048
     - ``STREAM_WORD1``
     - RO
     - 0
     - [31:28] age, [27:0] passed count
   * - 0x004C
     - ``STREAM_WORD2``
     - RO
     - 0
     - [28] latent error flag, [27:0] discarded count
   * - 0x0050
     - ``SEQ_CMD``
     - WO
     -
     - [7:0] stream, [16] 1 to write ``SEQ_DATA`` as the next number, 0 to read
   * - 0x0054
     - ``SEQ_DATA``
     - RW
     - 0
     - [15:0] number to write, or the number read

``IRQ_STATUS`` bits are set by their events and cleared by writing 1. An
event in the cycle in which a write clears its bit leaves the bit set.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, and follows a
change within two ``csr_clk`` cycles. After a CSR reset, ``irq`` follows
``IRQ_STATUS & IRQ_ENABLE`` again from the third ``csr_clk`` edge after
``csr_rst_n`` rises. ``STATUS.SWEEP_BUSY`` is 1 while any bank is sweeping.
Reading ``STREAM_CMD`` or ``SEQ_CMD`` returns 0.

Commands
~~~~~~~~

A write to ``STREAM_CMD`` or ``SEQ_CMD`` with all four strobes runs the
command, and its write response is given only once the command has finished,
so a read that follows the response sees the result. A command write with any
strobe low completes with SLVERR and runs nothing. Command 3 of
``STREAM_CMD`` completes with SLVERR and runs nothing.

* Read (0) copies the three words of the stream into ``STREAM_WORD0`` to
  ``STREAM_WORD2``.
* Clearing read (1) copies the three words and, in the same bank slot, sets
  both counts and the latent error flag to 0. Every count increment of the
  stream is therefore either in the returned words or in the stream's state
  afterwards, never in both and never lost.
* Stream reset (2) sets ``A`` to 1 and clears the history. Counts, age and
  flag are unchanged, and the words are not copied.
* ``SEQ_CMD`` read copies the stream's next number into ``SEQ_DATA[15:0]``.
  ``SEQ_CMD`` write makes ``SEQ_DATA[15:0]`` the stream's next number.

A command on a stream is ordered against descriptor updates of that stream by
its bank grant. The updates granted before it are in the words that it
returns, and those granted after it see its effect.

AXI4-Lite behaviour
-------------------

The slave handles one access at a time. A write starts when both its address
and its data have been taken. ``AWREADY`` and ``WREADY`` take the address and
the data independently, in the same cycle or in any order. When the slave
holds a read address and the address and data of a write, and has performed
neither, it performs the write first, so a read returns the value of every
write whose address and data were taken no later than its address. A write
that waits for the response of the previous write can be performed after a
read presented later. Responses use OKAY (0) and SLVERR (2). The slave holds
``BVALID`` and ``RVALID`` until ``BREADY`` and ``RREADY``, and takes no new
access of that kind before the response has been taken.

Every access reaches the core domain and is answered within 300 ``csr_clk``
cycles, a stream or sequence command included. An access that needs the core
domain while the core domain is in reset, or that is under way when a core
reset arrives, completes with SLVERR, changes nothing after the reset, and for
a read returns 0.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the CSR domain. Both are
asserted asynchronously and released through two-stage synchronizers on their
own clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - lanes, crossbar, banks' pipelines, verdicts, sequence generator, all
       registers of the map
   * - ``csr_rst_n``
     - 4 ``csr_clk`` cycles (8 ``clk`` cycles)
     - the AXI4-Lite slave and ``irq`` register

The lengths count cycles in which ``clk`` runs and ``csr_phase`` toggles. They
cover the two-stage synchronizer of each domain and the two-stage synchronous
reset that clears the registers that launch into the other domain.

While a domain is in reset, and at the first three rising edges of its clock
after the reset pin rises, its ports accept nothing: ``desc_ready`` and
``seq_req_ready`` are low for the core domain, and ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` for the CSR domain. Outputs of a
domain in reset are low (``verd_valid``, ``seq_rsp_valid``, ``s_axi_bvalid``,
``s_axi_rvalid``, ``irq``).

A core reset alone drops every descriptor, verdict and sequence request that
is in flight, clears every register of the map, and starts initialization
when it ends. The CSR domain keeps running. An access under way completes with
SLVERR. The CSR domain sees each edge of ``rst_n`` at the second rising
``clk`` edge after it, through the synchronous reset path. A response that
becomes valid at or before the second rising edge after ``rst_n`` falls can
therefore still be OKAY, for an access that was completed before the reset
took effect. An access of which any part is taken at or before the second
rising edge after ``rst_n`` rises completes with SLVERR.

A CSR reset alone leaves forwarding, the sequence generator and every register
of the map unchanged. An AXI access under way is abandoned without a response.
A command or write that the core domain had already taken completes in the
core domain exactly as written. One that it had not taken is dropped. Which of
the two happens depends on the cycle of the reset, and is free. The core
domain never performs an access partly, twice, or to another address.

Scan
----

In ``shift`` mode (``test_mode`` and ``scan_en`` high) every register shifts
on ``clk`` along one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, the
CSR clock gate and all clock gates are open, the reset synchronizers are
bypassed, and ``rst_n`` and ``csr_rst_n`` are held high.
