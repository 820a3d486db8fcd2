Route-27: the make signoff of the parked refills and the class-counted pick hold
================================================================================

Route-27 is ``make signoff NUM_CORES=10`` of commit 5cc0d2a in a fresh clone with an empty
build folder. Its RTL adds a parked flag for every bucket, the park of a waiting refill by
Update's read, the resume rules and the per-class live counts that decide the pick's wait
(doc/spec.rst, Refill of dead records). The flow inputs other than the RTL are route-22's.
The four-state simulation passed. The run was stopped at the start of the global routing
stage, after the clock tree stage had missed by far more than route-23's (below), so it
ends there.

Synthesis gives each bucket manager 43,749 cells, against 41,459 for the RTL before the
change (route-23's synthesis), 2,290 more a side for the parked flags, the resume select,
the class counters and their compare with the cached heads.

Placement ended at -2.5 ps after its repair, with no other endpoint below 0.4 ps.

.. list-table::
   :header-rows: 1

   * - Placement
     - Route-23 (707226b)
     - Route-27 (5cc0d2a)
   * - Setup before repair
     - -119.1 ps, TNS -6.5 ns
     - -232.3 ps, TNS -376.9 ns
   * - Setup after repair
     - 0.0 ps
     - -2.5 ps (TNS -2.5 ps)
   * - Cells after repair
     - 101,579
     - 105,412
   * - Cell area, utilization
     - 13,237.5 um2, 52.0%
     - 13,597.2 um2, 52.8%

The worst endpoint after the repair is a read of sell bank 0 into the refill register
(``rd_out[4]`` to ``refill_record[4]``, 3 cells), the read path of every earlier run.

Before the repair the worst paths start at the fill unit's residual quantity
(``u_fill/residual_qty[0]``, 36 cells) and end at the buy book's request registers
(``port_bank``, ``port_address``), ``selected_address`` and ``write_overlay``. They run
through the band compare of the residual, the migration's bucket on ``command_bucket``, the
new compare of that bucket with the refill register's bucket in ``rest_clash``, the fill
unit's rest decision and ``command_valid``, which now also blocks a resume. In the REST
state the bucket is the rest's own, so the migration's part of the path is false in
function, but it is timed.

The clock tree stage's repair (20 ps setup margin) started at -253.9 ps and ended at
-102.1 ps on 1,228 endpoints, where route-23's ended at -17.3 ps on 107. Hold at FF ended
at +5.0 ps after 965 buffers (819 in route-23).

.. code-block:: text

   0*    | 0 |    0 |   0 |  0 |   0 | +0.0% | -253.944 | -121009.2 | -38429.1 | 1544 | u_sell_book/entry\[3\].u_head_gate/u_icg/ENA
   final | 1 | 1270 | 175 | 18 | 163 | +0.1% | -102.105 |   -3774.7 | -12209.8 | 1228 | u_sell_book/u_write_gate/u_icg/ENA

The worst endpoints are clock gate enables, which must settle ahead of the gate's latch:
the head cache entries' gates (``entry[b].u_head_gate``), whose enable now waits for the
decision to park a refill (``park_enter``, through the head cancel's 19-bit ID compare and
the grant), and the write register's gate (``u_write_gate``), behind ``command_valid``.
These and the placement's paths above come from the change itself, so the run was not
taken further. The next form of the RTL writes every record that the refill register holds
into its bucket's head cache entry, so that the head gate's enable is the refill register's
valid at that bucket, loads the refill register on a reserved resume whether or not a
command withholds the resume, decides the next reserve from ``port_resume``, and takes the
bucket compare out of ``rest_clash``.

Not run: global routing and every later stage.
