Models
======

The recovery rules and the bank pipeline were modelled before the RTL. A
Python reference model gives the verdict and the state change of every
descriptor at transaction level, and two Murphi models check the rules over
lossy, reordering paths and the pipeline cycle by cycle. ``make -C model test``
runs the tests of the reference model, and ``make -C model model`` builds and
runs the Murphi models with Rumur (C compiled with ``gcc -O2 -mcx16``, four
threads). The build products are placed in ``build/model``.

Reference model
---------------

``model/frer_model.py`` holds the state of the 1024 streams, the per-reason
counters, the register map and the 256 numbers of the sequence generator. It
uses the Python 3.11 standard library only. Descriptors are accepted per lane
and wait until they are granted, and verdicts are released per lane in
acceptance order. The grant order is an input of the model, because it is free
between lanes. A grant names a lane, or a lane and a bank, and takes the oldest
waiting descriptor of that lane for that bank, so every order that the
crossbar can give can be replayed. Sweep visits are grants of their own, so a
visit can be placed between two updates of the row.

The model leaves out cycle timing, the AXI4-Lite handshake, the CSR domain and
its reset, and the latency of the sequence generator. A core reset is a call
that clears everything, and initialization ends when the test says so, bank by
bank. Its writer had to decide the following:

* Register bits outside the listed fields read 0 and ignore writes.
* ``IRQ_STATUS`` honours ``WSTRB`` for the write of 1 that clears a bit.
* A command written before initialization has ended runs when it ends, and its
  write response is given then.
* A descriptor is "not initialized" when its own bank has not finished, while
  ``STATUS.INIT_DONE`` also waits for the sequence generator.

The 63 tests cover every row of the recovery table, the window edges at
``D`` = 15, 16, -15 and -16, the wrap at 2^16, talker restarts from 30,000 and
from 20 to 0, a timeout followed by a restart whose first two frames arrive in
reverse order, clearing reads against increments, the latent-error test,
ticks and overruns, the sequence generator, the registers, and 20 seeds of
random lossy, reordering two-path traffic with restarts, in which no frame is
discarded before one of its copies has passed. They also replay every model
case of ``tests/cases`` (below). With the out-of-window row changed to pass
without a state change, 11 of the 58 tests of that time failed, the restart
tests among them::

    E   AssertionError: first copy of frame 30026 (seq 29985) discarded
    11 failed, 47 passed in 1.97s

Recovery model
--------------

``model/recovery.m`` holds one stream. A talker numbers its frames and sends
each one on two paths, and each path can deliver its copies in any order or
lose any of them. The receiver applies the recovery table to every copy, and
a copy that fits no row of the table is an error. The stream can time out at
any time, which sets take-any and clears the history as the sweep does. The
property is checked from the talker's side: a copy is discarded only when a
copy of the same frame has passed. Rumur's deadlock check is also on.

The sizes are reduced as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Unit
     - Model
   * - sequence numbers
     - 16 bits
     - 5 bits (modulo 32)
   * - window (newest and history)
     - 16
     - 4
   * - disorder between copies
     - not bounded
     - a copy is lost when the fourth newer frame is sent
   * - frames sent without a pass before the timeout
     - not bounded
     - 4

Without the two bounds no recovery rule can work, because a copy delayed past
the window, or a talker that runs half the number space ahead, cannot be told
from a duplicate. The talker may restart at 0 when nothing of its stream is in
flight and the stream has timed out, or at any time when its last number is
between 10 and 30. The lower bound is the window less one, plus the frames
lost in a row, plus the disorder (3 + 4 + 3). With 2 frames lost in a row the
bound became 8, and a restart from one number below it failed.

