Microarchitecture
=================

This chapter fixes the units of ``frer``, the signals between them and the
cycle of every pipeline stage. Cycle ``t`` is the cycle in which a descriptor
is accepted, and "at the end of cycle c" means at the rising ``clk`` edge that
ends it. The reference timing is in the interface chapter.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``frer``
     - 1
     - ports, unit instances, reset synchronizers, tick fan-out
   * - ``frer_lane``
     - LANES
     - 32-entry queue, issue window of four, arrival tags, outstanding count
   * - ``frer_xbar``
     - 1
     - per-bank round-robin arbiter and per-bank operation register
   * - ``frer_bank``
     - 4
     - three macros, capture, bypass, recovery, result register
   * - ``frer_recover``
     - 4
     - combinational update of one row by one operation
   * - ``frer_sweep``
     - 4
     - tick register, sweep pointer, slot urgency, initialization writes
   * - ``frer_verdict``
     - 1
     - per-lane 32-slot reorder buffer and output registers
   * - ``frer_seqgen``
     - 1
     - sequence generator on one 256x16 macro
   * - ``frer_csr``
     - 1
     - AXI4-Lite slave (``csr_clk``), register file and counters (``clk``)
   * - ``frer_clkgen``
     - 1
     - ``csr_phase`` register and the CSR clock gate
   * - ``frer_sram_256x32``
     - 12
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A read, port B write
   * - ``frer_sram_256x16``
     - 1
     - wrapper of ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - ``frer_icg``
     - many
     - wrapper of ``sg13g2_slgcp_1``
   * - ``frer_rstsync``
     - 2
     - reset synchronizer of one domain

Operation word
--------------

Every bank slot carries one operation. Its fields are the same at the
crossbar's output and along the bank pipeline.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - the slot holds an operation
   * - ``kind``
     - 3
     - 0 descriptor, 1 sweep visit, 2 CSR read, 3 CSR clearing read, 4 CSR
       stream reset
   * - ``row``
     - 8
     - handle bits [9:2]
   * - ``seq``
     - 16
     - sequence number (descriptors)
   * - ``lane``
     - 4
     - lane of the descriptor
   * - ``tag``
     - 5
     - arrival tag of the descriptor in its lane
   * - ``port``
     - 5
     - ingress port, returned with the verdict
   * - ``ttype``
     - 1
     - tag type, returned with the verdict

Lane
----

The queue holds 32 descriptors in clock-gated registers, one clock gate per
entry, written at the entry that the arrival tag selects. The tag counts
accepted descriptors modulo 32. The outstanding count rises with each accepted
descriptor and falls with each ``slot_release`` from the verdict unit, and
``desc_ready`` is a register that is 1 while the count after this cycle is
below 32. The issue window holds the four oldest descriptors that have not
issued, each with its tag, and takes at most one descriptor from the queue per
cycle, in arrival order. When the queue is empty and the window has room, an
accepted descriptor goes straight into the window. Room means a slot that is
free at the start of the cycle, so a slot that a grant frees takes its next
descriptor one cycle later, and no grant reaches the window's load logic. For
each bank ``b`` the lane
offers the oldest window entry whose handle bits [1:0] equal ``b``
(``offer_valid[b]``, ``offer_data[37*b +: 37]`` = {tag, descriptor}). A grant
from the crossbar in the same cycle removes that entry at the end of the
cycle. Several entries can leave in one cycle.

Crossbar
--------

For each bank the crossbar chooses, in one cycle, one of:

1. the bank's own request when it is marked urgent,
2. otherwise the lane offers, round robin, starting after the lane granted
   last,
3. otherwise the bank's own request.

The grant goes back to the lane (``lane_grant``) or to the bank
(``bank_req_grant``) in the same cycle, and the chosen operation is loaded into
the bank's operation register at the end of the cycle (cycle ``t + 1``). A
bank's own requests (CSR commands always urgent, sweep visits urgent after 256
cycles of waiting; within the bank a CSR command goes ahead of a sweep visit, so a
stream of commands can delay the sweep) are therefore settled before any lane in the grant cycle,
and a granted operation never waits after its grant.

