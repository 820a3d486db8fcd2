Route-23 to route-26: trials of the global routing stage's route and of the half-cycle paths
============================================================================================

The machine of route-22 was replaced, and route-22's build folder with it. Route-23 to
route-26 start from an empty build folder on the new machine and end at the global routing
stage. They are trials of three changes, each judged at the end of the global routing stage
(route-26 was stopped before its end); none was taken to detailed routing, which takes
about 3.5 hours at 12 threads and leaves no memory for a second run beside it. No trial
came near sign-off at that end point: route-23 read 16 ps better than a fresh route of
route-22's stage output, less than the spread between the trials, and the stage did not
converge under fresh routes. So the flow keeps route-22's behaviour, and the three changes
stay in the tree as settings that are off by default:

.. list-table::
   :header-rows: 1

   * - Setting (default)
     - What it does
     - Runs
   * - ``GRT_FRESH_ROUTE`` (0)
     - with 1, the global routing stage routes the whole design again after each repair
       (the data slew repair, the timing repair and each hold round) instead of the
       incremental route of the changed nets; with 2, only after the data slew and timing
       repairs, and the hold rounds are routed incrementally (``flow/post_grt.tcl``)
     - route-23 to route-25 with 1, route-26 with 2
   * - ``HALF_CYCLE_MARGINS`` (0 0 0)
     - a setup margin in ps on the paths between opposite edges of ``clk`` (the banks'
       and queues' address, write and read paths) in the timing repairs after placement,
       after the clock tree and after global routing, on top of the flow's own margin; the
       constraints are put back before each stage writes its database
       (``flow/half_cycle.tcl``)
     - route-24 to route-26, with 60 40 20
   * - ``MACRO_TAP_KEEP`` (0)
     - with 1, each macro's clock inverter ends on the clock tap, of those it was measured
       on during the tap choice, whose worse side (reads or inputs) read best
       (``flow/macro_clock.tcl``)
     - route-25 and route-26

The settings are read from the environment, so ``make place HALF_CYCLE_MARGINS="60 40 20"``
and the same on each later stage repeat a run. Route-23 to route-25 used copies of the tree
whose scripts had the trial's change built in, with the same code as the settings switch on;
route-26 ran the committed scripts with the settings given on the command line.

How they were built
-------------------

- Route-23: ``make place NUM_CORES=10`` of commit 707226b from an empty build folder
  (21:51 to 22:30 UTC on 2026-12-27), then the clock tree stage with ``make orfs-do-cts
  NUM_CORES=8`` (22:38 to 23:35) and the global routing stage with ``make orfs-do-grt
  NUM_CORES=5`` and the fresh route (23:35 to 01:58).
- Route-24: route-23's synthesis, floorplan and global placement, copied, then the detailed
  placement stage with its repair (``make orfs-do-3_5_place_dp NUM_CORES=10``, 22:35 to
  22:54), the clock tree stage at 8 threads (22:54 to 23:42) and the global routing stage at
  6 threads (23:42 to 01:36).
- Route-25: route-24's placement, copied, then the clock tree stage at 8 threads (23:21 to
  00:07) and the global routing stage at 6 threads (00:07 to 02:11).
- Route-26: route-25's clock tree database, copied, then ``make orfs-do-grt NUM_CORES=6
  GRT_FRESH_ROUTE=2 HALF_CYCLE_MARGINS="60 40 20" MACRO_TAP_KEEP=1`` (01:52), stopped at
  02:45 in its timing repair, because its hold rounds, the part that differs from route-25,
  could not end before the machine session. Up to that point it repeated route-25's
  figures exactly (47 driver copies, -239.6 ps before and -169.9 ps after the data slew
  repair, 811 cells added, 372.8 ps of worst slew), which shows that the settings repeat
  the trial's code.

Placement
---------

Route-23 repeats route-21's placement, on which route-22 was built: setup at SS +0.02 ps
(route-21: +0.018 ps). Its worst paths are the half-cycle paths of
bank 3 of each side, which the placement's repair leaves just met, because it aims at zero
slack:

