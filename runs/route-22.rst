Route-22: the clock tree's leaf split, and the global routing stage without its slew blow-up
============================================================================================

Route-22 is the layout of commit 94fb5b6, whose RTL, constraints and flow configuration are
those of route-21 (commit 1dd1745). The commit adds a clock leaf split at the clock tree
stage and shares the split's procedures with the global routing stage
(``flow/leaf_split.tcl``, ``flow/post_cts.tcl``, ``flow/post_grt.tcl``).

How it was built
----------------

- Synthesis, floorplan and placement are route-21's, from the first call of its ``make
  signoff``: the build folder was copied, and no file that those stages read differs
  between 1dd1745 and 94fb5b6.
- The clock tree stage ran with ``make orfs-do-cts NUM_CORES=8`` (16:11 to 16:34 UTC on
  2026-12-27) and the global routing stage with ``make orfs-do-grt NUM_CORES=6`` (16:35 to
  17:25 UTC), in a clone whose flow files are those of 94fb5b6.
- ``make signoff NUM_CORES=12 SIGNOFF_FLOW='$(ORFS) $(RESULTS)/5_route.odb && $(MAKE)
  --no-print-directory eco'``, the continuation that the README gave, passed the four-state
  simulation and then failed before detailed routing began: the override reaches the flow's
  own make, and its detailed routing step stopped with ``make --no-print-directory eco:
  command not found``. The README now gives ``make orfs-route``, ``make eco`` and ``make
  signoff SIGNOFF_FLOW=true`` instead.
- Detailed routing and the ECO stage then ran with ``make orfs-route NUM_CORES=12 && make
  eco NUM_CORES=12``, from 17:38 to 21:13 UTC.

The cause of route-21's slew blow-up
------------------------------------

Route-21's global routing stage ended its data slew repair with 1,350.1 ps of slew at
``u_sell_book/entry[17].u_tail_gate/wire24198/A`` and setup at -1,098.5 ps. The steps of
that stage were run again on route-21's clock tree database, with the figures read after
each one (setup at SS, worst slew):

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Setup at SS (ps)
     - Worst slew (ps)
   * - After the clock leaf split, before the data slew repair
     - -205.3
     - 617.7
   * - Right after ``repair_design``, before legalization, on the global route's estimate
     - -673.1
     - 868.8, on a net driven by one of the repair's new buffers
   * - After legalization, on the placement estimate
     - -95.7
     - 236.0
   * - After the incremental global route (the stage's own sequence)
     - -1,098.5
     - 1,350.1, route-21's figures
   * - The same database after a fresh global route
     - -85.8
     - 304.5

The nets that the repair had changed held 244 to 330 guide boxes for one to 18 loads after
the incremental global route, and read far slower than on a fresh route of the same
placement. The cause of route-21's blow-up is therefore the routes that the incremental
global route gives the repaired nets, not the repair's buffering. A second global route of
the whole design in the same session also works: 1,122,451 um against 1,116,139 um of the
first, setup -97.7 ps against -85.8 ps, no overflow.

The clock tree's leaf split
---------------------------

The tree builder puts a leaf buffer at a branch point of its tree rather than among its
registers. In route-21's tree the gated cursor leaf ``clknet_1_1_0`` of buy entry 12 stood
43 to 48 um from each of its 15 registers, and 161 leaves reached a register more than
30 um away. The global routing stage's split then made 204 driver copies, whose inputs read
up to 470.1 ps, and moved the clock arrivals under data paths that the clock tree's repair
had met: hold at the global route's estimate went from -35.6 ps before the split to
-118.1 ps after it. The clock tree stage now splits every leaf that reaches a register more
than 30 um from its driver before its own repair, which then meets setup and hold on the
tree that will be routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-21 (commit 1dd1745)
     - Route-22 (commit 94fb5b6)
   * - Leaves split at the clock tree stage
     - none
     - 161 leaves, 173 driver copies, 40 drivers moved
   * - Setup after the clock tree's repair, 20 ps margin (ps)
     - -23.0 (102 endpoints, worst ``u_buy_book/engine_record[56]``)
     - -17.3 (107 endpoints, worst ``u_report/slot[0].u_gate/u_icg/ENA``)
   * - Hold after the clock tree's repair (ps), hold buffers
     - +5.0, 788
     - +5.0, 819
   * - Global route wire, extra iterations
     - 1,149,532 um, 5
     - 1,118,842 um, 15, no overflow
   * - Worst register clock slew on the global route's estimate before its split
     - 107.7 ps
     - 79.9 ps
   * - Driver copies of the global routing stage's split, worst copy input slew
     - 204, 470.1 ps
     - 56, 109.0 ps
   * - Setup at SS before the data slew repair (ps)
     - -205.3, worst slew 617.7 ps
     - -184.0, worst slew 483.4 ps
   * - Cells added by the data slew repair
     - 1,025
     - 802
   * - Setup at SS after the data slew repair (ps)
     - -1,098.5, worst slew 1,350.1 ps
     - -149.3, worst slew 254.1 ps
   * - Setup at SS after the stage's timing repair (ps)
     - not reached
     - -34.2 (209 endpoints under the 20 ps margin, worst ``u_sell_book/engine_record[34]``),
       301 cells added
   * - Hold at the start of the hold rounds (ps)
     - not reached
     - +20.7 at SS, +5.0 at FF; the rounds added no cell
   * - Worst data slew at the end of the stage
     - not reached
     - 274.7 ps

Route-22's incremental global routes gave no net a slew that stands out (254.1 ps after the
data slew repair, 274.7 ps at the end), but the stage still uses them, and the weakness
stays (README, Known limitations). At the end of the stage the macros' half-cycle paths
read (``post_grt: macro`` lines): buy banks' inputs -34.0, -16.2, -31.9 and -29.6 ps, buy
bank 3's read -23.3 ps, sell bank 3's read -34.2 ps; every other macro side is met.

