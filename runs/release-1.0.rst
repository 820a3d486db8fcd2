Release 1.0
===========

Release 1.0 is the final database of route-8 (runs/route-8.rst), judged by ``signoff run
signoff/mce.toml`` and by the same command with ``--release``, at commit a1e6988 of the
repository, whose flow inputs are those of 41c4420.

The run
-------

``make signoff NUM_CORES=10`` ran in a fresh clone with build/ linked to an empty folder.
It started at 10:26 UTC and ended at 14:19 UTC (3 h 53 min). The split step after global
routing was brought to its final form during the run, before the stage that reads it, as
runs/route-8.rst describes; no earlier stage reads that file.

.. list-table:: Stage times, 10 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2 min
   * - Floorplan, macros, taps, grid
     - 3 min
   * - Placement (global, resize, detailed)
     - 15 min
   * - Clock tree
     - 11 min
   * - Global route with the split step (about 3 min of it held)
     - 36 min
   * - Detailed route
     - 2 h 03 min (peak 37.6 GB)
   * - ECO stage
     - 3 min
   * - Finishing and GDS
     - 8 min
   * - Sign-off run
     - 29 min
   * - Own checks (floorplan and scan, Vt mix, routed utilization, scan shift)
     - 4 min

Its sign-off run gave SIGNOFF FAIL with 26 checks passed. Every item of the design passed;
the two failing checks, slack and electrical, failed only on rows of signoff/pending that
no longer matched a failure (``nothing fails under the pending row mce:slack: remove the
row``, and the same for ``mce:electrical``). The own checks passed, so the step line read
"5 passed, 1 failed".

Judgement and release run
-------------------------

With both rows removed (commit a1e6988), the same build was judged again:

.. code-block:: text

   signoff run signoff/mce.toml -j 7 --record --out build/signoff/mce
   SIGNOFF PASS mce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

It took 47 minutes, with the first release run, the CI run and ``make handoff`` beside it.
That first release run stopped with ``ERROR routing``: the kernel's out-of-memory killer
ended one tile of the routing check (``openroad exited with -9``) while all four ran
together. It was stopped and started again after the routing check of the judgement had
finished:

.. code-block:: text

   signoff run signoff/mce.toml -j 6 --release --out build/signoff/release
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The release run took 53 minutes (15:08 to 16:01 UTC), with the judgement's last checks
and a CI run beside it. Its record check compared the run's figures with
runs/signoff.csv, which the judgement had written, and all 31 matched.

Open items
----------

- ``order_rate_full_book``: on a nearly full book with deep cancels, 1,610.9 cycles a
  request against 4 (bench ``full`` with ``+book_stream=100``), a listed limitation of the
  singly linked record. It is the only row left in signoff/pending; no check of sign-off
  judges it.
- Setup at SS (+0.019 ps) and hold at FF (+0.186 ps) are met with almost no margin.
- The release was judged on route-8's build, not on a further ``make signoff`` from a clean
  checkout of a1e6988. Such a repeat is expected to give the same database, since a1e6988
  changes no file that the flow reads. The repeat below (route-9) reproduced route-8
  through the third pass of detailed routing and was then stopped, since it could not end
  within the time left on its machine. A second repeat (route-10, below) from a clean
  checkout of 06ac613 ran its flow to GDS with route-8's figures, but its sign-off run had
  not ended when this record was written, so the repeat's verdict is still open, and so is
  ``signoff run --release`` on its database.

Hand-off views
--------------

``make handoff`` on route-8's final database (12 minutes, 4 threads) built the GDS, the LEF,
Liberty at SS, TT and FF (each corner in a session of its own), SPEF at each corner, the
netlist with and without supplies and the SDC of each mode (doc/integration.rst, Views).
``make ir-maps`` drew the drop maps (runs/route-8-ir-vdd.png and runs/route-8-ir-vss.png),
``make timing-excerpt TIMING_RUN=route-8`` wrote runs/route-8-timing.rst and ``make
pin-order`` wrote the order port table, which matches the one in doc/integration.rst.

The repeat from a clean checkout (route-9)
------------------------------------------

``make signoff NUM_CORES=10`` started at 19:15 UTC on 2026-12-24 in a fresh clone of commit
e818a79 with build/ linked to an empty folder, on a machine with slower cores than
route-8's (Intel Xeon at 2.0 GHz, 15 cores, 47 GB), with a CI run beside it for its first
54 minutes. No file was changed during the run. It did not end: it was stopped in the fourth
pass of detailed routing at 01:39 UTC, 6 h 23 min after the start, because it could not end
within the time left on the machine, and a CI run of the final commit took its place. What it showed, read from its
logs:

