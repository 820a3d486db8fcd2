place-2 and place-3: the fill loop and the bank inputs at BANDS = 4
===================================================================

place-2 placed the RTL of commit 59243ad with the last bank-input changes of commit
8a00a1c already in the working tree. place-3 placed commit 8a00a1c. Both use the flow of
place-1 unchanged, at BANDS = 4.

place-1 had failed on bookkeeping behind the Update stage's winner and on the half-cycle
bank inputs. For place-2, Update selects compare results registered in Pick, the residual
write-back and the migration decision move to the cycle after Update, the free-slot map
and live counts are updated a cycle late, each bucket manager keeps its own one-hot
selection, and bank write data and strobes come from registers.

.. code-block:: text

   place-2 worst slack max -143.28, tns max -4781.20
   -143.3      4 u_buy_book/engine_record[*] -> u_buy_book/bank[*].u_bank/u_ram/ce_in
    -90.3     28 u_sell_book/refill_valid -> u_sell_book/next_select[*]
    -86.7     28 u_sell_book/refill_valid -> u_fill/pick_winner[*]
    -75.4     20 u_buy_book/next_select[*] -> u_buy_book/bank[*].u_bank/u_ram/addr_in[*]

For place-3, the cancel and scrubber checks gate only the bank's write enable, each leaf's
refill bypass selects from its own register, and the copy of the selection that drives the
next pointer is stored inverted. Synthesis had merged the first, plain copy into the
selection register, so place-2 never had it.

.. code-block:: text

   place-3 worst_setup_slack_ps -111.7, tns_ps -3164.3
   -111.7      4 u_buy_book/next_select_n[*] -> u_buy_book/bank[*].u_bank/u_ram/ce_in
    -78.5      4 u_buy_book/engine_record[*] -> u_buy_book/bank[*].u_bank/u_ram/we_in
    -66.4     17 u_buy_book/next_select_n[*] -> u_buy_book/bank[*].u_bank/u_ram/addr_in[*]
    -61.2     19 u_sell_book/bank[*].u_bank/u_ram/rd_out[*] -> u_sell_book/engine_record[*]
    -54.6     27 u_buy_book/bank[*].u_bank/u_ram/rd_out[*] -> u_buy_book/write_data[*]

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Synthesized cells
     - Placed cells
   * - place-1
     - -435.4
     - -1174.7
     - 129,669
     - 138,505
   * - place-2
     - -143.3
     - -4.8
     - 113,653
     - 114,571
   * - place-3
     - -111.7
     - -3.2
     - 113,275
     - 114,152

Every remaining failure is a half-cycle bank path. The bank enable still decodes the next
pointer's bank from the selection, the cancel check's write enable waits for the 19-bit ID
compare, and read data passes the four-way bank select before the write-data register.
The next steps are a one-hot next bank stored in every leaf, an ID compare moved a cycle
earlier and a write word built from a registered mask and overlay. None of these is done.
No timing repair had run in any of these runs, because the flow stops at detailed
placement.
