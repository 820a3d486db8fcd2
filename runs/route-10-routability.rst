Route-10: the first pass of detailed routing
============================================

Detailed routing of route-10 (the base variant, on 10 threads) started from a global route
with no overflow and ended with no violation after six passes. Its first pass left 44,623
violations. This record gives their classes and layers as the router reported them, as
the starting point for work on routability. The figures come from the router's log
(``5_2_route.log`` of the base variant) and its violation reports (``5_route_drc.rpt`` and
``5_route_drc.rpt-5.rpt``), read by ``scripts/drt_violations.py``. The router was run with
this command.

.. code-block:: text

   detailed_route -output_drc .../5_route_drc.rpt -output_maze .../maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

Passes
------

.. list-table:: Detailed routing passes of route-10
   :header-rows: 1

   * - Pass
     - Kind
     - Violations at the end
     - Wire length (um)
     - Vias
     - Time
   * - 0
     - optimization
     - 44,623
     - 847,140
     - 1,223,906
     - 1 h 10 min
   * - 1
     - optimization
     - 7,701
     - 844,335
     - 1,204,079
     - 1 h 36 min
   * - 2
     - optimization
     - 5,942
     - 843,564
     - 1,201,154
     - 1 h 19 min
   * - 3
     - optimization
     - 225
     - 843,793
     - 1,202,065
     - 47 min
   * - 4
     - optimization
     - 3
     - 843,806
     - 1,202,065
     - 6 min
   * - 5
     - guides tiles
     - 0
     - 843,806
     - 1,202,066
     - 10 s

The router's own total is 4 h 58 min (5 h 06 min for the stage), with a peak of 37,652 MB.
The progress line at 100% of the first pass reads 33,968 violations, and the pass then
counts 44,623 in the whole block.

Classes and layers of the first pass
------------------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44623.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    408      0    162      0    103      0     34      0
   EOL                  0   2998      0    594      0    282      0     14      0     37      0      1
   Metal Spacing      229   1179      0   1824      0    355      0    168      0    286      0     15
   Recheck             21   5692      0   3717      0    944      0    230      0     49      0      2
   Short                0   4390    190    991     19    370     30    105     21    220      3      2
   eolKeepOut           0  15561      0   1983      0   1187      0     57      0    147      0      3

.. list-table:: First pass of route-10 by class
   :header-rows: 1

   * - Class
     - Violations
     - Share
     - On M2
   * - eolKeepOut
     - 18,938
     - 42.4%
     - 15,561
   * - Recheck
     - 10,655
     - 23.9%
     - 5,692
   * - Short
     - 6,341
     - 14.2%
     - 4,390
   * - Metal Spacing
     - 4,056
     - 9.1%
     - 1,179
   * - EOL
     - 3,926
     - 8.8%
     - 2,998
   * - CutSpcTbl
     - 707
     - 1.6%
     - 0

.. list-table:: First pass of route-10 by layer
   :header-rows: 1

   * - Layer
     - Violations
     - Share
     - Global route usage
   * - M1
     - 250
     - 0.6%
     - no routing
   * - M2
     - 29,820
     - 66.8%
     - 42.65%
   * - M3
     - 9,109
     - 20.4%
     - 39.91%
   * - M4
     - 3,138
     - 7.0%
     - 32.34%
   * - M5
     - 574
     - 1.3%
     - 11.07%
   * - M6
     - 739
     - 1.7%
     - 22.51%
   * - M7
     - 23
     - 0.1%
     - 0.39%
   * - V2 to V6
     - 970
     - 2.2%
     -

The usage column is the global route's final congestion report. Recheck is the router's
own mark for a place that it must check again, not a rule of the technology. The cut
spacing violations lie on V3 to V6 only.

Places
------

The places of the first pass's violations were not measured, because no report of them
exists. The router writes a report after a pass only when the pass number is a nonzero
multiple of ``-drc_report_iter_step``. With a step of 5 it wrote one after pass 5, besides
the final report named by ``-output_drc``, and both files are empty because the routing
ended clean. The log gives
counts only, so the 25 um tile grid over the 254.88 x 170.64 um die could not be filled.
The script bins a report into that grid and names the macros in and beside each tile once
a report with violations is given to it (``--reports``, with ``--def`` and the macro
LEFs).

The global route gives one place. Its last congestion report (``congestion.rpt``) holds a
single gcell over capacity by one track, at (178.41, 46.74) um, just north of the west
corner of sell bank 2 (top edge at 44.16 um), where the channel between banks 1 and 2
opens into the middle band.

What the figures suggest
------------------------

Two thirds of the first pass's violations are on M2, and end-of-line keep-out, shorts and
end-of-line spacing on M2 and M3 make up most of them. These are local conflicts at the
standard cells' pins and the short wires between them, which the global route does not
model, and not a shortage of M5 to M7 tracks under the straps, where fewer than 1,400
violations lie. The global route had no overflow and M2 at 42.65% usage, so the cell
density and pin access of the densest regions are the likely cause, and the tile grid of a
first-pass report would show which regions those are.

Not checked
-----------

The places of the first pass's violations, as above. Nothing was rerun. The figures are
read from route-10's files as they stand.
