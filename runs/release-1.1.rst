Release 1.1
===========

Release 1.1 is commit c1edcae with the final database of route-11. It is release 1.0 with
its leakage recovered: the recovery stage (``flow/recover.tcl``, doc/spec.rst, Leakage
recovery) swaps cells of the ECO stage's routed database to slower flavours of the same
footprint, and the finishing stages write its final database and GDS in the variant
``recover``. Its sign-off configuration is signoff/mce_recover.toml, with ``[frozen]`` from
the ECO stage's routed database. Release 1.0 is unchanged and is built from commit 06ac613.

Standard-cell leakage at SS fell from 1,415.9 to 464.2 uW, 67.2% below the stage's start
(target 40%), and the SLVT share of the instances from 16.20% to 2.23%. The sign-off run
gave SIGNOFF PASS (29 passed), the own checks passed, and the release run, ``signoff run
signoff/mce_recover.toml --release``, gave SIGNOFF PASS (30 passed, the record check
included).

How route-11 was built
----------------------

``make signoff`` runs the flow to the ECO stage, the recovery with its finishing stages,
GDS and leakage reports, the sign-off run and the own checks. The whole recipe takes about
8 hours to the ECO stage on this machine (2.0 GHz cores) and some 2 hours after it, longer
than one session of the machine, so route-11 ran in two calls, as release 1.0 did:

- The first call is route-10's (runs/release-1.0.rst): ``make signoff NUM_CORES=10`` of
  commit 06ac613 in a fresh clone with build/ linked to an empty folder. No file that the
  flow reads up to the ECO stage has changed since 06ac613. ``git diff 06ac613`` touches
  only the recipe's own targets in Makefile and flow/handoff.mk, new files, and documents.
- The second call is release 1.1's recipe, ``make signoff NUM_CORES=10 SIGNOFF_FLOW=true``,
  in a fresh clone with build/ linked to a copy of route-10's ``flow`` folder. With the
  flow step's command replaced by ``true`` it left the ECO database as route-10 built it,
  and it ran the recovery, the finishing stages, GDS, the leakage reports, the sign-off run
  and the own checks.

The second call started at 22:53 UTC on 2026-12-25 at commit a578aa8. The recovery stage
and the finishing stages passed, and the leakage report of the start was stopped at 00:02
UTC after 30 minutes. It asked the timer for each instance's power at SS, TT and FF in
turn, and the timer keeps the power of one corner only, so every call computed the whole
design again. Commit c1edcae sums one corner at a time, the clone took that commit (only
``flow/leakage_report.tcl`` changed), and the recipe was called again at 00:02 UTC. Make
redid only the two leakage reports, because the recovery's scripts and database were
unchanged, and the reports took 7 minutes each.

The clean build of the release commit (route-12)
------------------------------------------------

Route-12 is the ``make signoff NUM_CORES=10`` of commit 2f7d83b, whose flow, recovery
and checks are those of c1edcae, in a fresh clone with build/ linked to an empty folder.
The recipe takes about 10 hours on this machine and a session ends at 8, with the last
landing due by 6, so it runs in three calls in the same clone and build folder:

1. ``make signoff NUM_CORES=10`` from the empty folder: synthesis, floorplan, placement,
   the clock tree and global routing. Detailed routing, about 5 hours here, would not end
   in the same session, so the call was stopped by hand at its start.
2. Detailed routing, the fill cells and the ECO stage, from the saved global route:
   ``make signoff NUM_CORES=10 SIGNOFF_FLOW='$(ORFS) $(RESULTS)/5_route.odb && $(MAKE)
   --no-print-directory eco'``, the recipe's flow step without its clearing of the
   variants, which would throw the saved stages away.
3. ``make signoff NUM_CORES=10 SIGNOFF_FLOW=true``: the recovery, its finishing stages and
   GDS, the leakage reports, the sign-off run and the own checks, then the release run.

