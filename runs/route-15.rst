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
to do so. After the global route the clock
pins of two head entries read 411.4 ps and 382.1 ps of slew before the leaf split.

What follows
------------

Detailed routing, the ECO stage and sign-off were not run. The next step is the global
route's overflow on the entries' gated clock nets and the bank input paths' skew against
the macro clock, both to be judged again at global routing before a ``make signoff``.
