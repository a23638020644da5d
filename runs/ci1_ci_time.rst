===================
ci1 time of make ci
===================

CI took 23 minutes on one landing and 40 on another, against the 20 that the requirements aim at. We timed
``.ci/run`` from a clean clone with an empty ``HOME`` and read each step's time from the ORFS logs' own elapsed
lines and a timestamped console. Other runs shared the machine (load average 14 to 21 during r1 and r2), so a
single step varies by about 30% between runs.

Where the time goes
===================

.. list-table:: Step times of ``.ci/run`` (min:s)
   :header-rows: 1

   * - Step
     - r0, main at 3f72aaa
     - r1, checks beside the flow
     - r2, final
   * - model tests, reset simulation, ``signoff --only lock,design,bench,mutants,coverage``
     - 4:27, before the flow
     - 6:45, beside the flow
     - 5:14, beside the flow
   * - synthesis
     - 4:57
     - 7:00
     - 6:05
   * - floorplan
     - 3:51
     - 3:14
     - 2:51
   * - I/O placement (3_1, 3_2)
     - 1:16
     - 0:55
     - 0:57
   * - global placement (3_3)
     - 14:48
     - 12:15
     - 10:55
   * - placement report (3_3)
     - 1:08
     - 1:07
     - 1:04
   * - repair (3_4)
     - 5:21
     - 3:36
     - 4:03
   * - scan stitch and detailed placement (3_5)
     - 7:00
     - 4:48
     - 5:56
   * - placement report (3_place)
     - 1:02
     - 0:47
     - 1:05
   * - ``signoff --early``
     - 2:53
     - 2:14
     - 3:25
   * - ``scripts/check_placed.py``
     - 0:14
     - 0:14
     - 0:19
   * - ``.ci/run`` in all
     - 47:26
     - 36:35
     - 37:10

In r0 the ORFS metric reports of each stage took 8 min 42 s of the flow's time (floorplan 0:48, global placement
2:27, repair 2:46, detailed placement 2:41). No check reads them.

What changed
============

* The quick checks run as ``make ci-checks`` beside the flow (``make ci-placed``), at a lower priority, each with
  its log in ``build/ci/``, and ``make ci`` fails when either part fails (``scripts/ci.sh``).
* The flow skips the ORFS metric reports (``SKIP_REPORT_METRICS=1``) and, since commit f812c80, the project's
  own placement reports (``PLACE_REPORTS=0``). Neither changes a database: r1 and r2 gave the same sha1 for
  ``1_synth``, ``2_floorplan``, ``3_3_place_gp``, ``3_4_place_resized`` and ``3_place.odb`` as r0, and
  ``--early`` recorded the same sha256 for ``3_place.odb``.
* The flow still ends at ``3_place.odb``. On r0's globally placed database ``check_placed`` fails ``chains``
  (chain 0 is not stitched), since stitching comes in the hook just before detailed placement, and the keep-out
  and fence checks of cells need a legal placement.

A broken pass test in the testbench made ``ci-checks`` fail while ``ci-placed`` passed, and an error planted in
``flow/scripts/scan_stitch.tcl`` made ``ci-placed`` fail while ``ci-checks`` passed. ``.ci/run`` exited 2 both
times (scratch clones, nothing committed).

What is left
============

The 20 minutes are not reached. The flow from synthesis to the stitched, legalized placement runs one stage after
another and takes 31 to 35 minutes here, 11 of them in global placement. Going below that needs a change to the
flow (stitching the chains before or in global placement, which changes the database) or a cache of synthesis and
floorplan outside the clean checkout. Neither was made.

The last check, ``.ci/run`` from a clean clone of commit f812c80 beside a full ``make signoff`` on 8 threads
(load average about 4), passed in 36 min 41 s: ``ci-checks`` in 5 min 30 s and ``ci-placed`` in 36 min 39 s,
with global placement at 13 min 04 s.
