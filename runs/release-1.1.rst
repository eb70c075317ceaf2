Release 1.1
===========

Release 1.1 is commit 1953427. It lowers the workload power of both
steppings by more than 5% against release 1.0, from the gated RTL of commit
c14e725: the base rebuilt through the whole flow (run layout-11 of
``runs/runs.csv``) and the B stepping by two ECO rounds on it (run
eco-r11b). Its figures were recorded first, in the working build at commit
75e5669, by record runs of both levels: ``--only
slack,placement,size,exceptions,power,routing,electrical,clocks --record``
for the base, ``--only slack,placement,size,exceptions,power,electrical
--record`` and then ``--only routing,clocks --record`` for the ECO level.
Commit 1953427 holds that record; from 75e5669 to it only records and the
README changed.

Clean checkout
--------------

A fresh clone of commit 1953427, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` once, from 04:06 (``/usr/bin/time``: 2 h 44 min 30 s, exit 0, at most 23.3 GB in one
process):

1. The rebuild of both databases (``make gds check slack`` and ``make
   eco``): GDS of the base after 4 minutes, the ECO rounds' GDS after 18
   minutes. The DEFs of the base and of round 2 are the same files as the
   working build's (equal MD5 sums); the base's two GDS files have the same
   size and differ only in the date fields of their header records.
   ``physical frozen: PASS``, ``eco count: PASS, 96 of 144967 base instances
   changed in 2 rounds (0.066 %, limit 3.0 %)``.
2. Beside each other (``-j2``): the stricter antenna check of both GDS, one
   after the other (``antenna_strict: PASS``, 0 markers in 31 categories on
   both; 2466 s for the base and 2700 s for the B stepping), and the views
   and the project's checks: scan shift passes on both netlists (16 chains
   of 1765 to 1766 flops, every chain shifts 5330 cycles without a
   mismatch), the four-state reset check passes on the RTL, which is all
   that rule ran, with 12 of the 15 lanes compared (``runs/reset-x.rst``),
   and ``clock_groups: all checks passed`` (macro lead 0.955 ns at slow,
   0.396 ns at fast).
3. The two release runs, one after the other::

       SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults
       SIGNOFF PASS frer_eco: 31 passed; not applicable: rebuilt, levels, faults

   In both, the lock compared (3 of 3 items at the base, 2 of 2 at the ECO
   level), ``record`` compared 18 of 18 figures with ``runs/signoff.csv``
   within 2%, and ``goals`` passed (3 of 3, and 4 of 4 with the ECO count).
   The ECO level's ``frozen`` check against the base passed (6 of 6 items, 0
   changes). The longest check took 1670 s at the base (drc) and 1681 s at
   the ECO level (drc). The kit's extra DRC rules are left out of a release
   run by sign-off above 10,000 cells; they ran by ``make drc-full`` on the
   base and later by ``make drc-full-eco`` on the B stepping
   (``runs/drc-full.rst``).

Figures
-------

From the two release runs of the clean checkout, against what the README
gave before them (the record runs in the working build):

.. list-table::
   :header-rows: 1

   * - Figure
     - A stepping, base
     - B stepping, ECO round 2
     - README, before these runs
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - not yet, both
   * - power, workload, typical (mW)
     - 160.302
     - 166.689
     - 160.30, 166.69
   * - setup slack, slow (ns)
     - +0.127482
     - +0.086127
     - +0.127, +0.086
   * - hold slack, fast (ns)
     - +0.127234
     - +0.127234
     - +0.127, +0.127
   * - cell area, no fill (um2)
     - 2,856,292
     - 2,856,519
     - 2,856,292, 2,856,519
   * - die area (um2)
     - 6,450,395
     - 6,450,395
     - 6,450,396 (rounded up from 6,450,395.2 by mistake)
   * - wire length (m)
     - 11.087
     - 11.087
     - 11.087, 11.087
   * - clock latency, skew, slew at typical
     - 2.137 ns, 0.398 ns, 119.7 ps
     - 2.137 ns, 0.398 ns, 119.7 ps
     - the same
   * - static IR drop
     - 0.081% (0.976 mV)
     - 0.085% (1.014 mV)
     - 0.071%, from the first attempt's first build
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - the same, from the first attempt
   * - coverage (lines, branches)
     - 100%, 97.2%
     - 100%, 97.2%
     - the same, from the first attempt
   * - throughput, random throughput (updates per kcycle), latency (cycles)
     - 3966, 3883, 7
     - 3966, 3883, 7
     - 3966, 7

Every figure that the README gave from the record runs came out the same in
the release runs. The IR drop, which the README gave from the first
attempt's base (another layout of the same RTL), is 0.081% on this base,
against a limit of 2%.

The four surviving mutants are those of the first attempt (a seqgen register
and a sweep count that are never reset, a slot write of lane 13 and a CSR
reset value; ``doc/verification.rst``, section "Mutants").

First release attempt (commit 6c89383)
--------------------------------------

Commit 6c89383 was built as release 1.1 and its base's release run failed
sign-off's ``electrical`` check, so it is not a release. It lowers the workload power of both
steppings: clock gates in the RTL (commit c14e725), a clock tree with a slew
aim and placement that keeps only the placer's later repair (commits 07de1ac
and b89c090), and ECO rounds held to failing paths (commit dbcca39). Its
figures were recorded first, in the working build, by record runs of both
levels (``signoff run ... --only
slack,placement,size,exceptions,power,routing --record``; the base's run
also had ``goals``, which failed there only because the partial run measured
no testbench figures). The ECO level's first record run stopped in its power
step on a full disk; it ran again whole once old build folders were cleared.

Its clean checkout
~~~~~~~~~~~~~~~~~~

A fresh clone of commit 6c89383, with an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` once, from
23:28 (``/usr/bin/time``: 2 h 29 min, exit 2, at most 20.6 GB in one
process):

