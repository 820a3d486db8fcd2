Release 1.0
===========

Release 1.0 is commit 06ac613 of the repository with the final database of route-10: one
``make signoff NUM_CORES=10`` in a fresh clone of that commit with build/ linked to an empty
folder. Its sign-off run gave SIGNOFF PASS (28 passed), the project's own checks passed,
and ``signoff run signoff/mce.toml --release`` on the same database gave SIGNOFF PASS
(29 passed, the release bars and the record check included). The flow inputs of
06ac613 are those of 41c4420, the flow of route-8, and route-10 gave route-8's figures
throughout: the same 29 figures in runs/signoff.csv, the same drop maps, layout picture,
order port table and timing excerpt.

The step "sign-off" of route-10's ``make signoff`` was cut by the end of its machine
session after the flow to GDS had passed. It was run again, in the next session on the
same machine, by the same recipe with the flow step left out, on the build folder that the
flow had left untouched. The run below says so step by step.

The release run (route-10)
--------------------------

``make signoff NUM_CORES=10`` started at 03:18 UTC on 2026-12-25 in a fresh clone of commit
06ac613 with build/ linked to an empty folder, on a machine with Intel Xeon cores at 2.0
GHz (15 cores, 47 GB), with nothing else running beside it. No file that the flow reads
was changed during the run.

- Its log, with run times, memory figures and the stage summary's file hashes left out
  and the clone's path written alike, is line for line that of route-9 (13,468 lines)
  through global routing and the first two passes of detailed routing, the last that
  route-9 finished: the flow's own repairs at global route (219 slew buffers on 95 nets),
  the split step's 97 driver copies, setup at SS on the estimate -13.4 ps before and
  -8.8 ps after 388 slew buffers on 222 nets, and hold at FF -10.1 ps after round 1 (443
  buffers) and +5.0 ps after round 2 (445 buffers).
- Detailed routing left 44,623, 7,701, 5,942, 225, 3 and 0 violations after its six
  passes, as in route-8, and the ECO stage printed the lines of route-8 (runs/route-8.rst):

  .. code-block:: text

     eco: before setup -27.1 ps, tns -1723.5 ps, hold at fast -1.1 ps
     eco: 0 clock drivers swapped for slew
     eco: pass 1, 583 swaps, setup 0.0 ps, tns 0.0 ps, hold at fast -1.1 ps
     eco: 583 cells swapped to a faster threshold voltage
     eco: hold pass 1, 1 swaps, setup 0.0 ps, tns 0.0 ps, hold at fast 0.2 ps
     eco: 1 cells swapped to a slower threshold voltage
     eco: 0 drivers swapped for slew
     eco: after setup 0.0 ps, tns 0.0 ps, hold at fast 0.2 ps

- The step "flow to GDS" passed at 10:15 UTC, 6 h 56 min after the start, and the step
  "sign-off" started ``signoff run signoff/mce.toml -j 10 --record``. When the machine
  session ended, at about 11:18 UTC, and stopped the run, it had printed 27 checks as
  passed and none as failed, with faults still running.
- In the next session, with the clone and its build folder kept, the recipe's remaining
  steps ran at 12:02 UTC by ``make signoff NUM_CORES=10 SIGNOFF_FLOW=true``: the same
  recipe, with the flow step's command replaced by ``true``, so that it did not touch the
  flow's results (its "flow to GDS: PASS" line there stands for nothing but that). The
  sign-off run judged the database in full, 59 minutes from 12:02 to 13:01 UTC:

  .. code-block:: text

     signoff run signoff/mce.toml -j 10 --record --out build/signoff/mce
     PASS  slack        42 of 42 items passed, 1216 s
     PASS  rtl          6 of 6 items passed, 2951 s
     PASS  faults       5 of 5 items passed, 600 s
     N/A   record       29 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS mce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

  The lock check compared nothing, since the clone has no copy of the locked limits beside
  it, as in route-8's run. The 29 figures that it wrote to runs/signoff.csv are those of
  route-8 to the last digit: the file was rewritten and git shows no difference from the
  committed one (setup +0.019 ps at SS, hold +0.186 ps at FF, cell area 12,811 um2, wire
  843,806 um, storm power 34.969 mW).
- The own checks then passed in 7 minutes (13:01 to 13:08 UTC), and the recipe ended
  with ``6 passed, 0 failed``:

  .. code-block:: text

     == floorplan and scan targets: PASS
     == Vt mix: PASS
     == routed utilization: PASS
     == scan shift simulation: PASS

- The release run followed on the same database:

  .. code-block:: text

     signoff run signoff/mce.toml -j 10 --release --out build/signoff/release
     PASS  faults       5 of 5 items passed, 820 s
     PASS  record       31 of 31 items passed, 0 s
     SIGNOFF PASS mce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

  It took 63 minutes (13:08 to 14:11 UTC), with ``make handoff`` beside it from 13:17 to
  13:30 UTC. Its record check compared the run's figures with runs/signoff.csv, which
  the judgement had written.

.. list-table:: Stage times of route-10, 10 threads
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
   * - Sign-off run (second call, see above)
     - 59 min
   * - Own checks (floorplan and scan, Vt mix, routed utilization, scan shift)
     - 7 min
   * - Release run
     - 1 h 03 min

The whole ``make signoff`` thus takes about 8 h 02 min on this machine, longer than one of
its sessions; route-8 took 3 h 53 min on a faster one.

Hand-off views of the release
-----------------------------

On route-10's final database, ``make handoff HANDOFF_CORES=4`` built all twelve views in 13
minutes (GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlists with and without supplies
and the SDC of each mode). From the same database and its sign-off output:

- ``make ir-maps`` drew the VDD and VSS maps at 1.25 times the storm's power; both files
  are byte for byte runs/route-8-ir-vdd.png and runs/route-8-ir-vss.png, so they are not
  committed again.
- ``make picture-final`` drew the routed layout; the file is byte for byte runs/route-8.png.
- ``make pin-order`` wrote the order port table; it is line for line the table in
  doc/integration.rst.
- ``make timing-excerpt TIMING_RUN=route-10`` wrote runs/route-10-timing.rst, the release's
  timing excerpt; apart from the run's name and the line breaks of its opening sentence it
  is runs/route-8-timing.rst.

Open items
----------

- ``order_rate_full_book``: on a nearly full book with deep cancels, 1,610.9 cycles a
  request against 4 (bench ``full`` with ``+book_stream=100``), a listed limitation of the
  singly linked record. It is the only row left in signoff/pending; no check of sign-off
  judges it.
- Setup at SS (+0.019 ps) and hold at FF (+0.186 ps) are met with almost no margin.
- Route-10's ``make signoff`` ran its flow and its judgement in two calls of the same
  recipe, because the whole run does not fit in one session of its machine. A single
  uninterrupted call needs a machine like route-8's (about 4 hours) or a session longer than
  about 8 hours.

First judgement (route-8)
-------------------------

Before route-10, the release was judged on the final database of route-8 (runs/route-8.rst)
at commit a1e6988, whose flow inputs are those of 41c4420.

The run of route-8
~~~~~~~~~~~~~~~~~~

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

Judgement and release run of route-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Hand-off views of route-8
~~~~~~~~~~~~~~~~~~~~~~~~~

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
