Runs
====

Each row is one run of the flow. Slack is setup at the slow corner (SS, 0.63 V, 100 C)
with the constraints' derates and uncertainty, read on the saved database of the stage
reached. Utilization counts cells, taps and macros over the core. Figures from a stage
before routing have no overflow or DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - 31c1704
     - detailed placement
     - -435.4
     - -1174.7
     - -0.2
     - n/a
     - n/a
     - 17,096
     - 48.0%
   * - place-2
     - 59243ad with the edits of 8a00a1c
     - detailed placement
     - -143.3
     - -4.8
     - -0.2
     - n/a
     - n/a
     - 16,894
     - 46.7%
   * - place-3
     - 8a00a1c
     - detailed placement
     - -111.7
     - -3.2
     - 0.1
     - n/a
     - n/a
     - 14,859
     - 47.2%
   * - place-4
     - 8ee7599
     - detailed placement
     - -82.7
     - -1.7
     - -0.2
     - n/a
     - n/a
     - 11,910
     - 47.2%
   * - place-5
     - c44ff13
     - detailed placement and repair
     - -1.9 (-56.2 before repair)
     - -0.002 (-3.29 before repair)
     - 0.0
     - n/a
     - n/a
     - 12,208
     - 47.4%
   * - route-1
     - 8ee7599 RTL, flow of 2ceddc0
     - global route (detailed route stopped)
     - -81.5
     - -4.67
     - repaired to the 20 ps margin
     - 0
     - n/a
     - not read
     - not read
   * - route-2
     - c44ff13 RTL, flow of f710c97
     - final (routed, GDS)
     - -25.5
     - -0.80
     - -1.0
     - 0
     - 0 (router)
     - 13,115
     - 49.9%
   * - route-3
     - c44ff13 RTL, flow of a8d8a4c
     - final (routed, GDS), before the ECO
     - -18.9
     - -0.68
     - -0.5
     - 0
     - 0 (router and DRC)
     - 13,236
     - 52.4%
   * - route-3 ECO
     - c44ff13 RTL, flow of a8d8a4c with the ECO of route-3.rst
     - final (routed, ECO, GDS)
     - -10.2
     - -0.08
     - 1.0
     - 0
     - see runs/route-3.rst
     - 13,236
     - 52.4%
   * - route-4
     - b1ba4ae RTL, flow of c820987
     - global route (detailed route stopped, see route-4.rst)
     - -52.6
     - -5.68
     - 3.7
     - 0
     - n/a
     - 12,935
     - 51.3%
   * - route-5
     - b1ba4ae RTL, flow of 9984839
     - global route
     - -2.2
     - -0.002
     - 5.0
     - 0
     - n/a
     - 12,854
     - 51.1%
   * - route-6
     - b1ba4ae RTL, flow of d51ded1
     - routed, before the ECO
     - -40.4
     - -1.10
     - -1.3
     - 0
     - 0 (router)
     - 12,693
     - 51.1%
   * - route-6 ECO
     - flow of 0ee5574
     - final (GDS), first sign-off
     - +2.9
     - 0
     - +1.2
     - 0
     - 0 (router and DRC)
     - 12,693
     - 51.1%
   * - route-6 ECO, data slew swap
     - flow of e9fa283
     - final (GDS), last sign-off (OPEN)
     - +2.9
     - 0
     - +1.2
     - 0
     - 0 (router and DRC)
     - 12,693
     - 51.1%
   * - route-7
     - flow of 4d0ce5c (one ``make signoff``)
     - final (GDS), sign-off FAIL (hold, data slew)
     - +5.2
     - 0
     - -18.6
     - 0
     - 0 (router and DRC)
     - 12,715
     - 51.1%
   * - route-8
     - flow of 41c4420 (one ``make signoff``)
     - final (GDS), every design item of sign-off passed (verdict FAIL on two stale pending rows)
     - +0.019
     - 0
     - +0.186
     - 0
     - 0 (router and DRC)
     - 12,811
     - 51.4%
   * - route-9
     - e818a79 (one ``make signoff``, a repeat of route-8)
     - detailed routing, pass 3; stopped unfinished for lack of time on the machine
     - n/a
     - n/a
     - n/a
     - 0
     - 5,942 after pass 2, as in route-8
     - n/a
     - n/a
   * - route-10
     - 06ac613 (one ``make signoff``, a repeat of route-8), release 1.0
     - final (GDS), SIGNOFF PASS and release run PASS (sign-off step in a second call of the recipe)
     - +0.019
     - 0
     - +0.186
     - 0
     - 0 (router and DRC)
     - 12,811
     - 51.4%
   * - route-11
     - c1edcae
     - leakage recovery, final database (release 1.1)
     - +1.165
     - 0
     - +0.186
     - 0
     - 0 (router and DRC)
     - 12,811
     - 51.4%
   * - route-12
     - 2f7d83b (``make signoff`` from an empty build folder, in three calls)
     - global routing (first call; the machine was replaced before the second)
     - -2.2
     - -0.002
     - +5.0
     - 0
     - n/a
     - 12,854
     - 51.1%
   * - route-13
     - 24c0a66 (the mends but the walker, trial)
     - global routing
     - -105.5 (20 ps margin, after the stage's repair)
     - n/a
     - n/a
     - not recorded
     - n/a
     - 12,466 (placement)
     - 50.1% (placement)
   * - route-14
     - flow inputs of 8e03f02 (every mend, trial)
     - global routing, stopped in its repair
     - -131.7 (20 ps margin, when stopped)
     - n/a
     - n/a
     - 0
     - n/a
     - 12,875 (placement)
     - 51.1% (placement)
   * - route-15
     - flow inputs of 110cbdd (bank requests registered, trial)
     - global routing
     - -133.6 (end of the stage; -69.3 after its repair, before the clock leaf split and
       hold repair)
     - n/a
     - n/a
     - 0
     - n/a
     - about 13,000 (placement)
     - 51.4% (placement)
   * - route-16
     - 979df0e, upper clock nets on M4 to M7 (global routing alone on route-15's clock tree)
     - global routing, stopped in the clock leaf split (GRT-0116)
     - -22.9 (20 ps margin, after the stage's repair)
     - n/a
     - n/a
     - 0 after the main route, 5 cells after the split's first incremental route
     - n/a
     - n/a
     - n/a
   * - route-17
     - 979df0e, upper clock nets on M2 to M7 (global routing alone on route-15's clock tree)
     - global routing, stopped in the clock leaf split (GRT-0116)
     - -39.2 (20 ps margin, after the stage's repair)
     - n/a
     - n/a
     - 0 after the main route, 1 cell after the split's first incremental route
     - n/a
     - n/a
     - n/a
   * - route-18
     - c5ff518, ``make signoff NUM_CORES=10`` from an empty build folder
     - global routing, ended with the machine session in the hold repair
     - -44.4 (after the clock leaf split and data slew repair)
     - n/a
     - -58.5 at FF, stalled
     - 0 cells after the split's incremental routes
     - n/a
     - n/a
     - n/a
   * - route-19
     - f8555d0, first form of the successor read beside the operations
     - clock tree, stopped in its repair
     - -85.9 (after placement repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-20
     - c5ff518 with the global route's repair after the clock leaf split, on route-18's
       clock tree
     - global routing, stopped in the hold repair
     - -23.7 (after the stage's setup repair)
     - n/a
     - -18.5 at FF, stalled
     - 0 cells after the split's incremental routes
     - n/a
     - n/a
     - n/a
   * - route-21
     - 1dd1745, ``make signoff NUM_CORES=10`` from an empty build folder
     - global routing, ended with the machine session in the setup repair
     - -23.0 after the clock tree's repair (20 ps margin); -1,098.5 after the global route's
       data slew repair
     - n/a
     - +5.0 after the clock tree's repair
     - 0 cells after the split's incremental routes
     - n/a
     - n/a
     - n/a
   * - route-22
     - 94fb5b6, route-21's placement, the clock tree and global routing stages by ``make
       orfs-do-cts`` and ``make orfs-do-grt``
     - the ECO stage (routed, extracted)
     - -48.2 after the ECO stage (-62.7 before it; -34.2 at the end of the global routing
       stage)
     - -0.99 after the ECO stage
     - +0.1 at FF after the ECO stage
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - route-23
     - 707226b with the fresh global route after each repair (``GRT_FRESH_ROUTE=1``), on a
       new machine from an empty build folder
     - global routing (trial)
     - -63.3 at the end of the stage (-67.2 after its timing repair; +0.02 after placement)
     - n/a
     - -0.3 at FF after three hold rounds
     - 3 cells after each fresh route
     - n/a
     - 13,237.5 (placement)
     - 52.0% (placement)
   * - route-24
     - route-23's, with ``HALF_CYCLE_MARGINS="60 40 20"``, on route-23's global placement
     - global routing (trial)
     - -137.8 at the end of the stage (-82.2 after its timing repair; +0.3 after placement)
     - n/a
     - -8.4 at FF after three hold rounds
     - 0 cells after each fresh route
     - n/a
     - 13,244.3 (placement)
     - 52.0% (placement)
   * - route-25
     - route-24's, with ``MACRO_TAP_KEEP=1``, on route-24's placement
     - global routing (trial)
     - -69.8 at the end of the stage (-59.6 after its timing repair)
     - n/a
     - -3.6 at FF after three hold rounds
     - 1 cell after each fresh route
     - n/a
     - 13,244.3 (placement)
     - 52.0% (placement)
   * - route-26
     - f75a3f4, ``GRT_FRESH_ROUTE=2`` with route-25's other settings, on route-25's clock
       tree
     - global routing, stopped in its timing repair
     - -169.9 after the data slew repair, as route-25
     - n/a
     - n/a
     - 1 cell after the fresh route
     - n/a
     - 13,244.3 (placement)
     - 52.0% (placement)
   * - route-27
     - 5cc0d2a, ``make signoff NUM_CORES=10`` from an empty build folder in a fresh clone
     - the clock tree stage; stopped at the start of global routing
     - -102.1 after the clock tree stage's repair with its 20 ps margin (-2.5 after
       placement, -232.3 before the placement's repair)
     - -12.2 after the clock tree stage's repair
     - +5.0 at FF after the clock tree stage
     - n/a
     - n/a
     - 13,597.2 (placement)
     - 52.8% (placement)
   * - route-28
     - e97fb14, ``make signoff NUM_CORES=10`` from an empty build folder in a fresh clone
     - detailed routing, ended unfinished when its machine was replaced
     - -80.6 at the end of the global routing stage (-47.4 after the clock tree stage's
       repair with its 20 ps margin; -3.1 after placement, -150.4 before its repair)
     - -1.73 after the global routing stage's repair
     - +5.1 at FF after the global routing stage
     - 0
     - n/a
     - 13,302.1 (placement)
     - 52.1% (placement)
   * - route-29
     - d2ced5b, the flow through placement at ``NUM_CORES=10`` from an empty build folder in
       a fresh clone
     - detailed placement; stopped in the clock tree stage
     - -0.3 after placement (-83.2 before its repair)
     - -0.0003 after placement
     - n/a
     - n/a
     - n/a
     - 13,199 (global placement)
     - 52.3% (global placement)
   * - route-30
     - 1ef6902, ``make orfs-grt NUM_CORES=10`` from an empty build folder in a fresh clone
     - global routing
     - -118.5 at the end of the global routing stage (-17.4 after the clock tree stage's
       repair with its 20 ps margin; -30.8 after placement, -244.2 before its repair)
     - -3.51 at the end of the global routing stage
     - +2.6 at FF after the global routing stage
     - 0
     - n/a
     - 13,090 (placement)
     - 52.0% (placement)
   * - route-31
     - af0c946 (route-30's RTL and flow) through the clock tree stage at ``NUM_CORES=8``
       from an empty build folder in a fresh clone, then global route probes at 3 threads
     - global route alone, before any repair (trial); then the whole global routing stage
       with the resistance-aware assignment
     - -27.1 at the end of the global routing stage with the resistance-aware assignment
       (route-30: -118.5); before any repair -246.2 with the stock layer assignment, -36.2
       with ``-resistance_aware``, -246.2 with 10% critical nets
     - -0.24 at the end of the global routing stage
     - +5.1 at FF at the end of the stage (before repair: -37.9 stock, +1.6
       resistance-aware)
     - 0
     - n/a
     - 13,013 (global placement)
     - 51.8% (global placement)
   * - route-31, select per pair
     - trial RTL with a bank select for each pair of banks, through the clock tree stage
       at ``NUM_CORES=4``
     - clock tree (trial, not merged)
     - -26.1 after the clock tree stage's repair with its 20 ps margin (+0.1 after
       placement, -184.4 before its repair)
     - -0.27 after the clock tree stage's repair
     - +5.1 at FF after the clock tree stage
     - n/a
     - n/a
     - 13,107 (global placement)
     - 52.1% (global placement), over the floorplan check's 52.0%

   * - route-32
     - a8e889e, ``make orfs-grt NUM_CORES=8`` from an empty build folder in a new checkout
     - global routing (detailed routing started)
     - -27.1 at the end of the global routing stage, as route-31 (-17.4 after the clock
       tree stage's repair with its 20 ps margin; -30.8 after placement)
     - -0.24 at the end of the global routing stage
     - +5.1 at FF at the end of the global routing stage
     - 0
     - n/a
     - 13,969 (global routing stage)
     - 54.1% (global routing stage), over the floorplan check's routed window of 54%
   * - route-33
     - a8e889e with trial t6's clock tree (``CTS_ARGS``), from route-32's placed database,
       ``make orfs-do-cts`` and ``orfs-do-5_1_grt`` at 7 threads
     - global routing
     - -48.0 at the end of the global routing stage (-40.3 after the clock tree stage's
       repair), the report queue's slot clock gate enables
     - -0.65 at the end of the global routing stage
     - +5.0 at FF at the end of the global routing stage
     - 0
     - n/a
     - 13,847 (global routing stage)
     - 53.84% (global routing stage)
   * - route-34
     - a8e889e with trial t8's clock tree of BUFx6f alone, as route-33
     - global routing
     - -48.2 at the end of the global routing stage (-53.0 after the clock tree stage's
       repair), the report queue's slot clock gate enables
     - -0.71 at the end of the global routing stage
     - +4.4 at FF at the end of the global routing stage
     - 0
     - n/a
     - 13,725 (global routing stage)
     - 53.54% (global routing stage)
   * - route-35
     - this commit's flow (route-33's tree and the clock gate skew), from route-32's placed
       database, ``make orfs-do-cts`` and ``orfs-do-5_1_grt`` at 8 threads
     - global routing
     - -16.6 at the end of the global routing stage (-24.3 after the clock tree stage's
       repair), the sell book's engine record register
     - -0.04 at the end of the global routing stage
     - +1.0 at FF at the end of the global routing stage
     - 0
     - n/a
     - 13,856 (global routing stage)
     - 53.86% (global routing stage)

The records are place-1.rst (trial placement), place-2.rst (place-2 and place-3, the
fill loop and the bank inputs), place-4.rst (BANDS = 3), place-5.rst (bank inputs from registers, repair after
placement), route-1.rst (first clock tree and global route), route-2.rst (first full
pass), route-3.rst (the frozen RTL on the fixed outline, with the ECO), route-4.rst (macro
clocks on the register tree, scan chains by clock net), route-5.rst (read select copied
to each record register), route-6.rst (``make signoff`` from an empty build folder, stopped
before the ECO stage) and route-7.rst (clock leaves split after global route, the first
whole ``make signoff``) and route-8.rst (data slew and hold repaired on the split tree,
every design item met), release-1.0.rst holds route-10 (release 1.0, the repeat of
route-8 from a clean checkout) and route-9 (a repeat stopped unfinished), recover-1.rst the
first trial of the leakage recovery on route-10's ECO database (34.5%, not judged), and
release-1.1.rst route-11 (release 1.1, the recovery on route-10's ECO database) and route-12 (the clean build of the release commit, which ended at global routing when its machine was replaced), route-13.rst the trial layouts route-13 and route-14 of the mended RTL, route-15.rst the trial layout route-15 of the registered bank requests with the clock layer trials route-16 and route-17, route-19.rst the trial placement of the first form of the successor read beside the operations, route-20.rst the global route's repair after the clock leaf split on route-18's clock tree, which also gives route-18's figures, route-21.rst the first call of the ``make signoff`` of the mended RTL, route-22.rst the clock tree's leaf split and the cause of route-21's slew blow-up, route-23.rst the trials route-23 to route-26 of the global routing stage's route and of the half-cycle paths, route-27.rst the ``make signoff`` of the parked refills and the class-counted pick hold, route-28.rst the ``make signoff`` of the side's pick hold and the registered enables, route-29.rst the trial placement of the successor read before the quantity test, route-30.rst the layout of that read with the smaller allocation map, through global routing, route-31.rst the probes of the global route's layer assignment and the trial of a bank select for each pair of banks, route-32.rst the causes of the sign-off misses of commit a8e889e, and route-33.rst the clock tree trials, route-33 and route-34 with two smaller trees, and route-35 with the clock gate skew. place-1 and place-4 ran in
build/flow, place-2 in build/core2/flow and place-3 in build/core3/flow, each with
``make place`` and the same flow settings. route-1 ran in the variant ``base``, place-5
and route-2 in the variant ``b`` of build/flow, and route-3 in ``base`` with its ECO in
``eco``. route-4 ran in ``base`` of build/flow, and route-5 from its resized placement in a
work folder of its own that then became build/flow, with its ECO in ``eco``. route-6 ran
in ``base`` and ``eco`` of build/flow, and route-7 to route-10 each in a fresh clone with its own build
folder. Route-11 ran in a fresh clone whose build folder held a copy of route-10's flow
results, with the recovery in ``recover``. Route-23 to route-26 ran in copies of the tree,
each with a build folder of its own, in ``base``. Route-27 ran in a fresh clone with its
own build folder, and so did route-29, route-30 and route-31. Route-32 ran in a new checkout
of its commit with an empty build folder.
