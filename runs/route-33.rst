Route-33 to route-35: a smaller clock tree and the clock gates of the report queue
===================================================================================

Route-32 ended the global routing stage of commit a8e889e at 54.1% utilization, over the
floorplan check's routed window of 50% to 54%, with 591 um2 of clock tree among its
13,969 um2 of cells (runs/route-32.rst). These runs look for that area in the clock tree,
on route-32's placed database (``3_place.odb`` of commit a8e889e, which this commit's flow
rebuilds unchanged, since nothing before the clock tree stage has changed).

Tree trials
-----------

Each trial built the tree alone on route-32's placed database (``clock_tree_synthesis``
with the flow's macro clock inverters taken off the clock net first, at 2 threads, in an
analysis session outside the flow), then read the tree's buffers and dummy loads and
setup at SS on the placement estimate with propagated clocks. The macro clock hook-up, the
leaf split and the repair of the clock tree stage were not run, so the slack figures only
rank the trees against each other. Every trial kept ``-sink_clustering_enable`` and
``-repair_clock_nets``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arguments beyond route-32's (``-buf_list BUFx12``)
     - Tree buffers
     - Dummy loads
     - Tree (um2)
     - WNS (ps)
     - TNS (ns)
   * - t0
     - none (route-32's tree)
     - 1,901, 441.9 um2
     - 906, 77.0 um2
     - 518.9
     - -230.1
     - -32.2
   * - t1
     - leaf buffer BUFx4
     - 2,336, 432.3 um2
     - 1,137, 73.3 um2
     - 505.6
     - -265.2
     - -53.1
   * - t2
     - clusters of 20 within 60 um
     - 1,679, 390.1 um2
     - 532, 46.4 um2
     - 436.5
     - -248.9
     - -36.1
   * - t3
     - leaf buffer BUFx6f
     - 1,907, 400.7 um2
     - 905, 77.3 um2
     - 478.0
     - -224.0
     - -30.3
   * - t4
     - t3 and t2
     - 1,685, 366.9 um2
     - 532, 46.4 um2
     - 413.3
     - -249.1
     - -36.1
   * - t5
     - t3 without dummy loads
     - 1,910, 401.4 um2
     - none
     - 401.4
     - -232.2
     - -42.1
   * - t6
     - t3 and t2 without dummy loads
     - 1,687, 367.4 um2
     - none
     - 367.4
     - -244.8
     - -42.4
   * - t7
     - leaf buffer BUFx8
     - 2,097, 451.8 um2
     - 976, 70.0 um2
     - 521.8
     - -238.7
     - -40.5
   * - t8
     - t6 with ``-buf_list BUFx6f``
     - 1,712, 248.9 um2
     - none
     - 248.9
     - -266.5
     - -56.1
   * - t9
     - t6 with ``-buf_list {BUFx6f BUFx12}``
     - 1,687, 367.4 um2
     - none
     - 367.4
     - -244.8
     - -42.4
   * - t11
     - t6 with clusters of 30
     - 1,612, 356.4 um2
     - none
     - 356.4
     - -231.1
     - -42.2

Clusters of 20 and BUFx6f leaves each take area off the tree; dropping the dummy loads
takes the rest of theirs. A tree of BUFx6f alone (t8) is the smallest but the slowest.
Trials t6 and t8 went on through the flow.

Route-33 and route-34
---------------------

Both ran the flow's clock tree stage and global routing stage on route-32's placed
database with ``CTS_ARGS`` set to trial t6 (route-33, variant ``ca``) or t8 (route-34,
variant ``cbx``), at 7 threads each, side by side (``make orfs-do-cts``, then ``make
orfs-do-5_1_grt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-32 (a8e889e)
     - Route-33 (t6)
     - Route-34 (t8)
   * - Design area before the clock tree stage's repair
     - 22,197 um2
     - 22,045 um2
     - 21,927 um2
   * - Clock tree stage: setup at SS after its repair (20 ps margin)
     - -17.4 ps, TNS -0.13 ns
     - -40.3 ps, TNS -1.03 ns
     - -53.0 ps, TNS -0.71 ns
   * - Hold buffers of the clock tree stage
     - 460
     - 776
     - 863
   * - Utilization at the end of the clock tree stage
     - 53.65% (tree 586.7 um2)
     - 53.29% (tree 436.8 um2)
     - 52.95% (tree 292.3 um2)
   * - Global routing stage: leaf split copies
     - 20
     - 92
     - 192
   * - Setup at SS before the stage's data slew repair
     - -33.8 ps
     - -47.7 ps
     - -54.6 ps
   * - Setup at SS at the end of the stage
     - -27.1 ps, TNS -0.24 ns
     - -48.0 ps, TNS -0.65 ns
     - -48.2 ps, TNS -0.71 ns
   * - Hold at FF at the end of the stage
     - +5.1 ps
     - +5.0 ps
     - +4.4 ps
   * - Utilization at the end of the stage
     - 54.13% (cells 13,969 um2, tree 591.4 um2)
     - 53.84% (cells 13,847 um2, tree 452.0 um2)
     - 53.54% (cells 13,725 um2, tree 320.3 um2)

Route-34's tree needed twice route-33's leaf split copies in the global routing stage
(with up to 172.7 ps of slew at a copy's input), and the stage took 3 hours 15 minutes
against route-33's 2 hours 5 minutes, both at 7 threads. Route-34 ends 0.3 points lower
than route-33 and at the same setup, on the same enables, so route-33's tree went on. Its 25 worst endpoints at the end
of the global routing stage, read on the global route's parasitics, are the enables of the
report queue's 16 slot clock gates (-27.8 to -48.0 ps) and then the sell book's engine and
refill record registers, fed by the banks' read data (-13.2 ps and better).

The report queue's clock gates
------------------------------

On route-33's clock tree database, the path to ``u_report/slot[6].u_gate/u_icg/ENA``
starts at ``rpt_ready``, whose budget of 812 ps counts from a register at the mean arrival
(362.0 ps there), and runs through six cells, all already SLVT, to the gate's enable
(191.2 ps). The gate itself is clocked at 164.4 ps, about 200 ps before the mean, since
the tree builder clocks it early by the delay of the gate and of its own branch below it,
over 106 registers. Read on the same database for the registers of slots 0, 6 and 15 (318
registers): the paths that they launch have at least 813.5 ps of setup slack, the paths
into their data pins 47.8 ps of setup and 65.6 ps of hold, their scan inputs 5.6 ps of
hold, and the enables 145.6 ps of hold.

flow/gate_skew.tcl therefore clocks such a gate later, in the clock tree stage, before the
leaf split and the repair: a clock gate whose enable misses setup and whose registers
launch with at least 300 ps of setup slack gets up to three BUFx4 buffers in front of its
clock pin, one at a time, until its enable has gained 60 ps. Run alone on route-33's clock
tree database (after that stage's repair), it took all 16 slot gates and added 48 buffers;
the enables went from -23.3 to -41.5 ps to +25.6 to +44.6 ps, the slot registers still
launched with at least 734.1 ps, worst setup became -36.7 ps (the sell book's engine
record register) and hold -43.3 ps, which the stage's hold repair follows with buffers.

Route-35
--------

Route-35 (variant ``cg``) is this commit's flow: trial t6's tree (``CTS_ARGS`` in
flow/config.mk) with the clock gate skew, from route-32's placed database, at the
Makefile's default of 8 threads, through the global routing stage.

In its clock tree stage the skew step took the 16 slot gates and no other (63 gates whose
enables missed setup before the repair were left alone, their registers launching with
less than 300 ps), with three buffers each: before the stage's repair their enables read
-54.3 to -108.3 ps, and -37.3 to +11.8 ps after the buffers, 66.1 to 73.0 ps more each. The stage's repair then ended at -24.3 ps of setup at SS (TNS -0.21 ns, 133
endpoints under its 20 ps margin), the worst at the buy book's engine record register,
against route-33's -40.3 ps (TNS -1.03 ns) and route-32's -17.4 ps (TNS -0.13 ns), and
hold at +5.0 ps after 751 buffers. Utilization at the end of the stage was 53.30% (tree
441.7 um2 with the 48 skew buffers, hold buffers 55.2 um2), against route-33's 53.29%.
The stage took 33 minutes.

The global routing stage took 2 hours 13 minutes at 8 threads and left no overflow. It made 93
leaf split copies, and ended at -16.6 ps of setup at SS (TNS -0.04 ns), the worst at
the sell book's engine record register, +1.0 ps of hold at FF, and 53.86% utilization (13,856 um2 of cells, 457.0
um2 of them clock tree).

The reported path
-----------------

The path of the a8e889e report, from ``u_sell_book/select[12]`` to
``u_sell_book/port_address[4]``, read at SS on the global route's parasitics with
propagated clocks, meets by 64.8 ps on route-32's global routing database and by 76.8 ps
on route-33's. Route-32's flow is the flow of that report, whose sign-off read -36.8 ps on
the same path, so 101.6 ps were lost after the global routing stage: in the routed wires,
in the ECO stage or in the leakage recovery, which spends setup slack down to its 10 ps
guard. No routed database of these runs exists to tell which.

Not run
-------

Detailed routing, the ECO stage, the recovery and sign-off, for any of these runs.
