Verification
============

The top-level testbench ``frer_tb`` holds one instance of ``frer`` with its
default of 15 lanes and checks it from its ports alone. It was written from the
interface chapter, not from the RTL. Each run is selected by plusargs, and the
sign-off builds the bench with Verilator and runs every entry of the bench's
``plusargs`` list, adding ``+period_ns``.

Testbench
---------

``clk`` runs at ``+period_ns`` (6.4 ns). A divider in the bench toggles the
chip's CSR clock on every rising ``clk`` edge and drives ``csr_phase`` high in
each cycle that ends on its rising edge. ``+parity=0`` or ``+parity=1`` puts the
divider's first rising edge on an odd or an even ``clk`` edge. The AXI4-Lite
master is clocked by this chip CSR clock and never by the unit's ``csr_clk``,
so a unit whose CSR edges are one ``clk`` cycle off takes handshakes twice or
loses them, which the register and clearing-read checks see.

Inputs change a quarter of a cycle after the rising edge and outputs are
sampled three quarters into the cycle, so a transfer is counted at the edge
that ends the sampled cycle. The bench draws its random numbers from its own
generator, so every simulator sees the same traffic. Both resets are asserted
from time 0 and released after 10 cycles, and outputs are judged only once the reset has acted,
so the runs also hold from the random start states of the gate-level runs.

Descriptors wait in a source queue per lane and are offered with ``desc_valid``
held until accepted. Bits [5:1] and [0] of each descriptor carry a per-lane
count modulo 64, so a lost, doubled or reordered verdict changes the port and
tag that come back.

