Release 1.1: first release attempt
==================================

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

Clean checkout
--------------

A fresh clone of commit 6c89383 beside the project's shared folder, with an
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
   mismatch), the four-state reset check passes on both, and
   ``clock_groups: all checks passed`` (macro lead 0.960 ns at slow, 0.383 ns
   at fast).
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
``csr_rst_n``, and no later stage put one back (the mend of commit 90b1dda,
below, counted 12 input ports that lost their single buffer in that stage;
at the end sign-off found only ``csr_rst_n`` meeting logic). The layout settings had been judged with ``--only power,slack`` and
the tree with ``clocks,electrical`` on run expC1, whose placement was the
earlier one; the electrical check was not run on the changed placement
before the record runs. A mend that put input buffers back after each stage's
repairs (commit 90b1dda) put back up to 142 buffers a stage and still stopped
routing, and was taken out (commit ee8c80e). Release 1.1 now keeps both
placer repairs as release 1.0.1 did (commits 19f2dbe and 75e5669), which
gives the placement of runs p11 and expC1; sign-off's ``electrical`` and
``clocks`` checks passed on expC1. Release 1.1 waits for the release runs of
the layouts built so.