A descriptor operation takes kind 0, the row, sequence number, port and tag
type of its descriptor, and the lane and tag of its offer. A bank request takes
its own kind and row, and its other fields are 0. The path from the lanes'
window registers through the arbiter back into the window spans the width of
the lane region twice in one cycle, so the offers and the round-robin
precedence come straight from registers.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - ``t + 1``
     - grant
     - crossbar arbitration, operation register loaded at the end
   * - ``t + 2``
     - address
     - operation register drives ``A_ADDR`` of the three macros, read sampled at
       the end
   * - ``t + 3``
     - read
     - macro access
   * - ``t + 4``
     - capture
     - ``A_DOUT`` captured at the start of the cycle in registers behind
       the stage's clock gate,
       row compares against the four older operations, one-hot select
       registered at the end
   * - ``t + 5``
     - compute
     - bypass mux, ``frer_recover``, result register loaded at the end
   * - ``t + 6``
     - write and return
     - result register drives port B of the three macros; verdict to the
       verdict unit, which registers it at the end
   * - ``t + 7``
     - output
     - ``verd_*`` valid

Port B samples the write at the end of cycle ``t + 6``. A read sampled at the
end of cycle ``t + 2`` therefore misses the writes of the four operations
granted in the four cycles before it, and for the one granted four cycles
earlier the read and the write of the row fall on the same edge, where the
macro returns undefined data. The compute stage takes its input from the
newest of those four results whose row matches (the result register and three
delayed copies of it), else from the captured words. The one-hot select is
made a cycle ahead from rows alone, so the loop from the result register
through the mux and ``frer_recover`` back to the result register holds no
compare. Every operation on an initialized row writes its row back, changed or
not, so every such operation is a bypass source.

The sweep and CSR operations take the same stages. A CSR read or clearing read
returns the three words from before the operation, registered with the result.
A descriptor granted before the bank has finished initialization is marked
"not initialized" in the address stage, writes nothing, and is no bypass
source.

Initialization
--------------

After a core reset, ``frer_sweep`` writes the initial row to rows 0 to 255 on
port B, one per cycle. Port B is free for it because every descriptor of that
time writes nothing, and the bank requests no CSR or sweep slot before it has
finished. The bank's ``init_done`` register is set at the edge that samples
the last write, so every read that is sampled after that edge sees it.

Verdict unit
------------

Each bank's result register gives ``vd_valid``, ``vd_lane``, ``vd_tag``,
``vd_discard``, ``vd_reason``, ``vd_port`` and ``vd_ttype`` in cycle ``t + 6``.
For each lane the verdict unit keeps 32 slots and a head tag. In each cycle
the oldest verdict, either the head slot or an arriving verdict whose tag is
the head, is loaded into the lane's output registers, and the others go to
their slots. Up to four verdicts of one lane can arrive in one cycle, in four
different slots. Each verdict that leaves returns one credit to its lane
through a register (``slot_release``). Every slot has its own clock gate,
enabled only when a verdict is written to it, and ``scan_en`` opens the gates
as it does in the lanes.

Sequence generator
------------------

A request accepted in cycle ``t`` is registered at the end of ``t``, its stream
drives ``A_ADDR`` in ``t + 1``, the macro reads in ``t + 2``, the data is
captured at the start of ``t + 3``, and the number and its increment are
registered at the end of ``t + 3`` with bypass from the three newer results,
so the response is valid in ``t + 4`` and the write is sampled at the end of
``t + 4``. A CSR command takes the place of one request; ``seq_req_ready`` is
registered and falls in the cycle that the command takes. After a core reset
the generator writes 0 to its 256 rows on port B, one per cycle, and keeps
``seq_req_ready`` low and ``seq_init_done`` low until the last write is
sampled.

Clock gating
------------