The reference model holds the state of all 1024 streams as the recovery rules
define it, the register map with its RW, RO and RW1C fields, and the next
number of every originated stream. It is applied in the order in which a
stream's own lane returns its verdicts, which is the bank's grant order for a
stream that enters on one lane. Sweeps are applied to it only on an idle unit.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - verdict order
     - every accepted descriptor gets one verdict on its own lane, in acceptance
       order, with its port and tag
   * - verdict without descriptor
     - a verdict on a lane with nothing outstanding fails
   * - lane limit
     - no lane accepts with 32 descriptors outstanding, and ``desc_ready`` is
       high when 28 or fewer are outstanding
   * - reason and discard
     - ``verd_discard`` is 1 exactly for reasons 6 and 7
   * - exact verdicts
     - a stream that enters on one lane gets the reason of the reference model
   * - first copies
     - a discard of a single-lane stream needs a pass of that number since the
       stream's last restart, and a stream of unique numbers is never discarded
   * - paired streams
     - exactly one copy of each number passes, and both are never discarded
   * - initialization
     - a verdict within 256 cycles of the core reset's release is "not
       initialized", and a descriptor accepted 300 cycles or more after it is
       processed
   * - reset ports
     - ``desc_ready`` and ``seq_req_ready`` are low in core reset and for three
       cycles after it, ``verd_valid`` and ``seq_rsp_valid`` are low in core
       reset, and the AXI readies, response valids and ``irq`` follow the same
       rule for the CSR reset in ``csr_clk`` cycles
   * - sequence responses
     - each response comes exactly 4 cycles after its request, in order, with
       the next number of its stream, and ``seq_req_ready`` falls for exactly
       one cycle per sequence command and at no other time
   * - AXI4-Lite
     - no response without an outstanding access, responses held until
       taken, no second address before the response, every access answered
       within 300 ``csr_clk`` cycles
   * - CSR edges
     - the AXI outputs and ``irq`` change only on rising edges of the chip's
       CSR clock
   * - watchdog
     - a run that is still going after 150,000 cycles fails

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Covers
   * - ``+test=workload``
     - Every lane backlogged for 10,300 cycles with bank-balanced rounds (each
       four descriptors of a lane cover the four banks in random order), one
       single-lane stream per lane and bank with in-order, ahead, late,
       duplicate and out-of-window numbers, and in-order streams copied on two
       neighbouring lanes in the same round. ``CONFIG.TIMEOUT`` is 1, a tick
       200 cycles into the window and a second 1,000 cycles later, so every
       stream in use times out under full load and the second tick is an
       overrun. Clearing reads run back to back all through the window.
       Afterwards the word 0 of every clearing read is compared with the
       model's state after the number of updates that its counts report, and
       the counts, ``TICK_OVERRUNS``, ``IRQ_STATUS``, ``irq`` and
       ``REASON_COUNT`` are read. Prints ``updates_per_kcycle``, the verdicts
       retired per 1,000 cycles over the 10,000-cycle window.
     - R1, R2, M4
   * - ``+test=random +parity=1``
     - As the workload, with uniformly random handles and unique numbers per
       stream and no CSR traffic. Prints ``random_updates_per_kcycle``.
     - R2
   * - ``+test=latency +parity=1``
     - One descriptor at a time on each lane and bank, twice. Prints
       ``verdict_latency_cycles``, the largest distance from acceptance to
       verdict, and fails above 9.
     - M3
   * - ``+test=case +case=tests/cases/recovery.txt``
     - Directed recovery cases with the expected reason of every verdict and
       the expected words of each stream: not initialized after a reset, in
       order, ahead, late, both duplicate kinds, window edges at +15, +16, -15
       and -16, wrap at 2^16, talker restarts from 30,000 to 0 and from 20 to
       0, take-any after a stream reset, a stream reset in each of the four
       banks with the words before and after the next frames, copies on two
       lanes, timeout followed by frames 1 and 0, and the latent-error test
       with ``LATENT_EVENTS``,
       ``IRQ_STATUS.LATENT`` and ``irq``.
     - R5, S2
   * - ``+test=csr``, ``+test=csr +parity=1``
     - Reset values, RW registers under all 16 strobe patterns, RO writes,
       RW1C, ``irq``, unmapped addresses, address bits [1:0], address and data
       in either order with response backpressure, a read and a write in one
       cycle, SLVERR in core reset, stream and sequence commands with a strobe
       low, command 3, clearing read and stream reset, sequence commands
       during requests of the same stream, and a tick during initialization.
     - R3, S1
   * - ``+test=seqgen``
     - First acceptance between 256 and 300 cycles after the reset,
       back-to-back and random requests, sequence reads and writes during
       back-to-back requests, and the wrap at 2^16.
     - S4
   * - ``+test=resets``, ``+test=resets +parity=1``
     - Under traffic: a core reset alone during a read, a CSR reset alone
       during a write, both together, each at its minimum length, then an
       access in the first CSR cycle after each release. Afterwards the
       registers, the words of the streams in use and the first sequence
       numbers (0 after a core reset) are checked.
     - R3, R4, S3, S4
   * - ``+test=reset_transfer +parity=1``
     - A CSR reset starting in each of 24 successive cycles of a register
       write, a sequence write and a clearing read, then a core reset starting
       in each of 24 cycles of a register write, of a read, of a sequence
       write under requests of the same stream and of a clearing read. The
       register holds its old or new value, a command runs completely or not
       at all, a core reset answers SLVERR unless the response was valid by
       the second ``clk`` edge after ``rst_n`` fell, and nothing is performed
       after the reset. After each core reset during a command, the first
       numbers of the generator are 0 and the stream has its initial words.
     - R4, S3, S4

The run ``case +case=tests/cases/counterexamples.txt`` replays the
counterexamples of the protocol models (models chapter) as exact single-lane
cases: the restart from 20 to 0 outside the window, a timeout followed by
frames 1 and 0 in reverse order, a restart from 3 to 0 inside the window
(whose new frames the rules discard, as the interface chapter states), and a
copy granted 1 to 5 cycles after the last update of its row, which needs the
fourth bypass source at 4 cycles. It gives 93 verdicts in 2,303 cycles. One
entry is left.

Case files
----------