The first call ran on 2026-12-26 from 04:18:35 to 05:54:54 UTC. Calls 2 and 3 never ran:
the machine that held the clone and its build folder was replaced before the next session,
and the saved stages went with it. Route-12 therefore ends at global routing, and no
``make signoff`` of release 1.1's commit from an empty build folder has ended. The RTL has
changed since (design review, Findings after release 1.1), so the next clean build is of
the mended design.

.. list-table:: Stage times of route-12's first call, 10 threads
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - Synthesis
     - 04:21:41
     - 3 min
   * - Floorplan, macros, taps and grid
     - 04:26:37
     - 5 min
   * - Placement (global, resizing, detailed, scan stitching)
     - 04:47:30
     - 21 min
   * - Clock tree
     - 05:02:17
     - 15 min
   * - Global routing (with the clock leaf split and its repairs)
     - 05:54:38
     - 52 min
   * - Detailed routing
     - stopped at 05:54:54
     - started, not run

What the first call repeated of route-10, compared with route-10's build of 06ac613:

- The synthesized netlist (``1_2_yosys.v``) is route-10's line for line once the clone's
  folder is taken out of the source attributes.
- The global-route database is route-10's instance by instance: scripts/check_flavour.tcl,
  with route-10's ``5_1_grt.odb`` as start and route-12's as final, compared 96,854
  instances and found none swapped, moved, added or removed and no pin connected
  otherwise (PASS).
- The route guides (``route.guide``) are route-10's byte for byte, and the global route's
  figures are route-10's: setup -2.237 ps and hold +5.027 ps at its estimate, no overflow,
  1,024,146 um of wire and 904,434 vias.

The recovery stage
------------------

.. code-block:: text

   recover: start, leakage at SS 1415.9 uW, setup at SS 0.0 ps, hold 9.4 / 4.7 / 0.2 ps at SS / TT / FF, data slew 264.1 ps
   recover: batch 1, 30921 of 35288 candidates chosen, 9718 worst paths traced for 9718 of them
   recover: batch 1, 12540 SLVT to LVT and 17455 LVT to RVT, undone 925 for setup, 0 for hold, 1 for slew; leakage at SS 554.4 uW (60.8% below the start), setup at SS 1.1 ps, hold 9.2 / 4.6 / 0.2 ps at SS / TT / FF, data slew 264.1 ps
   recover: batch 2, 11587 of 16777 candidates chosen, 5721 worst paths traced for 5721 of them
   recover: batch 2, 172 SLVT to LVT and 11072 LVT to RVT, undone 343 for setup, 0 for hold, 0 for slew; leakage at SS 467.4 uW (67.0% below the start), setup at SS 1.2 ps, hold 9.2 / 4.6 / 0.2 ps at SS / TT / FF, data slew 264.0 ps
   recover: batch 3, 286 of 5302 candidates chosen, 1523 worst paths traced for 1523 of them
   recover: batch 3, 24 SLVT to LVT and 221 LVT to RVT, undone 41 for setup, 0 for hold, 0 for slew; leakage at SS 464.4 uW (67.2% below the start), setup at SS 1.2 ps, hold 9.2 / 4.6 / 0.2 ps at SS / TT / FF, data slew 264.0 ps
   recover: batch 4, 25 of 5003 candidates chosen, 1315 worst paths traced for 1315 of them
   recover: batch 4, 0 SLVT to LVT and 23 LVT to RVT, undone 2 for setup, 0 for hold, 0 for slew; leakage at SS 464.2 uW (67.2% below the start), setup at SS 1.2 ps, hold 9.2 / 4.6 / 0.2 ps at SS / TT / FF, data slew 264.0 ps
   recover: 12736 cells from SLVT to LVT and 28771 from LVT to RVT
   recover: 0 cells slowed for hold
   recover: end, leakage at SS 464.2 uW (67.2% below the start), setup at SS 1.2 ps, hold 9.2 / 4.6 / 0.2 ps at SS / TT / FF, data slew 264.0 ps