Registers that hold their value in most cycles of the workload are clocked
through a clock gate (``frer_icg``, the kit's gate with a test enable), and
``scan_en`` opens every gate, so that every register shifts in ``shift``.
Release 1.0 gated the lanes' queue entries and window slots, the verdict
unit's slots and the banks' command read data. Release 1.1 adds the gates
below, because sign-off's power report of release 1.0 showed the banks' 3,524
free-running registers at 24.3 mW (6.9 uW each, against 0.73 uW for a gated
lane register), the CSR block's 724 at 4.2 mW and the sequence generator's
170 at 1.1 mW (``runs/power-1.0.1.rst``). In the workload each bank's
pipeline carries an operation in about two cycles of three, the sequence
generator carries none, and the CSR block's registers change on accesses and
events only.

* Bank pipeline, one gate per stage and bank: the read stage's fields load
  with ``op_valid``, the capture stage's with ``read_valid``, the compute
  stage's with ``capture_valid``, the result register's row and words with
  ``compute_valid``, the three delayed copies with ``result_write``,
  ``delay1_write`` and ``delay2_write``. No stage reads a field in a cycle
  without an operation or a write: the bypass compares the rows of writes
  only, the verdict fields are masked with the descriptor's valid, the
  recovery writes and raises latent events only for a valid operation, and
  port B writes the result words only with ``result_write``. The valids,
  write flags, the one-hot select and the verdict registers stay on the
  free clock.
* Sequence generator, the same for its address, read, compute, result and
  delayed stages, and the response fields, which load in a cycle with a
  response and in the one after it, when they return to zero.
* CSR block (``clk`` domain): the eight reason counters, each gated by a
  verdict of its reason; the latent-event and tick-overrun counters by an
  event; the configuration registers by a register write; the stream words
  by the end of a copying stream command; the command fields by a command;
  the sequence data register; and the read response. Each gate also opens in
  reset for the registers with a synchronous reset, and the registers keep
  their own load conditions, so that the gate only adds cycles in which they
  hold.

The gates change no value at any output: the locked testbench passes
unchanged, and sign-off's logic checks prove the new netlists against the
RTL.

Clocks and resets
-----------------

``frer_clkgen`` registers ``csr_phase`` on ``clk`` and enables the gate with the
inverse of the registered phase, so the gate passes the ``clk`` edge that
ends each cycle in which ``csr_phase`` is high. In ``test_mode`` the gate is
held open.

``frer_rstsync`` gives two resets per domain: ``rst_async_n``, asserted
asynchronously and released after two clock edges, for most registers; and
``rst_sync_n``, taken from the raw reset through two plain registers, which
is asserted and released on clock edges. Registers that launch into the other
domain, and the registers in their input logic, are reset synchronously by
``rst_sync_n`` and have no asynchronous reset, so a reset of their domain
changes them only at a clock edge. In ``test_mode`` both outputs follow the
reset pin.

Signals between units
---------------------

``frer_lane`` to ``frer_xbar``: ``offer_valid[3:0]``, ``offer_data[147:0]``; back:
``grant[3:0]``.

``frer_bank`` to ``frer_xbar``: ``req_valid``, ``req_urgent``, ``req_kind[2:0]``,
``req_row[7:0]``; back: ``req_grant`` in the same cycle, and the operation
register ``op_*``.

``frer_csr`` to ``frer_bank``: ``cmd_valid`` (held until ``cmd_done`` and low in
the cycle after it),
``cmd_op[1:0]`` (0 read, 1 clearing read, 2 stream reset), ``cmd_row[7:0]``;
back: ``cmd_done`` (one cycle), ``cmd_rdata[95:0]`` (words 2, 1, 0 from the
top, valid with ``cmd_done``), ``init_done``, ``sweep_busy``, ``latent_event`` and ``tick_overrun``
(one cycle each), and the verdict fields ``vd_valid`` and ``vd_reason`` for the
per-reason counters. ``frer_csr`` gives every bank ``cfg_timeout[3:0]`` and
``cfg_latent_threshold[27:0]``.

``frer_csr`` to ``frer_seqgen``: ``seq_cmd_valid`` (held until done and low in
the cycle after it),
``seq_cmd_write``, ``seq_cmd_stream[7:0]``, ``seq_cmd_wdata[15:0]``; back:
``seq_cmd_done``, ``seq_cmd_rdata[15:0]``, ``seq_init_done``.

``frer_verdict`` to ``frer_lane``: ``slot_release`` (one per lane per cycle).
The name avoids ``release``, which is a Verilog keyword.