A case file holds one directive per line, and ``#`` starts a comment.
Descriptors are offered on their lanes as they are read, so lines for
different lanes go out in the same cycles. Every directive that reads or writes
a register first waits until the unit is idle.

.. list-table::
   :header-rows: 1

   * - Directive
     - Action
   * - ``desc L H S R``
     - offer handle ``H`` with sequence number ``S`` on lane ``L``, expecting
       reason ``R`` (``-`` for none)
   * - ``run L H FIRST LAST R``
     - offer ``FIRST`` to ``LAST`` in order
   * - ``pair H``
     - stream ``H`` comes on two lanes, so its order is free
   * - ``drain``, ``idle N``
     - wait until every verdict is in, or ``N`` cycles
   * - ``command OP H``
     - ``STREAM_CMD`` operation ``OP`` on handle ``H``
   * - ``state H``, ``words H W0 W1 W2``
     - compare the three words of ``H`` with the model or with the given hex
       values
   * - ``tick``
     - pulse ``tick`` and wait for the sweep to end
   * - ``write A D``, ``read A D``
     - register access at hex address ``A``, with hex data
   * - ``irq V``
     - ``irq`` after three CSR cycles
   * - ``reset``, ``init``
     - core reset of minimum length, and the wait of 300 cycles after it

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``updates_per_kcycle``
     - 3966
     - at least 3960
   * - ``random_updates_per_kcycle``
     - 3883
     -
   * - ``verdict_latency_cycles``
     - 7
     - at most 9

In the workload window the clearing reads (184) and the sweep take their slots
from the lanes, and all 88 streams in use time out under full load, the last
5,965 cycles after the tick, which shows the sweep's slot after 256 cycles of
waiting at work. The ten runs together take about 8 s of CPU time in
Verilator. The case and reset transfer runs also pass in the project's
four-state simulator (see ``tools/``).

Mutants
-------

The sign-off's mutant check left five survivors of its draw. One showed a gap
in the bench, which the case run now closes. The other four change no output
of ``frer`` under any input, and every run passes with each of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
   * - bank 3, ``compute_command`` without ``compute_kind[2]``
     - A stream reset of a bank 3 stream never raises ``cmd_done``, so its
       write is never answered. The stream reset in each bank of the case run
       fails with an unanswered access.
   * - ``u_seqgen.address_cmd`` not reset
     - None. The register loads ``cmd_slot`` in every cycle and is used only
       together with ``address_valid``, which is reset and rises only on an
       edge that loads ``address_cmd`` as well.
   * - bank 2, ``u_sweep.wait_count`` not reset
     - None. The count clears in every cycle in which ``busy`` is low, and
       ``busy`` is reset, so the first edge in reset clears it. The crossbar takes ``req_urgent`` only
       with ``req_valid``, and ``busy`` cannot rise before initialization has
       ended.
   * - ``u_csr.done_seen`` reset to 1
     - None. ``done_seen`` only clears ``busy`` and ``orphan`` and raises
       ``ack`` while ``busy`` is high. All three are reset with it, so the 1 in
       the first cycle after the release clears registers that are already 0.
       No command can be taken in that cycle, because ``init_in`` is reset as
       well.
   * - lane 12, slot 1, ``write`` without ``~head_select``
     - None. The extra write loads slot 1 with the verdict that leaves at the
       head in the same cycle, in which ``slot_valid[1]`` is cleared. The slot
       is read only while valid, and it becomes valid again only through a
       write that replaces the word. The sign-off proves the same change on
       lane 13 (the inverter stuck at 1) equivalent.

The reset transfer run resets the core in every cycle of a sequence write and
of a clearing read, which is where the second and fourth mutants would show,
and passes with each of them. The sign-off's proofs of these four do not end
within their time on the whole unit, so they stay survivors. The draw still
passes:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 28 of 30
     - 26 of 30
   * - control logic
     - 18 of 20, and 1 replaced as proved equivalent
     - 14 of 20