The first batch's setup undo took back 925 of about 31,000 swaps, so the delay estimate
ran short on some paths, and the guard caught them. No batch failed hold, and the ECO
stage's hold pass found nothing to do. The worst data slew, 264.1 ps at the start, ended at
264.0 ps. The flavour check counted the net change cell by cell:

.. code-block:: text

   flavour_only: 230438 instances compared, 30678 swapped (SL->L 1907, SL->R 10829, L->R 17942), 199760 unchanged, 3006 on the clock network
   flavour_only: 268834 open supply pins connected, 0 fill, decap and tap instances added
   PASS flavour_only

The 268,834 supply pins are those of the fill and decap cells and of 833 logic cells that
the ECO database leaves open and the finishing stage's global connect ties, as it did for
release 1.0's final database.

Leakage before and after
------------------------

The leakage report (``flow/leakage_report.tcl``) of the stage's start (the ECO database)
and of its final database, in the same build, in uW. The states of the leakage tables are
weighted by the timer's default activity.

.. list-table:: Leakage of route-11, start and final database (uW)
   :header-rows: 1

   * - Class
     - Flavour
     - Cells, start
     - Cells, final
     - SS, start
     - SS, final
     - TT, start
     - TT, final
     - FF, start
     - FF, final
   * - Flops
     - RVT
     - 1
     - 10,590
     - 0.0
     - 41.5
     - 0.0
     - 3.1
     - 0.0
     - 2.0
   * - Flops
     - LVT
     - 12,517
     - 1,966
     - 332.5
     - 49.9
     - 34.6
     - 5.3
     - 18.9
     - 2.9
   * - Flops
     - SLVT
     - 179
     - 141
     - 29.5
     - 23.2
     - 5.0
     - 3.9
     - 3.3
     - 2.6
   * - Clock network
     - RVT, LVT, SLVT
     - 3,006
     - 3,006
     - 132.7
     - 132.7
     - 14.9
     - 14.9
     - 8.5
     - 8.5
   * - Buffers
     - RVT
     - 1,768
     - 7,536
     - 3.1
     - 14.0
     - 0.2
     - 1.0
     - 0.1
     - 0.7
   * - Buffers
     - LVT
     - 6,684
     - 1,232
     - 88.6
     - 21.5
     - 9.3
     - 2.3
     - 5.1
     - 1.2
   * - Buffers
     - SLVT
     - 433
     - 117
     - 63.1
     - 17.2
     - 10.4
     - 2.8
     - 6.7
     - 1.8
   * - Logic
     - RVT
     - 50,798
     - 63,212
     - 51.4
     - 65.5
     - 3.7
     - 4.7
     - 3.0
     - 3.8
   * - Logic
     - LVT
     - 2,171
     - 2,139
     - 20.7
     - 21.0
     - 2.1
     - 2.1
     - 1.1
     - 1.1
   * - Logic
     - SLVT
     - 13,627
     - 1,245
     - 694.3
     - 77.9
     - 113.5
     - 12.4
     - 72.6
     - 7.8
   * - Standard cells
     - all
     - 91,184
     - 91,184
     - 1,415.9
     - 464.2
     - 193.6
     - 52.4
     - 119.2
     - 32.4
   * - Macros
     - 
     - 10
     - 10
     - 1,289.0
     - 1,289.0
     - 1,289.0
     - 1,289.0
     - 1,289.0
     - 1,289.0

The SLVT share is 16.20% of the instances and 57.4% of the leakage at SS at the start, and
2.23% and 30.9% at the end. The clock network keeps its 132.7 uW at SS, which is now 28.6%
of the standard cells' leakage. The macros' figure is the kit's typical view at every
corner, so it is an estimate. ``scripts/check_leakage.tcl`` read both reports:

.. code-block:: text

   PASS leakage: standard-cell leakage at SS 464.2 uW, 1415.9 uW at the start, 67.2% lower (target 40%); SLVT 2.23% of instances, 16.20% at the start