.. code-block:: text

   # slack_ps depth startpoint endpoint            (route-23, reports/3_place_summary.rpt)
        0.0   4 u_sell_book/bank[3].u_bank/u_ram/rd_out[30] u_sell_book/refill_record[30]$_DFF_P_/D
        0.0   4 u_sell_book/bank[3].u_bank/u_ram/rd_out[30] u_sell_book/engine_record[30]$_DFF_P_/D
        0.4   5 u_buy_book/bank[3].u_bank/u_ram/rd_out[60] u_buy_book/refill_record[60]$_DFF_P_/D
        0.7   9 u_buy_book/selected_address[39]$_DFF_P_/QN u_buy_book/bank[3].u_bank/u_ram/addr_in[7]

Route-24's placement repair, with 60 ps of margin on those paths, left every half-cycle path
at +37.9 ps or better (-22.1 ps against the margin, at buy bank 3's address) and the whole
design at +0.3 ps, now on full-cycle paths into the sell book's port address, for 0.05%
more cell area (13,244.3 against 13,237.5 um2) and an SLVT share of 13.0% against 12.7%.

In every synthesized record register, bank 3's read data passes three gates of the read
select where banks 0 to 2 pass two (an AND2 ahead of the AO21 that joins banks 2 and 3,
then the OA21 at the register): synthesis times the bank outputs as inputs that arrive at
the start of the cycle, and the select's decode as the deeper logic. A select in a module
of its own was synthesized as a trial and gave three gates to every bank, so the RTL was
left as it is.

Clock tree
----------

Before the clock tree's repair, the tap choice of ``flow/macro_clock.tcl`` left these
half-cycle slacks (ps, reads / inputs, placement estimate):

.. list-table::
   :header-rows: 1

   * - Macro
     - Route-23
     - Route-24
     - Route-25
   * - Buy bank 0
     - 39.2 / -69.6
     - 27.2 / -7.4
     - 16.1 / -7.4
   * - Buy bank 1
     - 18.2 / -22.6
     - 60.6 / -35.4
     - -38.4 / 67.0
   * - Buy bank 2
     - -40.0 / -39.9
     - 17.7 / -14.1
     - 17.7 / -14.1
   * - Buy bank 3
     - -80.1 / -38.5
     - -17.6 / -10.8
     - -17.6 / -10.8
   * - Sell bank 3
     - -53.4 / -53.7
     - -33.1 / 41.5
     - 8.5 / 1.2
   * - Sell banks 0 to 2, worst side
     - -19.0
     - 14.3
     - 17.2

In route-24 the second pass of the tap choice moved sell bank 3 from a tap where it read
8.5 and 1.2 ps to one where it read -33.1 and 41.5 ps, because the macros move together and
two inverters then shared one tap. Route-25 keeps each macro's best measured tap: sell bank
3 went back to the better one, but buy bank 1 went back to a tap that read -33.3 ps on its
worse side when measured and -38.4 ps once every macro had moved, so the rule needs the
measure to be taken again after the moves.

After the clock tree's repair (read in a session of its own on the placement estimate with
propagated clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-23
     - Route-24
     - Route-25
   * - Repair's last line, its margins included (ps)
     - -17.3 (107 endpoints), the same as route-22
     - -54.2 (281 endpoints), 40 ps of it margin on the half-cycle paths
     - -51.0 (189 endpoints), the same
   * - Setup at SS, whole design (ps), TNS (ns)
     - -18.1, -0.37
     - -22.9, -0.27
     - -26.6, -0.19
   * - Worst half-cycle side (ps)
     - -17.5, buy bank 3's reads
     - -13.4, buy bank 1's inputs
     - -26.6, buy bank 2's inputs
   * - Hold at the end of the repair (ps), hold buffers
     - +5.0, 819
     - +5.0, 841
     - +5.1, 864

Global routing stage
--------------------

The stage's figures below come from the ``post_grt`` lines of each stage's log; from the
data slew repair on, those of route-23 to route-25 are on their fresh routes. Route-22's
own stage, on incremental routes, is given for comparison: its figures read better than a
fresh route of its database (-79.5 ps).

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Route-22 (incremental routes)
     - Route-23
     - Route-24
     - Route-25
   * - Driver copies of the clock leaf split, worst copy input slew (ps)
     - 56, 109.0
     - 56, 109.0
     - 52, 95.4
     - 47, 96.3
   * - Setup at SS before the data slew repair (ps)
     - -184.0
     - -184.0
     - -245.8
     - -239.6
   * - Setup at SS after the data slew repair (ps), worst data slew (ps)
     - -149.3, 254.1
     - -149.1, 404.0
     - -91.6, 387.9
     - -169.9, 372.8
   * - Setup at SS after the timing repair (ps), worst data slew (ps)
     - -34.2, not recorded
     - -67.2, 404.6
     - -82.2, 475.1
     - -59.6, 342.5
   * - Hold at FF before and after the hold rounds (ps)
     - +5.0 at FF (the rounds added no cell)
     - -14.7, -11.7, -28.5, -0.3 after three rounds
     - -2.5, -5.4, -5.9, -8.4 after three rounds
     - -2.3, -3.2, -3.2, -3.6 after three rounds
   * - Setup at SS at the end of the stage (ps), worst data slew (ps)
     - -34.2, 274.7
     - -63.3, 351.6
     - -137.8, 441.1
     - -69.8, 392.6

The half-cycle paths at the end of the stage (ps, reads / inputs; the queues are met in
every run):

.. list-table::
   :header-rows: 1

   * - Macro
     - Route-23
     - Route-24
     - Route-25
   * - Buy bank 0
     - 34.6 / -33.6
     - 65.6 / -59.8
     - 71.1 / -32.4
   * - Buy bank 1
     - 13.2 / -41.8
     - 83.1 / -60.0
     - 7.9 / -48.4
   * - Buy bank 2
     - 7.4 / -63.3
     - 44.4 / -60.7
     - 41.7 / -69.8
   * - Buy bank 3
     - -27.7 / -61.0
     - 16.4 / -59.3
     - 3.0 / -68.1
   * - Sell bank 0
     - 17.6 / -10.5
     - 35.3 / 3.7
     - 53.6 / 46.0
   * - Sell bank 1
     - 25.4 / -17.5
     - 41.5 / -1.8
     - 60.9 / 50.6
   * - Sell bank 2
     - -5.8 / -31.4
     - 10.4 / -11.9
     - 33.0 / -1.6
   * - Sell bank 3
     - -37.8 / -11.2
     - -36.9 / -25.1
     - -33.7 / 34.9

What the trials show:

- A fresh route of the whole design after each repair does not converge. Each route moves
  nets that the repair did not touch, and the next repair chases them. The hold rounds,
  which repair no setup, moved setup from -82.2 to -137.8 ps in route-24 and from -59.6 to
  -69.8 ps in route-25, and hold at FF went back and forth from round to round (route-23:
  -14.7, -11.7, -28.5 and -0.3 ps). Route-23, whose placement and clock tree are
  route-22's, ended its timing repair at -67.2 ps on the fresh route, against -79.5 ps on
  a fresh route of route-22's stage output, and the stage at -63.3 ps.
- The margin on the half-cycle paths buys 38 ps at placement, but the clock tree's tap
  choice and the global route take it back. At the end of the stage the buy banks' inputs
  read -32.4 to -69.8 ps in every run while most of their reads keep slack: the buy banks'
  clocks are early for their inputs, and their taps are chosen on the placement estimate.
- Keeping each macro's best measured tap (route-25) put sell bank 3 back on its better tap
  at the clock tree stage (8.5 and 1.2 ps against -33.1 and 41.5 ps), and its timing
  repair ended at -59.6 ps, the best of the three, but at the end of the stage sell bank 3
  again read -33.7 ps on its reads and 34.9 ps on its inputs.
- The buy banks' inputs carry the longest logic of any bank path. In route-25's clock tree
  database the worst of them, buy bank 2's address at -26.6 ps, runs from the engine's
  state register through twelve cells: the state decode (OR2, OR4), the grant of the
  successor read of a dead refill (AO32, AND3), the address select (AO21), an inverter and
  six buffers, with 54.5 ps of wire to the macro pin at the end. The grant's AND3 switches
  173.5 ps after the state register's output (484.0 and 657.5 ps on the path; route-25's
  clock tree database read in a session of its own, placement estimate, propagated clocks):

  .. code-block:: text

     Fanout    Cap   Slew  Delay   Time   Description
                     21.1    0.3  411.5 ^ u_buy_book/state[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
          3    2.4   40.2   72.4  484.0 v u_buy_book/state[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                     40.2    0.2  484.1 v u_buy_book/place22150/A (BUFx3_ASAP7_75t_SL)
          2    1.2   11.4   24.3  508.5 v u_buy_book/place22150/Y (BUFx3_ASAP7_75t_SL)
                     11.4    0.0  508.5 v u_buy_book/_42756_/B (OR2x2_ASAP7_75t_SL)
          2    1.6   16.0   23.5  532.0 v u_buy_book/_42756_/Y (OR2x2_ASAP7_75t_SL)
                     16.0    0.1  532.1 v u_buy_book/_42757_/B (OR4x1_ASAP7_75t_SL)
          2    2.1   28.0   40.7  572.8 v u_buy_book/_42757_/Y (OR4x1_ASAP7_75t_SL)
                     28.0    0.2  573.0 v u_buy_book/_42782_/B2 (AO32x1_ASAP7_75t_SL)
          2    1.3   19.4   36.0  609.0 v u_buy_book/_42782_/Y (AO32x1_ASAP7_75t_SL)
                     19.4    0.0  609.1 v u_buy_book/rebuffer23488/A (BUFx3_ASAP7_75t_SL)
          1    1.8   10.8   20.6  629.7 v u_buy_book/rebuffer23488/Y (BUFx3_ASAP7_75t_SL)
                     10.8    0.3  629.9 v u_buy_book/_45383_/B (AND3x4_ASAP7_75t_SL)
          2    3.6   17.7   27.6  657.5 v u_buy_book/_45383_/Y (AND3x4_ASAP7_75t_SL)
                     17.9    0.9  658.4 v u_buy_book/place18106/A (BUFx6f_ASAP7_75t_SL)
          6    4.6   11.9   20.3  678.7 v u_buy_book/place18106/Y (BUFx6f_ASAP7_75t_SL)
                     12.0    0.5  679.1 v u_buy_book/rebuffer23655/A (BUFx2_ASAP7_75t_SL)
          2    1.3   10.8   19.7  698.8 v u_buy_book/rebuffer23655/Y (BUFx2_ASAP7_75t_SL)
                     10.8    0.0  698.9 v u_buy_book/_45485_/A2 (AO21x2_ASAP7_75t_SL)
          2    3.4   22.5   28.0  726.8 v u_buy_book/_45485_/Y (AO21x2_ASAP7_75t_SL)
                     22.7    0.9  727.7 v u_buy_book/_55024_/A (INVx2_ASAP7_75t_SL)
          1    2.4   18.6   12.9  740.6 ^ u_buy_book/_55024_/Y (INVx2_ASAP7_75t_SL)
                     18.6    0.1  740.7 ^ place17211/A (BUFx16f_ASAP7_75t_SL)
          2   15.7   14.3   21.2  761.9 ^ place17211/Y (BUFx16f_ASAP7_75t_SL)
                     53.5   16.9  778.8 ^ u_buy_book/rebuffer23643/A (BUFx24_ASAP7_75t_SL)
          4   38.3   20.6   32.4  811.3 ^ u_buy_book/rebuffer23643/Y (BUFx24_ASAP7_75t_SL)
                    123.7   54.5  865.8 ^ u_buy_book/bank[2].u_bank/u_ram/addr_in[7] (fakeram_256x64)
                                  865.8   data arrival time
        ...
                     60.1   14.7  956.6 ^ u_buy_book/bank[2].u_bank/u_ram/clk (fakeram_256x64)
                          -100.5  856.1   inter-clock uncertainty
                            33.1  889.1   clock reconvergence pessimism
                           -50.0  839.1   library setup time
                                  -26.6   slack (VIOLATED)

  This is the exception that the specification makes to its rule for bank inputs (Banks and
  the refill register: every bank input comes from registers through at most an OR or an
  AND-OR, apart from the select of the successor read of a dead refill). Decoding that
  grant a cycle ahead into a register, as the engine's other requests are, would take the
  state decode and the grant off this path and off the other bank inputs that the grant
  selects; it is an RTL change and was not made here.

Not run: the hold rounds of route-26 with incremental routes after fresh-routed setup
repairs (``GRT_FRESH_ROUTE=2``), which remain untried, and detailed routing, the ECO stage,
the recovery and sign-off of any of the four runs.
