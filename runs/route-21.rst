Route-21: the make signoff of the mended RTL, first call
========================================================

Route-21 is ``make signoff NUM_CORES=10`` of commit 1dd1745 in a fresh clone with an empty
build folder. Later commits change only documents and run records, so its flow inputs are
those of the README's commit. Its first call ran the four-state simulation, synthesis,
placement and the clock tree, and was in the global routing stage's setup repair when the
machine session ended. The clock tree database (``4_cts.odb``) is saved, and the next call
starts from the global routing stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-18 (commit c5ff518)
     - Route-21 (commit 1dd1745)
   * - Four-state simulation
     - pass
     - pass
   * - Synthesized cells
     - 97,872
     - 99,436
   * - Setup at SS after placement repair (ps)
     - +0.2
     - +0.018
   * - Setup after the clock tree's repair, 20 ps margin (ps)
     - -5.7 (10 endpoints, worst ``u_report/slot[3].u_gate/u_icg/ENA``)
     - -23.0 (102 endpoints, worst ``u_buy_book/engine_record[56]``, a bank read)
   * - Hold after the clock tree's repair (ps)
     - +5.0
     - +5.0
   * - Global route wire, extra iterations
     - 1,129,413 um, 10
     - 1,149,532 um, 5
   * - Driver copies of the clock leaf split, worst copy input slew on the estimate
     - 225, 300.5 ps
     - 204, 470.1 ps
   * - Setup at SS before the data slew repair (ps)
     - -59.7, after the flow's repair
     - -205.3, no repair yet, worst data slew 617.7 ps
   * - Cells added by the data slew repair
     - 491
     - 1,025
   * - Setup at SS after the data slew repair (ps)
     - -44.4
     - -1,098.5, worst slew 1,350.1 ps at ``u_sell_book/entry[17].u_tail_gate/wire24198/A``

Route-20 ran the same stage on route-18's clock tree and read -171.0 ps and 278.9 ps of
worst slew after its data slew repair. In route-21 that repair and its legalization (total
displacement 1,812 um, 25 um at most) left a buffer on the clock gate enable of a tail
register with 1,350.1 ps at its input, and the setup repair started from -837.6 ps at that
gate's enable. The cause was not found: the net, its route after the incremental global
route and the buffer's placement were not read.

Not run: the rest of the global routing stage (setup and hold repair, hold rounds, the macro
slack report), detailed routing, the ECO stage, the recovery and sign-off.