Endpoints by setup slack at SS
------------------------------

The same reports count the endpoints of every path group by their worst setup slack at SS,
from the stage's extraction and the routed SDC.

.. list-table:: Endpoints by setup slack at SS, route-11
   :header-rows: 1

   * - Slack (ps)
     - Start
     - Final
   * - below 0
     - 0
     - 0
   * - 0 to 10
     - 33
     - 25
   * - 10 to 25
     - 154
     - 1,449
   * - 25 to 50
     - 946
     - 4,066
   * - 50 to 100
     - 2,637
     - 5,386
   * - 100 to 200
     - 7,320
     - 8,888
   * - 200 to 430
     - 13,056
     - 5,714
   * - 430 and above
     - 18,376
     - 16,994

Sign-off and own checks
-----------------------

The recipe's sign-off step ran ``signoff run signoff/mce_recover.toml -j 10 --record`` on
the recovered database in 63 minutes (00:18 to 01:21 UTC):

.. code-block:: text

   signoff 1.6d: mce-recover (block, asap7); logs in .../signoff/mce-recover
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       25 of 25 items passed, 540 s
   PASS  electrical   13 of 13 items passed, 727 s
   PASS  slack        42 of 42 items passed, 731 s
   PASS  bench        16 of 16 items passed, 1532 s
   PASS  clocks       16 of 16 items passed, 1937 s
   PASS  gatesim      24 of 24 items passed, 2095 s
   PASS  power        4 of 4 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 2562 s
   PASS  ir           2 of 2 items passed, 2634 s
   PASS  mutants      2 of 2 items passed, 2745 s
   PASS  rtl          6 of 6 items passed, 2893 s
   PASS  faults       7 of 7 items passed, 687 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-recover: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The frozen check compared the final database with the ECO stage's routed one and found
``cells_added 0, cells_removed 0, cells_resized 30678, cells_moved 0, nets_rerouted 0``,
with every item (placement, clock tree, pins, pin order, outline, logic and each layer from
V0 to V9) unchanged. The faults check planted the project's seven faults, the flavour
check's ``moved_and_faster`` (one cell moved by three sites and one LVT cell swapped to
SLVT) and the leakage check's ``no_leakage_saved`` among them, and each failed its check.
The lock check compared nothing, since the clone has no copy of the locked limits beside
it, as in release 1.0's runs. The 29 figures went to runs/signoff.csv under
``mce-recover``.

The own checks passed in 2 minutes, except the scan shift, which took about 5, and the
recipe ended at 01:23 UTC with ``9 passed, 0 failed``:

.. code-block:: text

   PASS utilization: 51.4% routed (cells 12811, taps 161, macros 8427 over core 41673 um2; window 50% to 54% for the 52% target)
   PASS vt: SLVT is 2.2% of instances (at most 28%)
   SHIFT PASS: 8 chains
   PASS flavour_only
   PASS leakage: standard-cell leakage at SS 464.2 uW, 1415.9 uW at the start, 67.2% lower (target 40%); SLVT 2.23% of instances, 16.20% at the start

.. list-table:: Sign-off figures of release 1.0 (route-10) and release 1.1 (route-11)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, ``func``
     - +0.019 ps
     - +1.165 ps
   * - Setup at TT and FF, ``func``
     - +75.0 ps, +100.6 ps
     - +68.3 ps, +96.5 ps
   * - Hold at FF, both modes
     - +0.186 ps
     - +0.186 ps
   * - Hold at TT and SS
     - +6.7 ps, +13.6 ps
     - +6.6 ps, +13.4 ps
   * - Worst data slew at SS, TT, FF
     - 264.1, 253.8, 260.1 ps
     - 264, 253.7, 260 ps
   * - Register clock pin slew at TT
     - 35.96 ps
     - 35.50 ps
   * - Port registers from the mean arrival at SS
     - 37.8 ps
     - 37.7 ps
   * - Storm power at TT (``power_mw``)
     - 34.969 mW
     - 34.559 mW
   * - Leakage at TT on the storm (``leakage_power_mw``)
     - 1.575 mW
     - 1.355 mW
   * - Static drop at the storm's power, VDD and VSS
     - 2.32%, 1.89%
     - 2.30%, 1.87%
   * - Static drop at 1.25 times, VDD and VSS
     - 2.91%, 2.36%
     - 2.88%, 2.34%
   * - Cell area, utilization, wire length
     - 12,811 um2, 51.4%, 843,806 um
     - 12,811 um2, 51.4%, 843,806 um
   * - SLVT share of instances
     - 16.2%
     - 2.2%

