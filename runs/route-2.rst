route-2: first full pass on the RTL of place-5
==============================================

route-2 continues place-5 (commit c44ff13, variant ``b`` of build/flow) through the clock
tree, global and detailed routing with the flow of commit f710c97, whose hold margin is
5 ps. It is the run that fixed the outline at RTL freeze.

Clock tree
----------

The own clock report (``4_clock_tree.rpt``) after the tree and its repair:

.. code-block:: text

   == slow
   Clock clk   rise -> rise   303.8 .. 413.1 latency   109.3 skew
   Clock cfg_clk rise -> rise  83.6 .. 105.1 latency    21.5 skew
   clk mean arrival 386.7 over 12649 registers
   clk registers            12649  min   348.8  max   413.1  from mean   -37.9   +26.4
   order port registers        56  min   395.8  max   411.6  from mean    +9.1   +24.9
   report port registers      107  min   392.2  max   406.5  from mean    +5.5   +19.7
   macros                      10  min  1019.9  max  1070.8  from mean    +8.1   +59.1
   cfg_clk registers           48  min    95.8  max   105.1  from mean    -4.2    +5.0

The port registers sit within 25 ps of the mean arrival. The tree builder again put the
clock gates and the macro inverters on one tree and balanced it against the gated
subtrees with delay buffers, so the macros' falling edge arrives 8 to 59 ps after the
registers' mean, which the bank read paths pay for.

.. code-block:: text

   after the tree   final | ... |  -10.274 | ... |  7 | u_buy_book/engine_record\[51\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 5497 hold buffers.
   global route     Total  5788639  1352925  23.37%  0 / 0 / 0
                    [INFO GRT-0018] Total wirelength: 964137 um
                    final | ... |  -28.440 | ... |  7 | u_sell_book/engine_record\[17\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2232 hold buffers.
   Design area 21713 um^2 50% utilization.

The worst path after global routing runs from a sell bank's read data through the
four-way read select into the engine record register. Its launch clock passes three
delay buffers that the tree builder added to the macro branch (about 125 ps), against
about 315 ps at the capturing register.

Against route-1 the hold margin of 5 ps took the hold buffers from 14,431 to 7,729, and
the worst setup slack at global route from -81.5 to -28.4 ps.

Detailed routing
----------------

Detailed routing on 10 threads took 1 h 59 min and 39 GB at its peak, and ended with no
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39796.    (first pass)
   [INFO DRT-0199]   Number of violations = 6214.
   [INFO DRT-0199]   Number of violations = 4844.
   [INFO DRT-0199]   Number of violations = 209.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The final database holds 96,734 cells (fill, decap and taps aside), 13,115 um2 of cells,
172 um2 of taps and 8,427 um2 of macros on a core of 43,493 um2, which is 49.9% by the
project's utilization check, and 14.1% of the instances are SLVT. The extracted timing of
the flow's final report is -25.5 ps of setup at SS on 110 endpoints (TNS -0.80 ns) and
-1.0 ps of hold at FF on 2 scan inputs.

.. code-block:: text

   -25.5 u_sell_book/select[5]$_DFF_P_/QN -> u_sell_book/entry[23].u_head_gate/u_icg/ENA
   -22.0 u_sell_book/bank[0].u_bank/u_ram/rd_out[24] -> u_sell_book/engine_record[24]$_DFF_P_/D
   -20.4 u_buy_book/refill_bypass[16]$_SDFF_PN0_/QN -> u_buy_book/selected_address[20]$_DFF_P_/D
   macro input ce_in worst 16.9, we_in 8.5, addr_in 8.4, wd_in 113.4 (ps)

The failing paths are the Pick stage into the head caches' clock gate enables and the
per-leaf next-record registers, and the bank reads. The bank inputs keep only 8 ps, so
moving the macros' clock earlier would trade one failure for another.

Sign-off
--------

``signoff run signoff/mce.toml -D variant=b`` read this database. Its timing equals the
flow's: setup in ``func`` at SS -25.5 ps on 109 endpoints, hold at FF -1.0 ps on 2
endpoints in both modes. It also found 24 clock pins above the 60 ps slew limit at TT
(66.9 ps at worst) and 53 to 101 data pins above the 0.32 ns slew limit at each corner.
LVS (metal and vias traced to the cells' pins, the SRAMs as black boxes), crossings,
structure and equivalence passed. The checks of the grid, power, drop and DRC had not
reported when this record was written.

The layout picture of the final database is runs/route-2.png.

.. image:: route-2.png
   :width: 600
   :alt: routed layout of route-2