The stage's figures come from its incremental routes, which need not read as a fresh route
does. Two reads with fresh routes:

- Route-22's global-route database routed again from scratch (a session of its own, 3
  threads) reads setup -79.5 ps against the stage's -34.2 ps, hold -3.0 ps, and 29 pins
  over the 320 ps slew limit, the worst 400.8 ps on ``u_sell_book/net20817`` (24 loads, 70
  um from a BUFx5). The worst setup endpoints are the address inputs of buy banks 2 and 3
  (-79.5 and -77.2 ps), half-cycle paths, then sell entry 2's head clock gate enable
  (-55.2 ps); 183 endpoints fail.
- A trial of the stage that routes the whole design again after each edit, in place of the
  incremental route, ran on route-22's clock tree database (8 threads, 17:03 to 18:03 UTC).
  It made 66 driver copies (worst input slew 95.5 ps) and read -131.4 ps before the data
  slew repair, -123.0 ps after it (784 cells, worst slew 315.4 ps), -60.6 ps after the
  timing repair (285 cells, worst slew 362.3 ps), -60.1 ps after a second setup repair (69
  cells), and hold -8.3 ps at FF before its hold rounds. It was stopped in its first hold
  round, because detailed routing needed its memory (34.8 GB of 47), so its end was not
  reached.

So the global routing stage does not meet setup on a fresh route, and the slew repair does
not hold the data slew under the limit once the timing repair has run. Detailed routing
(under way) and the extraction of the ECO stage give the figures that count.

runs/route-22.png is the placement at the end of the global routing stage.

Detailed routing and the ECO stage
----------------------------------

Detailed routing took 3 hours 31 minutes at 12 threads (12,636 s, peak 40.7 GB of the
machine's 47). It left 55,309 violations after its first pass, then 10,965, 9,710, 487 and
21, then 13 after each of two guide-tile passes, most of them spacing on the upper clock
nets of gated head and cursor clocks of the sell book, which carry the tree's non-default
rule (the router's report after its fifth pass), then 1, 1 and 0 after three stubborn-tile
and guide-tile passes: 928,129 um of wire and 1,348,064 vias.

The ECO stage read the routed wires' extraction:

.. code-block:: text

   eco: before setup -62.7 ps, tns -3219.7 ps, hold at fast -3.9 ps
   eco: 531 cells swapped to a faster threshold voltage
   eco: 15 cells swapped to a slower threshold voltage
   eco: after setup -48.2 ps, tns -986.6 ps, hold at fast 0.1 ps

On the ECO stage's database with the same extraction (a session of its own, 8 threads),
the worst setup endpoints at SS are the sell book's engine record register, fed by the
banks' read data: ``u_sell_book/engine_record[34]`` at -48.2 ps, engine_record[29] at
-38.3 ps and engine_record[36] at -33.9 ps, then other bits of it and of the refill record
register; every one of the 60 worst endpoints listed fails. The worst data slew at SS is 279.4 ps, under
the 320 ps limit, so the 29 pins over the limit on the fresh global route did not come
back once routed. runs/route-22-routed.png is this database with its signal and clock
wires.

Setup at SS misses by 48.2 ps after the ECO's threshold-voltage swaps, which cannot close
it, so this database cannot pass sign-off and the leakage recovery and sign-off run were
not started on it. The global route's fresh-route figure (-79.5 ps) was the closer guide
to the routed result than the stage's own (-34.2 ps).

Not run: the leakage recovery, GDS and the sign-off run.
