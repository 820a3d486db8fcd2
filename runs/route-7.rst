route-7: clock leaves split after global route, one make signoff
=================================================================

route-7 is ``make signoff NUM_CORES=10`` in a fresh clone of the repository, with build/
linked to an empty folder. It is the first run in which one ``make signoff`` took the
design from synthesis through routing, the ECO stage, the finishing stages, the sign-off
run and the own checks with no step started by hand. The RTL is that of route-6.

The clone started at commit 5d47b52, whose new global-route hook (flow/post_grt.tcl)
split hot clock leaves with one driver copy each. A trial of that hook on route-6's tree
in a session of its own left a sink at 230 ps, because a far sink on the far side of the
same leaf kept its long wire. The run was therefore held with SIGSTOP in the global
route's repair, for about 15 minutes, while the hook was revised (commits 774f501 and
9227966) and the clone brought to 9227966. No stage reads the hook before global routing,
so every stage ran on the same inputs as a clean checkout of 9227966. During detailed
routing the clone was brought to 4d0ce5c, which adds the clock buffer swap to the ECO
stage and the extended wrap run to the bench. Both are read only after routing, so the
whole run used the inputs of 4d0ce5c.

Placement, tree and global route
--------------------------------

Up to the global route's repair every figure repeats route-6 exactly (523 hold buffers
after the tree, 278 at global route, 1,024,146 um of global wire, no overflow).

The leaf split then ran in three passes on the global route's estimate at SS. Before it,
the worst register clock pin was the head cache flop of route-6:

.. code-block:: text

   post_grt: pass 1, before 132.4 ps at u_sell_book/entry[14].slot_q[7]$_DFFE_PP_/CLK
   post_grt: pass 1, before 69.3 ps at u_buy_book/refill_record[52]$_DFF_P_/CLK
   post_grt: pass 2, before 82.4 ps at u_sell_book/entry[6].cursor_count_q[14]$_DFF_P_/CLK
   post_grt: pass 3, before 42.3 ps at u_buy_book/entry[6].u_cursor_gate/u_icg/CLK
   post_grt: 97 driver copies
   post_grt: after 42.3 ps at u_buy_book/entry[6].u_cursor_gate/u_icg/CLK
   post_grt: worst copy input slew 329.9 ps

The passes made 99, 9 and 1 changes: 97 driver copies in all, and 12 drivers moved to
their sinks. In the second pass, the leaf ``entry[6].cursor_clk`` of the sell side read
82.4 ps after its first split and was split again, and the refill leaf of the buy side,
whose first pass moved only its three far sinks, gave 11 of its sinks to a copy. The third
pass moved the delay buffer ahead of the clock gate of ``u_buy_book/entry[6].u_cursor_gate``
once more, which left its 42.3 ps unchanged. The step took 62 seconds. The inputs of the
copies read up to 329.9 ps on the estimate, because each copy lengthens its upper net.

Detailed routing, ECO and finishing
-----------------------------------

Detailed routing on 10 threads took 2 h 27 min (37.9 GB at its peak) and ended with no
violation, in the same iterations as route-6 (43,247, 7,584 and 6,105 violations in the
first three passes). The ECO stage then read the extracted wires:

.. code-block:: text

   eco: before setup -28.6 ps, tns -2501.8 ps, hold at fast -28.0 ps
   eco: 0 clock drivers swapped for slew
   eco: pass 1, 623 swaps, setup 5.2 ps, tns 0.0 ps, hold at fast -28.0 ps
   eco: hold pass 1, 50 swaps, setup 5.2 ps, tns 0.0 ps, hold at fast -20.6 ps
   eco: 58 cells swapped to a slower threshold voltage
   eco: slew at u_sell_book/_57950_/A, -13.70 ps from the limit, u_sell_book/place15923 to BUFx10_ASAP7_75t_SL
   eco: after setup 5.2 ps, tns 0.0 ps, hold at fast -20.6 ps

Sign-off
--------

