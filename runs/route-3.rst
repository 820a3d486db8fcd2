route-3: the frozen RTL on the fixed outline
============================================

route-3 took commit c44ff13's RTL through the whole flow on the outline fixed at RTL freeze
(core 250.56 by 166.32 um, die 254.88 by 170.64 um), from an empty build folder, in the
variant ``base`` of build/flow. Against route-2 the flow sized the clock gates by their
sinks, repaired slew and load to 20% under their limits and setup to 20 ps over the
constraint (commit ecc1143). The stages ran one by one (``make orfs-place``, ``make
orfs-grt``, ``make orfs-route``, ``make eco``, the finishing stages and the GDS), with a
look at the tree and at global routing before detailed routing, rather than as one ``make
signoff``, which chains the same stages and has not been run end to end.

Placement
---------

.. code-block:: text

   before repair                           after repair
   cells 91741                             cells 91750
   cells_SLVT 12627 13.8%                  cells_SLVT 12663 13.8%
   utilization_pct 49.5                    utilization_pct 49.5
   worst_setup_slack_ps -44.0              worst_setup_slack_ps -1.4
   tns_ps -1253.7                          tns_ps -2.8

   [INFO FLW-0933] clock gates: 203 of 203 ICGx1 sized up by their sink count
   [INFO RSZ-0034] Found 18 slew violations.       (repair_design, slew margin 20%)

The setup margin did not reach the repair after placement, which runs in the detailed
placement stage: ORFS passes SETUP_SLACK_MARGIN only to its floorplan, tree and global
route stages, and the repair's command line shows no margin there.

Clock tree
----------

.. code-block:: text

   == slow
   Clock clk   rise -> rise   291.2 .. 425.4 latency   134.1 skew
   clk mean arrival 383.4 over 12649 registers
   clk registers            12649  min   333.9  max   425.4  from mean   -49.5   +41.9
   order port registers        56  min   401.5  max   416.9  from mean   +18.1   +33.5
   report port registers      107  min   394.4  max   414.8  from mean   +10.9   +31.3
   macros                      10  min  1020.6  max  1067.5  from mean   +12.2   +59.1
   cfg_clk registers           48  min    82.5  max    84.3  from mean    -0.9    +0.8

   repair_timing -setup_margin 20 -hold_margin 5 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 1070 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 3103 hold buffers.

After the tree and its repair the worst setup slack at SS on placement parasitics was
+14.5 ps (route-2: -10.3 ps). The skew of ``clk`` grew from 109 to 134 ps, and the order
port registers now sit up to 33.5 ps after the mean arrival.

Global route
------------

.. code-block:: text

   Total          5519856       1352403           24.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 964299 um
   [INFO RSZ-0046] Found 1774 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3529 hold buffers.
   Took 2105 seconds: repair_timing -setup_margin 20 -hold_margin 5 -repair_tns 100 -verbose
   global route report_wns   wns max -41.27
   global route report_tns   tns max -1231.28
   Design area 21824 um^2 52% utilization.

Global routing left no overflow. On its parasitics the hold slack of 1,774 endpoints fell
to as low as -88 ps, the worst at scan inputs of head cache entries behind their clock
gates (u_buy_book/entry[19]), and the repair took 35 minutes and 3,529 buffers to mend
them. The worst setup path is again a bank read into the engine record:

.. code-block:: text

   u_sell_book/bank[2].u_bank/u_ram/clk       1112.1   (falling edge at 625, three delay buffers on the branch)
   u_sell_book/bank[2].u_bank/u_ram/rd_out[37] 1351.9
   u_sell_book/engine_record[37]$_DFF_P_/D    1482.9   (slew 132.8 ps, wire 31.6 ps)
   capture clock at the register               1562.4
   inter-clock uncertainty                     -100.5
   library setup time                           -41.7
   slack                                        -41.27

The bank's clock arrives 175 ps after the capturing register's, and the read select's
last gate drives two registers far apart, so the setup time grows with the slew.

Detailed routing
----------------

Detailed routing on 10 threads took 1 h 44 min and 38 GB at its peak, and ended with no
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39757.    (first pass)
   [INFO DRT-0199]   Number of violations = 6756.
   [INFO DRT-0199]   Number of violations = 5356.
   [INFO DRT-0199]   Number of violations = 209.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 782958 um.
   Total number of vias = 1198615.

On extracted parasitics the routed database (variant ``base``) read -18.9 ps of setup at
SS on 92 endpoints (TNS -0.68 ns) and -0.5 ps of hold at FF, 22 ps better in setup than
global routing had estimated.

ECO
---

