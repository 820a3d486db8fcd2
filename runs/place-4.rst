place-4: BANDS = 3
==================

The RTL of commit 8ee7599 is that of place-3 with the default BANDS set to 3, which gives
24 buckets a side. Synthesis gave 89,395 cells and 11,100 um2 of cells, and the floorplan
script sized the core at 252.72 x 170.64 um (die 257.04 x 174.96 um, aspect 1.47).

.. code-block:: text

   core_area_um2 43124.1
   cell_area_um2 11910.0
   utilization_pct 47.2
   cells 90925
   cells_LVT 26404 29.0%
   cells_RVT 49591 54.5%
   cells_SLVT 14930 16.4%
   worst_setup_slack_ps -82.7
   tns_ps -1722.2
   worst_hold_slack_fast_ps -0.2

The worst path is the same half-cycle bank enable as in place-3, from the inverted copy of
the selection through the decode of each head's next bank to ``ce_in`` of a buy bank,
which must arrive by the falling edge:

.. code-block:: text

    63.4   63.4 v u_buy_book/next_select_n[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    62.8  456.1 v u_buy_book/_66416_/Y (OA21x2_ASAP7_75t_R)
    77.4  533.5 v u_buy_book/bank[3].u_bank/place12260/Y (BUFx10_ASAP7_75t_L)
    23.8  557.2 v u_buy_book/bank[3].u_bank/u_ram/ce_in (fakeram_256x64)

Against place-3 the smaller design shortened the wires across the macro field, and the
worst slack improved from -111.7 to -82.7 ps with no change of logic. The target of -62 ps
(5% of the period) before the tree is still missed by 21 ps. The fixes named in
place-2.rst remain the next step, and no timing repair had run. The utilization of 47.2%
is before the tree, repair and routing, which the outline allows for with a growth of 1.25
on the synthesized cell area. The outline is not fixed yet.