Sign-off's power figures are at TT on the storm's activity, where the kit's macros give
1.289 mW of the leakage, so the standard cells' part fell from 0.286 to 0.066 mW there. The
drop maps of route-11 are runs/route-11-ir-vdd.png and runs/route-11-ir-vss.png, drawn by
``make ir-maps`` from this run, and its timing excerpt is runs/route-11-timing.rst. The
layout picture from ``make picture-final`` is runs/route-8.png byte for byte, since the
flavours differ only in implant layers, which the picture does not draw.

The release run
---------------

The release run followed on the same database at 01:23 UTC and ended at 02:29 UTC (66
minutes), with ``make handoff HANDOFF_CORES=4`` beside it from 02:20 to 02:32 UTC:

.. code-block:: text

   signoff run signoff/mce_recover.toml -j 10 --release --out build/signoff/release
   PASS  frozen       25 of 25 items passed
   PASS  slack        42 of 42 items passed, 677 s
   PASS  rtl          6 of 6 items passed, 3073 s
   PASS  faults       7 of 7 items passed, 848 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mce-recover: 30 passed; not applicable: lock, antenna, rebuilt, levels

Its record check compared the run's figures with the ``mce-recover`` rows of
runs/signoff.csv, which the judgement had written. CI (``.ci/run``) ran beside it on a
fresh clone of commit a4400f3, which differs from c1edcae in documents, records and the
timing excerpt's script only, with an empty home folder, and ended with ``4 passed, 0
failed``. The release run took 3 minutes longer than the judgement.

``make handoff`` built all twelve views from route-11's final database: GDS, LEF, Liberty
and SPEF at SS, TT and FF, the netlists with and without supplies, and the SDC of each
mode. ``make pin-order`` wrote the order port table, which is line for line the one in
doc/integration.rst, since the recovery moved no pin.

.. list-table:: Stage times of route-11's second call, 10 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Extraction of the ECO database
     - 1 min
   * - Recovery (4 batches and the hold pass, three corners)
     - 23 min
   * - Finishing and GDS
     - 14 min
   * - Leakage reports of the start and the final database
     - 7 min each, after the stopped first attempt of 30 minutes
   * - Sign-off run
     - 1 h 03 min
   * - Own checks
     - 7 min
   * - Release run
     - 1 h 06 min, beside CI and the hand-off views

Open items
----------

- ``order_rate_full_book``, as in release 1.0: 1,610.9 cycles a request on a nearly full
  book with deep cancels, a listed limitation of the singly linked record.
- No ``make signoff`` of the release commit from an empty build folder has ended. The
  stages up to the ECO stage of route-11 come from route-10's clean build of 06ac613,
  whose inputs are unchanged, and the rest from the second call described above. Route-12,
  the clean build of 2f7d83b in three calls, has run its first call to global routing
  (above); detailed routing, the ECO stage, the recovery and the sign-off are still to run.
- Setup at SS (+1.2 ps) and hold at FF (+0.186 ps) keep little margin. After the recovery
  1,474 endpoints lie between 0 and 25 ps at SS, against 187 at the start.
- The clock network keeps its flavours by rule and now carries 28.6% of the standard
  cells' leakage at SS (132.7 uW).