``make eco`` extracts the routed database in one session and swaps threshold voltages on
it in a second, since the extractor rewrites the wires of the database that it reads (a
first try wrote a database whose DEF had a tenth of the wire segments, and was dropped).
Its first two tries also crashed in the timer: a swap or a hold search in the middle of a
list of paths ends those paths, so each pass now chooses all its cells first and swaps
after. Names are matched through the timer's objects, since the database escapes the
brackets of bus bits and a lookup by name missed every register.

.. code-block:: text

   eco: before setup -18.9 ps, tns -680.4 ps, hold at fast -0.5 ps
   eco: pass 1, 251 swaps, setup -10.2 ps, tns -82.8 ps, hold at fast -0.5 ps
   eco: pass 2, 0 swaps, setup -10.2 ps, tns -82.8 ps, hold at fast -0.5 ps
   eco: hold pass 1, 3 swaps, setup -10.2 ps, tns -82.8 ps, hold at fast 1.0 ps
   eco: after setup -10.2 ps, tns -82.8 ps, hold at fast 1.0 ps

The ECO ran in the variant ``eco`` of build/flow, from a copy of the routed database of
``base``, and the finishing stages and the GDS followed there.

Sign-off
--------

``signoff run signoff/mce.toml -D variant=eco --record`` judged the final database in full,
in ``func`` and ``shift`` at SS, TT and FF. The synthesized netlist had not been copied into
the variant, so size, equivalence and gate-level simulation stopped on the missing file in
that run and were run again with ``--only size,equiv,gatesim --record`` once it was there.
All three passed (24 of 24 gate-level runs).

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.010195 ns (at least 0),
                 u_sell_book/bank[2].u_bank/u_ram/rd_out[58] to u_sell_book/engine_record[58]$_DFF_P_/D;
                 19 of 26364 endpoints miss, by 0.08277 ns in all
   OPEN  clocks  fail slew/func/TT: 80.415 ps (at most 60), u_buy_book/entry[20].qty_q[2]$_DFFE_PP_/CLK;
                 7 of 12697 pins over
                 port_skew/func/SS/clk: 0.049216 ns (at most 0.0625), 0 of 235 port registers over
   OPEN  rtl     fail random: 1 differences from the RTL in 64 random runs of 20000 cycles:
                 u_report.u_queue.u_ram/wd_in[105] in cycle 0
   PASS  ir      drop/VDD 2.0474 % (at most 2.4), 14.3 mV; drop/VSS 1.6353 % (at most 2.4), 11.4 mV
   PASS  power   33.64 mW, of which 22.85 mW in the macros and 5.41 mW in the clock
   PASS  drc     0 violations; 56159 markers lie in 17 rules that stock blocks break too

Hold is met at every corner in both modes (worst +1.0 ps at FF), and the data slew and load
limits that route-2 broke are met after the repair margins of 20%. The drop is static, so
it is linear in the load current: at 1.25 times the storm's power it is 2.56% on VDD and
2.04% on VSS, under the 3% of the specification. The worst drop on VDD lies near the top edge,
at the clock gate of u_buy_book/entry[18] (151.7, 168.2 um). The maps below (blue for no drop, red
for the map's worst) are drawn by scripts/ir_map.py from the run's ir/VDD.voltage.csv and
ir/VSS.voltage.csv.

.. image:: route-3-ir-vdd.png
   :width: 500
   :alt: static drop on VDD, route-3

.. image:: route-3-ir-vss.png
   :width: 500
   :alt: static drop on VSS, route-3

The project's own scripts on the same database:

.. code-block:: text

   PASS vt: SLVT is 14.4% of instances (at most 28%)
   PASS utilization: standard cells fill 40.3% of the core outside the macros (at most 43%)
   utilization: cells, taps and macros over the core 52.4%
   floorplan: 0 failed
   chain 0: 1807 flops, 64 bits compared, 0 mismatches, 0 unknown  PASS     (chains 1 to 6 alike)
   chain 7: 46 flops, 1825 bits compared, 0 mismatches, 0 unknown  PASS
   SCAN PASS
   SCAN FAULT PASS: the open scan input on chain 3 is refused, the other chains pass

The scan run first failed on the variant ``eco``, which had no copy of the chain listing
that the stitching writes; with the listing copied from ``base`` it passed. ``make
handoff FLOW_VARIANT=eco`` built every hand-off view from the final database.

The layout picture is runs/route-3.png (from ``base``; the ECO swaps only threshold-voltage
flavours, which the picture does not tell apart).

.. image:: route-3.png
   :width: 600
   :alt: routed layout of route-3

Open after this run
-------------------

Setup misses by 10.2 ps on bank reads, the clock slew limit by 20 ps on 7 pins of a gated
leaf, and one RTL compare point rests on random runs. The bank clock's delay buffers come
from the tree builder's balancing of the macro branch against the gated subtrees. Taking
one of them out, with the bank inputs' slack checked first, and a clock net repair after
the tree, are the next changes.