Switches in the model remove the history clear from the take-any row
(``TAKE_ANY_CLEARS``) and from the timeout (``TIMEOUT_CLEARS``), keep the
window where it is for a frame outside it (``OUT_OF_WINDOW_RESTARTS``), and let
the talker restart from anywhere (``RESTART_ANYWHERE``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - rules as specified
     - no error
     - 6,555,397
     - 63,048,677
     - 31 s
   * - no clear in the take-any row
     - no error
     - 6,555,397
     - 63,048,677
     - 26 s
   * - no clear in the timeout
     - no error
     - 13,438,621
     - 126,977,741
     - 54 s
   * - no clear in either
     - first copy discarded after 8 steps
     - 3,001
     - 9,131
     - 0 s
   * - frame outside the window keeps the window
     - first copy discarded after 20 steps
     - 372,975
     - 2,625,979
     - 1 s
   * - restart from anywhere
     - first copy discarded after 6 steps
     - 490
     - 959
     - 0 s

Either history clear alone is
enough, because take-any is set only where the history is also cleared
(initialization, timeout and stream reset). Without both, frames 1 and 2
pass, the stream times out with 1 still in its history, the late copy of 1
is taken as take-any, and the history then marks 0 as seen, so the first copy
of 0 is discarded. Without the window restart, a talker that restarts from 10
finds 0 marked in the history of its old numbers. A restart from anywhere
discards a frame as soon as the new number is inside the window of the old
ones.

Pipeline model
--------------

``model/pipeline.m`` advances two lanes, the crossbar and two banks by one
``clk`` cycle per rule. Each lane has a queue, an issue window of two, arrival
tags and an outstanding count, and offers its oldest window entry per bank.
Each bank has its round-robin arbiter, the operation register, the address,
read, capture, compute and write stages, the result register with three
delayed copies as bypass sources, and the one-hot select registered in the
capture stage. Port B carries the initialization writes and the write stage,
and a read sampled at the edge of a write to its row returns undefined data.
The verdict unit has a head tag and one slot per tag, and returns credits
through a register. Bank 0 also takes sweep visits (urgent after two cycles of
waiting) and CSR commands (always urgent, one at a time, held until done).
The model starts at the release of the core reset, so the first cycles run
the initialization.

Row data is abstracted to a version number. Every operation on an initialized
row writes its row back one version newer, and the version that the compute
stage takes from the bypass or the capture registers must equal that of an
ideal serial model, which counts the operations of the row in grant order.
The checks are:

* ownership: one operation per bank slot, at most one write on port B per
  cycle, and one completion per CSR command,
* data: the value taken by the compute stage is defined and equals the ideal
  value,
* order: one verdict per descriptor, into an empty slot, for a descriptor of
  the same bank that is outstanding, and credits equal to outstanding
  descriptors,
* progress: while any lane holds a descriptor, some verdict leaves within 12
  cycles. This stands in for the deadlock check, because the clock rule is
  always enabled.

.. list-table::
   :header-rows: 1

   * - Item
     - Unit
     - Model
   * - lanes, banks, streams
     - 12, 4, 1024
     - 2, 2, 2 (stream ``s`` on bank ``s``, row 0)
   * - rows per bank
     - 256
     - 2
   * - reorder slots, queue
     - 32
     - 2
   * - issue window
     - 4
     - 2
   * - sweep urgency
     - 256 cycles
     - 2 cycles
   * - traffic
     - unbounded
     - 2 descriptors per lane, 1 tick and 2 commands, at any cycles

The run with unbounded traffic had not finished after five minutes at 23
million states, and Rumur's liveness check took longer still, so the traffic
was bounded and the progress check replaced the liveness property. The model
leaves out sweeps and commands on bank 1, which are the same as on bank 0,
more than two descriptors per lane, a core reset during traffic, the CSR
domain and the sequence generator. Its writer had to decide the following:

* The bank's own request is its urgent sweep visit, else its command, else its
  sweep visit.
* The "not initialized" mark is taken from ``init_done`` in the address stage,
  so a descriptor granted in the cycle of the last initialization write is
  processed on an initialized row.
* The window takes one queue entry per cycle into the room left after the
  cycle's grants, and an accepted descriptor goes straight into the window only
  when the queue is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - as specified
     - no error
     - 13,673,321
     - 31,563,577
     - 158 s
   * - bypass depth 3
     - stale row value after 16 cycles
     - 37,991
     - 44,525
     - 1 s
   * - progress within 6 cycles
     - no verdict for 6 cycles after 16 cycles
     - 481,377
     - 560,613
     - 2 s

With depth 3, a command on row 0 was granted four cycles after a descriptor on
the same row with no update of the row between them, so its read was sampled
on the edge of the descriptor's write. A run with the progress limit at 7
passed with the same state count, so 7 cycles, the nominal latency, is the
longest that a lane waited for a verdict within the bounded traffic.

Cases
-----

Every counterexample is kept as a testbench case in ``tests/cases``, one
descriptor per line (cycle after the release of the core reset, lane, handle,
sequence number, expected verdict), written at full size. The reference model
replays each of them.

.. list-table::
   :header-rows: 1

   * - File
     - From
   * - ``model_recovery_history_clear.txt``
     - recovery model, no history clear, with a timeout from ticks every 66,000
       cycles
   * - ``model_recovery_window_restart.txt``
     - recovery model, frame outside the window, restart from 20 to 0
   * - ``model_recovery_restart_in_window.txt``
     - recovery model, restart from 3 to 0 without a timeout, where the rules
       discard the new frames 0 to 3
   * - ``model_pipeline_bypass.txt``
     - pipeline model, bypass depth 3, with a second copy 1 to 5 cycles after
       the last update of its row

What the specification gained
-----------------------------

The models confirm the recovery rules, the four-deep bypass and the verdict
order as the interface and microarchitecture chapters give them. They also
show that a first copy can be discarded when a talker restarts its numbering
inside the window without the stream timing out first. The rules cannot tell
such frames from duplicates. The interface chapter, section "Recovery rules",
gives the bound within which a talker restart is safe. By that bound the
restart from 20 to 0 is safe only when the frames lost in a row and the
disorder between the paths (in frames) add up to no more than 4.
