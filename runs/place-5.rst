place-5: bank inputs from registers, and repair after placement
===============================================================

place-5 placed commit c44ff13 in the variant ``b`` of build/flow. The bucket manager keeps
the address and one-hot bank of each leaf's next record in registers loaded with the
selection, writes a deep cancel one cycle after its ID compare, and builds the bank write
word from a registered field mask and overlay. From this run on, the detailed placement
stage also repairs setup and hold on the placed design and reports the figures before and
after (``3_place_unrepaired_summary.rpt`` and ``3_place_summary.rpt``).

.. code-block:: text

   before repair                           after repair
   cells 92063                             cells 92074
   cells_SLVT 12626 13.7%                  cells_SLVT 12672 13.8%
   worst_setup_slack_ps -56.2              worst_setup_slack_ps -1.9
   tns_ps -3289.3                          tns_ps -2.2
   worst_hold_slack_fast_ps -0.2           worst_hold_slack_fast_ps 0.0

   -56.2  11 u_buy_book/refill_record[43]$_DFF_P_/QN u_buy_book/bank[3].u_bank/u_ram/we_in
   -41.8   4 u_sell_book/bank[0].u_bank/u_ram/rd_out[21] u_sell_book/refill_record[21]$_DFF_P_/D
   -40.8  13 u_buy_book/refill_record[43]$_DFF_P_/QN u_buy_book/bank[3].u_bank/u_ram/addr_in[4]

The four path groups of place-4 are gone from the failing list. What remains before repair
is the dead-record test on the refill register, which feeds the bank enable, address and
write enable, and the four-way bank read select into the refill and engine registers. The
worst slack before repair, -56.2 ps, is within the 62 ps (5% of the period) that the
placement stage allows. The repair then resizes or swaps the Vt of a few hundred cells.

The same repair on the placed database of place-4 (commit 8ee7599, RTL unchanged) took
-82.7 ps to -1.9 ps, so the repair alone would have met the figure too. The RTL changes
were kept because the clock tree moves the macros' clock later than the registers', which
place-4's bank reads could not absorb (runs/route-1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - Synthesized cells
     - 89,395
     - 90,979
   * - WNS before repair (ps)
     - -82.7
     - -56.2
   * - TNS before repair (ns)
     - -1.72
     - -3.29
   * - WNS after repair (ps)
     - not run
     - -1.9
   * - Utilization
     - 47.2%
     - 47.4%

Two further fixes were tried in a scratch placement and not kept: a separate read select
for the refill register with a registered dead flag per bank (-63 ps on the dead flag's OR
chain) and one address net for both bank pairs (-74 ps, mostly wire). The TNS before repair
is worse than place-4's because all 64 read-data bits of the sell banks now sit between -30
and -42 ps.
