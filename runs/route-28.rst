Route-28: the make signoff of the side's pick hold and the registered enables
==============================================================================

Route-28 is ``make signoff NUM_CORES=10`` of commit e97fb14 in a fresh clone with an empty
build folder, with the files' dates set to one fixed time. Its RTL is route-27's with the
head cache entry of a bucket under refill written from every record of the refill
register, a parked refill's resume and its reservation decided from the request
registers, ``rest_clash`` without its bucket compare, and the pick hold decided by the
side's live count against the number of its live heads in place of the per-class live
counts (doc/spec.rst, Refill of dead records). The flow inputs other than the RTL are
route-22's. The four-state simulation passed.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Placement
     - Route-23 (707226b)
     - Route-27 (5cc0d2a)
     - Route-28 (e97fb14)
   * - Setup before repair
     - -119.1 ps, TNS -6.5 ns
     - -232.3 ps, TNS -376.9 ns
     - -150.4 ps, TNS -7.9 ns
   * - Setup after repair
     - 0.0 ps
     - -2.5 ps
     - -3.1 ps (TNS -5.2 ps)
   * - Cells after repair
     - 101,579
     - 105,412
     - 102,884
   * - Cell area, utilization
     - 13,237.5 um2, 52.0%
     - 13,597.2 um2, 52.8%
     - 13,302.1 um2, 52.1%

Before the repair every worst path starts at the buy book's refill register
(``refill_record[42]``, the quantity of the record that the refill holds) and ends at the
address inputs of buy banks 2 and 3, through the grant of the successor read of a dead
refill, the exception that the specification makes to its rule for bank inputs. After the
repair the same paths are the worst (``refill_record[41]`` to bank 3 ``addr_in[3]``,
-3.1 ps, 12 cells), with the read of bank 2 into the engine record register at 0.0 ps.

Clock tree
----------

The clock tree stage's repair (20 ps setup margin) started at -172.6 ps on 1,140 endpoints,
the worst at a sell head cache entry's clock gate enable (``entry[23].u_head_gate``), and
ended at -47.4 ps on 38 endpoints, the worst at buy bank 2's ``addr_in[3]``, after 723
resizes and 185 buffers. Route-23 ended this repair at -17.3 ps and route-27 at -102.1 ps.
Hold at FF ended at +5.0 ps after 748 buffers (819 in route-23, 965 in route-27). The
design area after the stage is 22,246 um2 with the macros, 53.4% of the core.

.. code-block:: text

       0* | 0 |   0 |   0 |  0 |  0 | +0.0% | -172.587 | -100373.5 | -23463.9 | 1140 | u_sell_book/entry\[23\].u_head_gate/u_icg/ENA
    final | 0 | 723 | 185 | 12 | 41 | +0.1% |  -47.392 |  -88311.3 |   -630.9 |   38 | u_buy_book/bank\[2\].u_bank/u_ram/addr_in[3]

Global routing
--------------

The global routing stage took 74 minutes and left no overflow (29.6% of the routing
resource used, 1,142,016 um of wire). The clock leaf split's incremental routes left 0
overflowing cells. Its own lines (``post_grt``):

.. code-block:: text

   post_grt: before the data slew repair, setup at slow -150.6 ps, worst slew 528.8 ps at read_split_84/A1
   post_grt: 843 cells added by the data slew repair
   post_grt: after the data slew repair, setup at slow -146.3 ps, worst slew 424.4 ps at u_sell_book/_58329_/A
   final | 1 | 684 | 178 | 9 | 100 | +0.1% | -68.056 | -90173.3 | -1727.3 | 87 | u_buy_book/bank\[2\].u_bank/u_ram/addr_in[3]
   post_grt: after the timing repair, setup at slow -80.6 ps, worst slew 424.4 ps at u_sell_book/_58329_/A
   post_grt: hold after round 1 at fast 5.1 ps
   post_grt: macro u_buy_book/bank\[0\].u_bank/u_ram reads 37.6 ps, inputs -15.0 ps
   post_grt: macro u_buy_book/bank\[1\].u_bank/u_ram reads 27.4 ps, inputs -59.1 ps
   post_grt: macro u_buy_book/bank\[2\].u_bank/u_ram reads 19.4 ps, inputs -80.6 ps
   post_grt: macro u_buy_book/bank\[3\].u_bank/u_ram reads 23.0 ps, inputs -77.8 ps
   post_grt: macro u_sell_book/bank\[0\].u_bank/u_ram reads 56.8 ps, inputs 14.9 ps
   post_grt: macro u_sell_book/bank\[3\].u_bank/u_ram reads 12.5 ps, inputs 1.9 ps

The stage ended at -80.6 ps of setup at SS and +5.1 ps of hold at FF, against route-22's
-34.2 ps and route-23's -63.3 ps. Every failing macro input is a buy bank's, as in
route-22 and route-23: the sell banks' inputs end at +1.9 ps or better. The worst data
slew, 424.4 ps, is over the 320 ps limit. The design area before the stage's repairs was
22,367 um2 with the macros, 53.7% of the core.

Detailed routing started at 21:14 at 10 threads. At -80.6 ps before extraction it cannot
reach sign-off through the ECO stage, which took route-22 from -62.7 to -48.2 ps, so the
run is a record of the stage and not a candidate; the machine session ends before it
would. The buy banks' input paths need a change before the next layout.

Not run to an end: detailed routing and every later stage.