1. The rebuild of both databases (``make gds check slack`` and ``make eco``):
   GDS of the base after 5 minutes, the ECO rounds' GDS after 21 minutes. The
   DEFs of the base and of round 2 are the same files as the working build's
   (equal MD5 sums). ``physical frozen: PASS``, ``eco count: PASS, 207 of
   143847 base instances changed in 2 rounds (0.144 %, limit 3.0 %)``.
2. Beside each other (``-j2``): the stricter antenna check of both GDS, one
   after the other (``antenna_strict: PASS`` on both, 2778 s for the base and
   2729 s for the B stepping), and the views and the project's checks: scan
   shift passes on both netlists (every chain shifts 5330 cycles without a
   mismatch), the four-state reset check passes on the RTL, which is all
   that rule ran, with 12 of the 15 lanes compared (``runs/reset-x.rst``),
   and ``clock_groups: all checks passed`` (macro lead 0.960 ns at slow,
   0.383 ns at fast).
3. The two release runs, one after the other:

   * The base: ``SIGNOFF FAIL frer (not signed off): 29 passed; failed:
     electrical; not applicable: frozen, rebuilt, levels, faults``, with
     ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
     csr_rst_n``. The lock compared (3 of 3), the record 18 of 18 within 2%
     of ``runs/signoff.csv``; power 159.74 mW, setup +0.16191 ns, hold
     +0.1336 ns, static IR drop 0.071% (0.847 mV), clock latency 2.121 ns,
     skew 0.304 ns, clock slew 118.7 ps at typical, mutants 28 of 30 and 18
     of 20, coverage 100% of lines and 97.2% of branches; drc, lvs, antenna
     and routing passed.
   * ``make signoff`` stopped there, so the ECO level's release run did not
     run.

The cause: with only the placer's later repair kept, a repair of the
placement stage took out the buffer that ``buffer_ports`` had put on
``csr_rst_n``, and no later stage put one back (the mend of commit 90b1dda
counted 12 input ports that lost their single buffer in that stage;
at the end sign-off found only ``csr_rst_n`` meeting logic). The layout settings had been judged with ``--only power,slack`` and
the tree with ``clocks,electrical`` on run expC1, whose placement was the
earlier one; the electrical check was not run on the changed placement
before the record runs. A mend that put input buffers back after each stage's
repairs (commit 90b1dda) put back up to 142 buffers a stage and still stopped
routing, and was taken out (commit ee8c80e). Release 1.1 now keeps both
placer repairs as release 1.0.1 did (commits 19f2dbe and 75e5669), which
gives the placement of runs p11 and expC1; sign-off's ``electrical`` and
``clocks`` checks passed on expC1. The release above is built so.
