route-8: data slew and hold repaired on the split tree before detailed routing
===============================================================================

route-8 is ``make signoff NUM_CORES=10`` in a fresh clone of the repository, with build/
linked to an empty folder, like route-7. The RTL is that of route-7.

The clone started at commit 97972f2. Its split step repaired hold after the incremental
route without legalizing or routing the new buffers. The run was stopped in the global
route's repair, before the step was read, and ``make signoff`` was started again in the
same clone at afa39ea (its first action empties the build folder). Two trials of the step
on route-7's clock tree in sessions of their own (5 threads, below) then changed it, and
the clone was brought to 7c91317 during synthesis and to 41c4420 while the run was held
with SIGSTOP for about 3 minutes at the end of the global route, just before the step was
read. The step is read by no earlier stage, so the whole run used the inputs of 41c4420.

Trials of the split step on route-7's clock tree
-------------------------------------------------

Each trial reran the global route stage from route-7's ``4_cts.odb`` with the step as
committed. Up to the step every figure repeats route-7 (97 clock driver copies, worst copy
input 329.9 ps on the estimate).

.. list-table::
   :header-rows: 1

   * - Step at
     - Data slew change
     - Hold at FF on the estimate, before and after
     - Result
   * - afa39ea
     - 174 copies of drivers of nets with a load over 200 ps, the far half of the loads on
       each copy
     - -66.1 ps, +4.8 ps (408 hold buffers)
     - the copies moved the long wire to the driver's input net: 406.9 ps at
       ``data_split_copy_59/A``; dropped
   * - 7c91317
     - repair_design again at a 35% slew margin: 388 buffers on 222 nets; setup at SS on
       the estimate -13.4 ps before, -8.8 ps after
     - -66.1 ps, -10.1 ps (443 hold buffers; +5.0 ps in the repair's own last line)
     - hold repaired in rounds from 41c4420

The repair reads its new buffers' wires before they are legalized and routed, so hold read
15 ps worse after the incremental route than in the repair's own last line. From 41c4420
the step repeats the repair, up to three rounds, while hold reads below zero.

Global route of route-8
-----------------------

.. code-block:: text

   post_grt: 97 driver copies
   post_grt: worst copy input slew 329.9 ps
   post_grt: before the data slew repair, setup at slow -13.4 ps, worst slew 329.9 ps at clock_split_buffer_18/A
   post_grt: 388 cells added by the data slew repair
   post_grt: after the data slew repair, setup at slow -8.8 ps, worst slew 329.9 ps at clock_split_buffer_18/A
   post_grt: hold before at slow -14.9 ps
   post_grt: hold before at fast -66.1 ps
   post_grt: 443 cells added by the hold repair after round 1
   post_grt: hold after round 1 at fast -10.1 ps
   post_grt: 445 cells added by the hold repair after round 2
   post_grt: hold after round 2 at slow 19.5 ps
   post_grt: hold after round 2 at fast 5.0 ps

The global route had no overflow (1,024,146 um before the step, as in route-7). The flow's
own repairs at global route repeat route-7: 219 slew buffers on 95 nets and 278 hold
buffers. The data slew repair took 388 buffers on 222 nets and the hold repair 445 in two
rounds (237 s and 25 s). The worst slew on the estimate after the step is the input of a
clock copy, 329.9 ps, as in route-7, where it did not reach the limit at sign-off.

Detailed routing, ECO and finishing
-----------------------------------

Detailed routing ended with no violation after five optimization passes (44,623, 7,701,
5,942, 225, 3 and 0 violations), in 2 h 03 min on 10 threads with a peak of 37.6 GB. The
ECO stage read the routed wires' extraction:

.. code-block:: text

   eco: before setup -27.1 ps, tns -1723.5 ps, hold at fast -1.1 ps
   eco: 0 clock drivers swapped for slew
   eco: pass 1, 583 swaps, setup 0.0 ps, tns 0.0 ps, hold at fast -1.1 ps
   eco: hold pass 1, 1 swaps, setup 0.0 ps, tns 0.0 ps, hold at fast 0.2 ps
   eco: 0 drivers swapped for slew
   eco: after setup 0.0 ps, tns 0.0 ps, hold at fast 0.2 ps

Hold at FF on the routed wires read -1.1 ps before the ECO stage, against -28.0 ps in
route-7, so the repair on the split tree held through routing. No data net came within
3 ps of the slew limit, so the stage's slew swap had nothing to do (route-7: one driver).

Stage times with 10 threads: synthesis 2 min, floorplan 3 min, placement 15 min, clock
tree 11 min, global route 36 min (about 3 of them held), detailed route 2 h 03 min, ECO
stage 3 min, finishing and GDS 8 min, sign-off run 29 min, own checks 4 min. From the
second start in the empty folder to the end of ``make signoff`` took 3 h 53 min.

Sign-off
--------

``signoff run signoff/mce.toml --record`` ran from ``make signoff`` and judged every check.
Every item of the design passed. The verdict was SIGNOFF FAIL only because the two rows of
signoff/pending written after route-7 no longer matched a failure:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 568 s
         fail pending/*: nothing fails under the pending row mce:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 571 s
         fail pending/*: nothing fails under the pending row mce:slack: remove the row
   SIGNOFF FAIL mce (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

Both rows were removed (commit a1e6988), and the same command was run again on the same
build; runs/release-1.0.rst records that judgment and the release run.

The figures of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - route-7
     - route-8
   * - Setup at SS, ``func`` (ps)
     - +5.2
     - +0.019 (``u_buy_book/select[4]`` to the clock gate enable of ``entry[12]``)
   * - Hold at FF (ps)
     - -18.6 (22 endpoints)
     - +0.186 (``u_buy_book/live_count[3]`` to the scan input of ``u_fill/core_busy``);
       +6.7 at TT, +13.6 at SS
   * - Data slew, worst (ps, limit 320)
     - 332.2 at FF (25 pins over)
     - 264.1 at SS, 253.8 at TT, 260.1 at FF (``u_buy_book/place15248/A``), no pin over
   * - Clock pins over 60 ps at TT, worst
     - 0, 35.98 ps
     - 0 of 12,697, 35.96 ps
   * - Port skew at SS (ps, limit 62.5)
     - 34.1
     - 37.8
   * - Power over the storm's window (mW)
     - 34.96
     - 34.97 (macros 22.88)
   * - Static drop, VDD and VSS (limit 2.4%)
     - 2.32%, 1.88%
     - 2.32% (16.3 mV), 1.89% (13.2 mV); at 1.25 times 2.91% and 2.36%
   * - Cells in the routed database, cell area
     - 90,478, 12,715 um2
     - 91,311, 12,811 um2
   * - Standard cells over the core outside the macros
     - 38.7%
     - 39.0% (51.4% with taps and macros)
   * - SLVT share of instances
     - 16.3%
     - 16.2%
   * - Verdict
     - FAIL (slack, electrical)
     - FAIL (two stale pending rows), every design item passed

The own checks of ``make signoff`` passed: floorplan and scan targets, the Vt mix, the
routed utilization and the scan shift of all eight chains (the step line read "5 passed,
1 failed", the failed step being the sign-off verdict above). DRC, LVS, equivalence, the
RTL check, the gate-level runs, the mutation check, coverage and the faults passed.
runs/route-8.png is the routed layout, runs/route-8-ir-vdd.png and runs/route-8-ir-vss.png
the drop maps at 1.25 times the storm's power (``make ir-maps``), and
runs/route-8-timing.rst the worst paths of every mode and corner
(``make timing-excerpt``).

Setup at SS and hold at FF are met with almost no margin (0.019 ps and 0.186 ps): the ECO
stage swaps until the worst path reaches zero, and the hold repair's 5 ps margin on the
estimate was spent by the routed wires. A change anywhere in the flow can turn either
into a small miss.

The timing excerpt first stopped on the setup item, which sign-off writes in exponent form
(``1.9e-05 ns``) below 1e-4 ns; scripts/timing_excerpt.tcl now reads that form.

Attempts at hold at FF after the leaf split:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold at FF at sign-off
   * - route-7
     - none after the split; ECO swaps to slower cells
     - -18.6 ps on 22 endpoints
   * - route-8
     - hold repaired on the split tree in rounds, each legalized and routed
     - +0.186 ps, none missing

Attempts at data slew:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst data slew at sign-off
   * - route-7
     - flow's repair at a 20% margin; ECO driver swap
     - 332.2 ps at FF, 25 pins over
   * - trial, afa39ea
     - driver copies for the far loads
     - not routed: 406.9 ps at a copy's input on the estimate
   * - route-8
     - repair again at a 35% margin after the split
     - 264.1 ps at SS, no pin over
