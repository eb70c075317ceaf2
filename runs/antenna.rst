Antennas at the SRAM pins
=========================

Sign-off's DRC reads the SRAMs as black boxes, and the router's antenna check
reads their LEF abstracts, so a gate inside an SRAM on a long net could break
the antenna rule in the GDS unseen. ``make antenna-strict`` runs the kit's
antenna deck, made stricter at run time as the sign-off notes give it (a diode
counts only on the layers that already join it to the gate), on the final
GDS, and fails on any gate above a ratio of 220, the allowance of those notes
against the rule's 200, and on any marker of another rule. It reads the ratio
of every marker from the report, and fails on a missing or unreadable report,
on a missing category and on an error in the log.

Runs
----

.. list-table::
   :header-rows: 1

   * - GDS
     - Result
     - Time, memory
   * - the base of the rebuild at 2e2dc23
     - 31 categories read, 0 markers, PASS
     - 38:52, 6.56 GB
   * - the signed-off base (layout-9 of ``runs/runs.csv``)
     - 31 categories read, 0 markers, PASS
     - 45:00, with a sign-off beside it
   * - the B stepping, ECO round 2 (``make antenna-strict-eco``, working
       build of commit 56999bd, whose DEF equals that of the clean checkout
       of release 1.0.1)
     - 31 categories read, 0 markers, PASS
     - 43:17, 6.73 GB
   * - release 1.1's first build, base and B stepping (clean checkout of
       6c89383, ``make signoff``; ``runs/release-1.1.rst``)
     - 0 markers, PASS, both
     - 46:18 and 45:29
   * - release 1.1's base (clean checkout of 1953427, ``make signoff``)
     - 31 categories read, 0 markers, PASS
     - 41:06, beside the views and the project's checks, and runs in the
       working build (the kit's extra DRC rules, fill runs)
   * - release 1.1's B stepping, ECO round 2 (the same checkout)
     - 31 categories read, 0 markers, PASS
     - 45:00, for its first 20 minutes beside runs in the working build
       (the kit's extra DRC rules, fill runs)
   * - ``tests/cases/antenna_fault.py`` (``make antenna-strict-negative``)
     - FAIL, 2 gates over the allowed ratio of 220
     - 7 s

The B stepping of release 1.0 (ECO round 1) never had a finished run of the
stricter deck: its runs were stopped twice to leave memory to other runs,
and round 2 then replaced that layout. ``make signoff`` runs the deck on both
GDS from release 1.0.1 on (``make antenna-strict-all``).

The failing case holds four inverters: one whose gate hangs on 600 um of
Metal2 and Metal3 (ratio 746), one with a diode beside it, one whose diode is
joined on Metal3 only (ratio 373, which the kit's own deck passes), and one on
168 um of Metal2 (ratio 210, allowed). The check fails on the first and the
third.

To see how close the design comes, a copy of the stricter deck with its report
threshold at a ratio of 100 ran once on the first GDS, outside the project.
The worst gate of all stood at 199.8, on a buffer's input, with 32 gates
between 190 and 200. Of the gates at 100 or more, 16 sit inside an SRAM on a
net that ends at an SRAM input (worst 187.1, in ``g_bank[2].u_bank.u_word0``)
and 7 are driven by an SRAM output (worst 185.9, a ``capture_words`` register
behind ``A_DOUT[16]``). A probe of one SRAM with 300 um of Metal2 on
``A_ADDR[0]`` failed at 433.2 with the gate about 30 um inside the macro, so
the deck does see the SRAMs' gates through their GDS.

Nothing was over the limit, so no diode was added. The SRAM LEF views carry
``ANTENNAGATEAREA`` on their input pins, which the router's own check and
repair count. A layout with a diode beside each of the 3,824 SRAM input pins
and each of the 400 gates that the SRAMs drive (layout-4) was built once and
not kept, since the stricter deck had found nothing to mend without them.
