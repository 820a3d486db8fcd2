Route-20: the global route's timing repair after the clock leaf split
=====================================================================

Route-20 ran the global routing stage again (``make orfs-do-grt NUM_CORES=4``) on the
clock tree database of route-18, the ``make signoff`` of commit c5ff518, in a copy of its
build folder. Its flow differs from route-18's in two lines. ``SKIP_INCREMENTAL_REPAIR``
stops the flow's own repair after global routing, and ``flow/post_grt.tcl`` runs the same
repair (``repair_timing_helper``, setup and hold with the flow's margins) after the clock
leaf split and the data slew repair, ahead of its hold rounds.

In route-18 the flow's repair reached -22.9 ps with its 20 ps margin. The split then moved
the clock arrivals that it had repaired against, and setup read -59.7 ps after the split
and -44.4 ps after the data slew repair. Hold read -90.8 ps at FF, and the hold repair
stalled at -58.5 ps on ``u_sell_book/entry[22].cursor_slot_q[7]`` while the machine
session ran out. Route-20 repairs once, on the split tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-18
     - Route-20
   * - Global route wire, extra iterations
     - 1,129,413 um, 10
     - the same
   * - Driver copies of the leaf split
     - 225
     - 214
   * - Setup at SS before the data slew repair (ps)
     - -59.7, after the flow's repair
     - -210.5, no repair yet
   * - Cells added by the data slew repair
     - 491
     - 704
   * - Setup at SS after the stage's setup repair (ps)
     - -44.4 (after the data slew repair)
     - -23.7, 141 endpoints, worst ``u_report/slot[3].u_gate/u_icg/ENA``
   * - Hold at FF at the start of the hold repair (ps)
     - -90.8, TNS -3,809.6 ps
     - -47.6, TNS -1,857.1 ps
   * - Hold at FF where the repair stalled (ps)
     - -58.5, TNS -1,769.0 ps
     - -18.5, TNS -214.3 ps, on ``u_sell_book/entry[18].cursor_slot_q[3]`` (scan input)

The flow takes the change (commit 45a8c97). Route-20 was stopped in its hold repair, which
no longer moved, so its hold rounds, its end-of-stage figures and detailed routing were not
run. The cursor registers behind clock gates whose leaf buffers the split moved hold the
remaining hold violations in both runs; why the repair cannot buffer their inputs was not
found.