- The flow's own repairs at global route gave 219 slew buffers on 95 nets and 278 hold
  buffers, and the split step printed the same lines as route-8 (runs/route-8.rst, Global
  route of route-8): 97 driver copies, worst copy input slew 329.9 ps, setup at SS on the
  estimate -13.4 ps before and -8.8 ps after 388 slew buffers, hold at FF -66.1 ps, -10.1
  ps after round 1 and +5.0 ps after round 2 (445 buffers).
- Detailed routing's first three passes left 44,623, 7,701 and 5,942 violations, as in
  route-8, with 843,564 um of wire after the third.

.. list-table:: Stage times of route-9, 10 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min
   * - Floorplan, macros, taps, grid
     - 5 min
   * - Placement (global, resize, detailed), with the CI run beside it
     - 27 min
   * - Clock tree
     - 18 min
   * - Global route with the split step
     - 62 min
   * - Detailed route, passes 0, 1 and 2
     - 1 h 18 min, 1 h 33 min and 1 h 12 min (peak 37.3 GB); pass 3 not finished

Route-8 took 2 h 03 min for its whole detailed route, so this machine takes about twice as
long, and the whole ``make signoff`` about 7 to 7.5 hours. A repeat on such a machine has to
start at the beginning of the machine's time with nothing beside it, at the same 10
threads, since the flow's results are repeatable only at a fixed thread count.

The repeat to its end (route-10)
--------------------------------

``make signoff NUM_CORES=10`` started at 03:18 UTC on 2026-12-25 in a fresh clone of commit
06ac613 with build/ linked to an empty folder, on a machine of route-9's kind (Intel Xeon
at 2.0 GHz, 15 cores, 47 GB), with nothing else running beside it. Commit 06ac613 changes
no file that the flow reads since 41c4420, the flow of route-8. No file was changed during
the run. Read from its log at 11:03 UTC, while its sign-off run was still running:

- Its log, with run times, memory figures and the stage summary's file hashes left out
  and the clone's path written alike, is line for line that of route-9 (13,468 lines)
  through global routing and the first two passes of detailed routing, the last that
  route-9 finished: the flow's own repairs at global route (219 slew buffers on 95 nets),
  the split step's 97 driver copies, setup at SS on the estimate -13.4 ps before and
  -8.8 ps after 388 slew buffers on 222 nets, and hold at FF -10.1 ps after round 1 (443
  buffers) and +5.0 ps after round 2 (445 buffers).
- Detailed routing left 44,623, 7,701, 5,942, 225, 3 and 0 violations after its six passes, as in route-8, and
  the ECO stage printed the lines of route-8 (runs/route-8.rst):

  .. code-block:: text

     eco: before setup -27.1 ps, tns -1723.5 ps, hold at fast -1.1 ps
     eco: 0 clock drivers swapped for slew
     eco: pass 1, 583 swaps, setup 0.0 ps, tns 0.0 ps, hold at fast -1.1 ps
     eco: 583 cells swapped to a faster threshold voltage
     eco: hold pass 1, 1 swaps, setup 0.0 ps, tns 0.0 ps, hold at fast 0.2 ps
     eco: 1 cells swapped to a slower threshold voltage
     eco: 0 drivers swapped for slew
     eco: after setup 0.0 ps, tns 0.0 ps, hold at fast 0.2 ps

- The step "flow to GDS" of ``make signoff`` passed at 10:15 UTC, and the step
  "sign-off" started.
- By 11:03 UTC the sign-off run had printed 25 checks as passed (placement, size, design, structure, crossings, equiv, grid, coverage, lvs, electrical, parasitics, slack, corners, bench, macros, exceptions, constrained, clocks, sdc, gatesim, power, routing, drc, ir, mutants), and none had failed;
  frozen, lock, rebuilt, antenna were not applicable (the clone has no copy of the locked limits beside it, so lock
  compared nothing, as in route-8's run). The other checks, the verdict and the own checks
  after it had not ended.

.. list-table:: Stage times of route-10 so far, 10 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min
   * - Floorplan, macros, taps, grid
     - 4 min
   * - Placement (global, resize, detailed)
     - 21 min
   * - Clock tree
     - 16 min
   * - Global route with the split step
     - 49 min
   * - Detailed route
     - 5 h 06 min, pin access and fill cells included (peak 37.7 GB)
   * - ECO stage
     - 4 min
   * - Finishing and GDS
     - 12 min
   * - Sign-off run
     - not ended at 11:03 UTC
