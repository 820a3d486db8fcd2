place-1: trial placement at BANDS = 4
=====================================

The first placement of the complete RTL (commit 31c1704, BANDS = 4) on the designed
floorplan. Synthesis gave 129,669 cells, and the floorplan script sized the core at
282.96 x 187.92 um from 15,343 um2 of cells and 8,427 um2 of macros. Scan replaced and
stitched 14,380 flops into eight chains. No timing repair beyond the placer's own
buffering had run.

.. code-block:: text

   core_area_um2 53173.8
   cell_area_um2 17096.3
   utilization_pct 48.0
   cells 138505
   cells_SLVT 17518 12.6%
   worst_setup_slack_ps -435.4
   tns_ps -1174725.8

The failing endpoints fall into a few groups, read with a per-group scan of the placed
database (worst slack, endpoints):

.. code-block:: text

   -435.4   1024 u_fill/pick_winner[*] -> u_buy_book/allocated[*]
   -426.2      4 u_buy_book/pass_bucket[*] -> u_buy_book/bank[*].u_bank/u_ram/ce_in
   -386.7     11 u_fill/pick_winner[*] -> u_buy_book/live_count[*]
   -358.8     32 u_sell_book/refill_bucket[*] -> u_sell_book/bank[*].u_bank/u_ram/addr_in[*]
   -272.5     32 u_buy_book/refill_record[*] -> u_fill/pick_winner[*]
   -267.8    512 u_fill/pick_winner[*] -> u_sell_book/entry[*].qty_q[*]
   -201.5    253 u_buy_book/state[*] -> u_buy_book/bank[*].u_bank/u_ram/wd_in[*]

Diagnosis: the Update stage carries the free-slot bitmap, the live count, the entry valid
bits and the pass cursors behind the winner's one-hot select, 36 to 37 logic levels where
the period holds about 27. The falling-edge bank inputs are driven through the refill
bucket's 32:1 select and the command engine's state decode in half a period. The Pick
bypass of the refill register adds a stamp compare ahead of the tournament.

Fix that followed: the bookkeeping moves one cycle after Update, the bank inputs are
registered a stage earlier, and the Update loop is reduced to a select of values prepared
in Pick. The cell count, 2.6 times the planned 50,000, led to BANDS = 3 in place-4.
