Route-15: trial layout of the registered bank requests
=====================================================

Route-15 took the flow inputs of commit 110cbdd through the flow to global routing with
``make orfs-grt NUM_CORES=8``, in a fresh clone with an empty build folder. Against
route-14 it adds three RTL changes (doc/spec.rst, RTL freeze):

- The command engine's and the walker's bank access is decoded from the next state into
  request registers (``port_access``, ``port_write``, ``port_bank``, ``port_address``,
  ``port_next``, ``port_chain``), and Update's win is known a cycle ahead from the fill
  unit, so each bank input is an OR of registered terms behind the refill's select.
- The walker follows a chained read through the record register, so the bank's read data
  reaches only the refill and record registers.
- The walker cuts a head's next pointer only in a cycle in which no selection loads, so the
  leaf mux at ``selected_address`` has two inputs again.

Every bench run passes on this RTL with the same figures as before (order 4.000, cancel
4.000, mixed streams 4.000, reclaim early and late 4.000, first report 8 and 11, full book
284.8 cycles a request), and ``make walker`` passes.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-14
     - Route-15
   * - Synthesized cells
     - 97,562
     - 97,872
   * - Setup at SS before placement repair (ps)
     - -176.3
     - -119.5
   * - Setup at SS after placement repair (ps)
     - -9.3
     - +0.2
   * - Setup after the clock tree's repair, 20 ps margin (ps)
     - not recorded
     - -5.7 (-250.9 before it)
   * - Global route wire (um)
     - 1,151,345
     - 1,217,804
   * - Extra global route iterations to clear overflow
     - 52
     - 48
   * - Setup at global route, 20 ps margin (ps)
     - -234.4 before repair, -131.7 when stopped at iteration 3,100
     - -373.7 before repair (4,826 endpoints), -59.8 after it (1,491 endpoints)
   * - Setup at global route in the stage's report (ps)
     - n/a
     - -69.3, TNS -8.91 ns
   * - Setup at the end of the stage, after the clock leaf split, data slew repair and
       hold repair (ps)
     - n/a
     - -133.6, with 555.2 ps of data slew at worst

The three kinds of path that route-13 and route-14 failed are gone from the worst paths:
the placement repair ends with positive slack and the clock tree's repair within its
margin. The global route then takes the worst slack to -69.3 ps. Its worst path is a bank
input, from a request register through five repeaters to the address pins of the four
banks of the side:

.. code-block:: text

   439.56 ^ u_buy_book/port_address[5]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   506.00 v u_buy_book/port_address[5]$_SDFF_PN0_/QN
   674.97 v u_buy_book/wire25295/Y (BUFx12f_ASAP7_75t_SL)     five repeaters
   763.11 v u_buy_book/_43697_/Y (AO32x1_ASAP7_75t_SL)         bank address OR and select
   852.92 ^ u_buy_book/bank[0].u_bank/u_ram/addr_in[5] (fakeram_256x64)
   934.16 ^ u_buy_book/bank[0].u_bank/u_ram/clk                macro clock, clk' edge at 625
   -69.26   slack (VIOLATED)

The register's clock arrives 130 ps after the macro's, whose tap the flow chose at the
clock tree to balance the bank's read and input slack on placement parasitics (buy bank
0: +19.6 ps on the reads, -2.5 ps on the inputs). On the global route both sides lose.

The estimates of the placement and the global route disagree by far more than on
release 1.1's RTL. Timed on the global route before its repair, the worst path reads
-895.7 ps where the placement parasitics give -5.7 ps, and the difference sits in a few
nets from the refill register to the pick, which carry 270 ps and 370 ps of wire delay
each. The global route needed 48 extra iterations to clear overflow, which the gated
clock nets of the bucket entries caused (every overflowing cell in the reports of the
5th and 10th extra iteration has a clock net among its nets, and one net of
``entry[20].head_clk`` used 200 tracks of a cell with 19), and it moved signal nets aside
to do so. After the global route the clock pins of two head entries read 411.4 ps and
382.1 ps of slew. The stage's hook then split the clock leaves with 264 driver copies (setup -121.6 ps), repaired
data slew (-68.8 ps, 555.2 ps of slew left at ``u_sell_book/_56406_/B``), and repaired
hold in two rounds with 1,473 cells, after which hold read -33.8 ps at the fast corner
after the first round and +5.0 ps after the second, and setup -133.6 ps.

Clock layers: route-16 and route-17
-----------------------------------

Route-16 and route-17 ran the global routing stage alone on route-15's clock tree database
(``make orfs-grt NUM_CORES=4`` in clones of commit 979df0e whose build folders held a copy
of route-15's results through the clock tree), with the upper clock nets held to M4 to M7
(route-16) and M2 to M7 (route-17) instead of M5 to M7 in ``flow/pre_grt.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-15 (M5 to M7)
     - Route-16 (M4 to M7)
     - Route-17 (M2 to M7)
   * - Extra iterations to clear overflow
     - 48
     - 10
     - 10
   * - Global route wire (um)
     - 1,217,804
     - 1,129,413
     - 1,120,877
   * - Setup on the global route before any repair (ps)
     - -895.7
     - -215.4
     - -151.8
   * - Setup at the start of the stage's timing repair, 20 ps margin (ps)
     - -373.7 (4,826 endpoints)
     - -166.6 (3,091 endpoints)
     - -131.3 (2,979 endpoints)
   * - Setup at the end of the stage's timing repair, 20 ps margin (ps)
     - -59.8 (1,491 endpoints)
     - -22.9 (241 endpoints)
     - -39.2 (377 endpoints)

The setup figures before any repair come from separate runs of the global router on
route-15's clock tree database (``pin_access``, ``global_route`` and a timing report,
without the stage's repair), which gave the same iterations and wire as the stages. Route-16's repair ends best, and M4 has about the resistance
of M5, on which the clock tree is estimated, so the flow now holds the upper clock nets to
M4 to M7. Both runs then stopped in the clock leaf split's first incremental route with
GRT-0116. Route-16's report gives five cells of the buy book near (105 to 120, 125) um,
each one or two tracks over capacities of 24 to 26, and route-17's one cell one track
over. The split's incremental routes now
allow such an overflow, leave it to detailed routing and log the count of overflowing
cells. Neither run reached the end of its stage, so the leaf split, hold repair and the
saved global route of these settings were not seen here.

What follows
------------

Detailed routing, the ECO stage and sign-off were not run on these trials. The bank input
paths' skew against the macro clock is still to be judged on the global route of the new
clock layers, which the ``make signoff`` of the commit with both flow changes produces.