``signoff run signoff/mce.toml --record`` ran from ``make signoff`` on 10 cores (about 26
minutes) and judged every check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 710 s
         fail slew/func/FF: 25 pins over; worst u_sell_book/_57950_/A 0.3322 ns (at most 0.32), u_sell_book/_46755_/A 0.3321 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 716 s
         fail hold/func/FF: -0.018599 ns (at least 0), u_sell_book/entry[21].slot_q[0]$_DFFE_PP_/QN to u_sell_book/entry[21].cursor_slot_q[0]$_DFF_P_/D; 22 of 26360 endpoints miss, by 0.1697 ns in all
   PASS  clocks       16 of 16 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1499 s
   SIGNOFF FAIL mce (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

The clock slew limit is met: the worst register clock pin reads 35.98 ps at TT against
60, and no pin of 12,697 is over it. Port skew at the port registers is 34.1 ps at SS
against 62.5. Setup is +5.2 ps at SS in both modes, power 34.96 mW over the storm's
window, and the static drop 2.32% on VDD and 1.88% on VSS against 2.4% (2.90% and 2.36%
at 1.25 times, runs/route-7-ir-vdd.png and runs/route-7-ir-vss.png). DRC, LVS,
equivalence, the RTL check, the gate-level runs and the faults pass. The mutation check
catches 30 of 30 general and 20 of 20 control mutants with the extended wrap run. The own
checks of ``make signoff`` passed: floorplan and scan targets, the Vt mix (SLVT 16.3% of
instances), routed utilization (51.1%, standard cells 38.7% of the core outside the macros,
90,478 cells) and the scan shift of all eight chains.

Two new misses are open, and stand in signoff/pending:

- Hold at FF, -18.6 ps on 22 endpoints, most of them cursor registers of the sell side's
  entries 16 and 21. Their clock leaves were moved or copied by the split. A copy is fed
  from the leaf driver's upper net, which it lengthens, so its registers are clocked later
  than the hold repair at global route had assumed. Hold at FF read -28.0 ps before the
  ECO stage, against -1.3 ps in route-6. The ECO stage can only swap flavours and stopped
  at -20.6 ps in its own timing. A hold repair on the split tree inside the same hook,
  ahead of detailed routing, is the fix at the cause. A first trial of it on route-6's
  global route stopped with ``EST-0104 inconsistent parasitics state`` right after the
  incremental route. With the placement estimate made ahead of the global route's, a
  second trial ran, and the split step now ends with it.
- Data slew at FF, 332.2 ps on 25 pins of the sell book against 320 ps. They are the far
  loads of long select nets, the worst behind the BUFx10 that the ECO stage also swapped
  in route-6, where 320.1 ps was within the swap's reach. The slew is set by the wire,
  so the net needs splitting before detailed routing.

The copies' own inputs read up to 329.9 ps on the global route's estimate, but at sign-off
no clock buffer input is among the pins over the data slew limit.

.. list-table::
   :header-rows: 1

   * - Item
     - route-6, last sign-off
     - route-7
   * - Clock pins over 60 ps at TT, worst
     - 7, 114.66 ps
     - 0, 35.98 ps
   * - Port skew at SS (ps, limit 62.5)
     - 27.0
     - 34.1
   * - Setup at SS (ps)
     - +2.9
     - +5.2
   * - Hold at FF (ps)
     - +1.2
     - -18.6 (22 endpoints)
   * - Data slew at FF, worst (ps, limit 320)
     - below 320
     - 332.2 (25 pins)
   * - Cells, cell area
     - 90,381, 12,693 um2
     - 90,478, 12,715 um2
   * - Verdict
     - OPEN (clocks)
     - FAIL (slack, electrical)

Attempts at the clock slew limit:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock pins over 60 ps at TT, worst
   * - route-3
     - clock gates sized by their sinks
     - 7, 80.4 ps
   * - route-4 to route-6
     - macros hung on the register tree through an INVx6
     - 7, 114.66 ps
   * - route-6 ECO
     - far sink buffered and routed again by the ECO stage
     - not reached (DRT-1231)
   * - route-7
     - leaves split after global route by copies of their drivers
     - 0, 35.98 ps

Stage times with 10 threads: synthesis 2 min, floorplan 3 min, placement 14 min, clock
tree 10 min, global route 36 min (about 15 of them held), detailed route 2 h 27 min, ECO
stage 8 min, finishing and GDS 8 min, sign-off run 26 min, own checks 4 min. From an empty
folder to the end of ``make signoff`` took 4 h 23 min.

Hold repair after the split
---------------------------

The trial ran the split step on route-6's global route in a session of its own (8
threads), followed by the hold repair with the flow's margins:

.. code-block:: text

   try: remedy {estimate_parasitics -global_routing} failed: EST-0104
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -43.276 | -1411.272 | u_buy_book/entry[2].slot_q[0]$_DFFE_PP_/D
       final |       0 |     158 |            0 |    +0.1% |   5.083 |   0.000 | u_sell_book/age_row[3].age_column[19].stored.older$_SDFFE_PP0P_/SI
   [INFO RSZ-0032] Inserted 158 hold buffers.
   Took 109 seconds: repair_timing -setup_margin 20 -hold_margin 5 -repair_tns 100 -hold -verbose
   try: remedy {estimate_parasitics -placement; estimate_parasitics -global_routing} worked
   worst slack min -21.7

``report_worst_slack -min`` after the repair read -21.7 ps, against the repair's own
+5.1 ps. The difference was not traced, so the step is judged only by the next routed
run and its sign-off.
