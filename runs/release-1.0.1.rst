Release 1.0.1
=============

Release 1.0.1 is commit ebba067. Its layouts are the base of release 1.0,
unchanged, and the B stepping after ECO round 2 (``runs/eco.rst``). Its
figures were recorded first, in the working build, by a record run of the
ECO level (``signoff run signoff/frer_eco.toml --only
slack,placement,size,exceptions,power --record``: setup +0.148384 ns,
181.355 mW, cell area 2,865,760 um2; commit cbc94bc). A whole record run of
that level had been stopped by the kernel for memory beside other runs.

Clean checkout
--------------

A fresh clone of commit ebba067 beside the project's shared folder, with an
empty build folder, ran:

1. ``make gds check slack && make eco && make views``: 25 min 16 s, exit 0.
   The DEFs of the base, of round 1 and of round 2 are the same files as the
   working build's (equal MD5 sums); 3 gcells over the adjusted capacity,
   ``physical frozen: PASS``, ``eco count: PASS, 76 of 144111 base instances
   changed in 2 rounds (0.053 %, limit 3.0 %)``.
2. ``make signoff SIGNOFF_ARGS=--release``, whose first steps then had
   nothing to do. It ran both release runs one after the other, with the
   stricter antenna check of both GDS beside them (``-j2``):

   * ``SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     (the lock compared, 3 of 3 items; record 18 of 18 items within 2%).
   * The ECO level's release run was stopped by the kernel for memory 21
     minutes in, when its own process held 21.5 GB beside the antenna
     check: ``make[1]: *** [Makefile:235: signoff-runs] Killed``, and
     ``make signoff`` ended with an error.
   * The antenna check passed on both GDS (``antenna_strict: PASS``, 0
     markers; 2532 s for the base, 2790 s for the B stepping).

3. In the same checkout, the ECO level's release run alone
   (``signoff run signoff/frer_eco.toml --out build/signoff/full_eco
   --release``): 34 min 45 s, exit 0::

       SIGNOFF PASS frer_eco: 31 passed; not applicable: rebuilt, levels, faults

   (the lock compared, 2 of 2 items; the frozen check against the base
   passed; record within 2% of ``runs/signoff.csv``).
4. In the same checkout, the project's own checks that ``make signoff`` runs
   after the sign-off runs (``make verify NETLIST_STAGE=final``, ``make
   verify-eco``, ``make clock-groups``): 40 s, exit 0: scan shift passes on
   both netlists (every chain shifts 5330 cycles without a mismatch), the
   four-state reset check passes on the RTL, which is all that rule ran, with
   12 of the 15 lanes compared (``runs/reset-x.rst``), and ``clock_groups:
   all checks passed`` (macro lead 1.040 ns at slow).

So ``make signoff`` at ebba067 does not run to its end on this machine: the
antenna check beside the ECO level's sign-off run takes the memory that the
run needs. Commit 2b49964 moves the antenna check before the sign-off runs,
beside the views and the project's checks; that order has not yet run from a
clean checkout.

Figures
-------

From the two release runs of the clean checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - A stepping, base
     - B stepping, ECO round 2
     - README, before these runs
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, both
   * - setup slack, slow (ns)
     - +0.156219
     - +0.148384
     - +0.156, +0.148 (record)
   * - hold slack, fast (ns)
     - +0.115345
     - +0.115345
     - +0.115, +0.115
   * - power, workload (mW)
     - 174.41
     - 181.35
     - 174.4, 181.4 (record)
   * - static IR drop (%)
     - 0.082 (0.984 mV)
     - 0.085 (1.023 mV)
     - 0.08, 0.09 (release 1.0)
   * - cell area (um2)
     - 2,865,553
     - 2,865,756
     - 2,865,553, 2,865,760 (README; the record's rounding of 2,865,756)
   * - placed instances
     - 144,098
     - 144,098
     - 144,098
   * - die area (um2)
     - 6,451,428
     - the same
     - 6,451,428
   * - DRC markers (main rules)
     - 0
     - 0
     - 0
   * - throughput, latency
     - 3966 per 1000 cycles, 7 cycles
     - the same bench
     - 3966, 7

The release runs are those of the clean checkout. No separate release runs
ran in the working build before it: a whole run of either level needs the
machine's memory to itself, and that time went to the full DRC of the B
stepping and the fill runs. The working build's layouts are the same DEF
files, so the two would have read the same databases.

Runs of their own, on layouts whose DEF equals the checkout's: the kit's
extra DRC rules (``runs/drc-full.rst``: no marker on either level) and the
fill and timing runs (``runs/fill.rst``).
