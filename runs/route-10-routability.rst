Route-10: the first pass of detailed routing
============================================

Detailed routing of route-10 (the base variant, on 10 threads) started from a global route
with no overflow and ended with no violation after six passes. Its first pass left 44,623
violations. This record gives their classes and layers as the router reported them, and
their places from a run of the first pass alone on route-12's identical global route, as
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

Route-10 left no report of its first pass: the router writes one after a pass only when
the pass number is a nonzero multiple of ``-drc_report_iter_step``, and the final report
named by ``-output_drc`` came after the last pass, clean. The first pass was therefore run
again alone, on route-12's global-route database, which is route-10's instance by instance
with the same route guides (runs/release-1.1.rst, route-12), on 10 threads:

.. code-block:: text

   make drt-first-pass NUM_CORES=10 DRT_PASS_SOURCE=<route-12's build>/flow/results/asap7/mce/base DRT_PASS_WORK=<folder>
   detailed_route -output_drc .../5_route_drc.rpt -output_maze .../maze.log -droute_end_iter 0 -verbose 1

It ran on 2026-12-26 from 07:22 to 08:47 UTC (the pass 1 h 17 min), and the pass ended with
44,623 violations, the same count and the same table by class and layer as route-10's
first pass, with the same wire length (847,140 um) and vias (1,223,906). A first attempt
with ``-droute_end_iter 1`` was stopped by hand when it began a second pass: the end
iteration names the last pass that runs, counting from 0.

The report holds 35,030 of the 44,623 violations. It lists at most 10,000 of one type, so
eolKeepOut (18,938 in the log's table) and Recheck (10,655) appear with 10,000 each; the
other classes are complete (the report names the log's CutSpcTbl Lef58CutSpacingTable and
EOL Lef58SpacingEndOfLine, and splits Short into Short on metal and Cut Short on vias). The
places below are those of the 35,030; which eolKeepOut and Recheck markers the router left
out is not known. ``scripts/drt_violations.py`` binned them into 25 um tiles with the
components of the global-route database's DEF (``--def``, ``--lef`` with the two memory
LEFs) and drew the 2 um density map, runs/route-12-drt-pass0.png.

.. code-block:: text

   top 15 of 67 tiles of 25 um
     x   150-  175 y    25-   50    1368    3.9%   2717 cells,  50.3 per 100  Lef58EolKeepOut 337, Recheck 329, Short 261  [beside u_sell_book/bank[1].u_bank/u_ram]
     x   150-  175 y   100-  125    1289    3.7%   2564 cells,  50.3 per 100  Lef58EolKeepOut 396, Recheck 252, Short 251  [beside u_buy_book/bank[1].u_bank/u_ram]
     x   225-  250 y    50-   75    1160    3.3%   2362 cells,  49.1 per 100  Lef58EolKeepOut 534, Recheck 238, Lef58SpacingEndOfLine 136  [no macro]
     x    25-   50 y    25-   50    1146    3.3%   2098 cells,  54.6 per 100  Recheck 414, Lef58EolKeepOut 322, Short 169  [no macro]
     x   175-  200 y    50-   75    1138    3.2%   2616 cells,  43.5 per 100  Lef58EolKeepOut 306, Recheck 251, Short 234  [no macro]
     x   175-  200 y   100-  125    1120    3.2%   2352 cells,  47.6 per 100  Lef58EolKeepOut 337, Recheck 312, Short 196  [beside u_buy_book/bank[2].u_bank/u_ram]
     x   150-  175 y    50-   75    1112    3.2%   2678 cells,  41.5 per 100  Lef58EolKeepOut 305, Short 246, Metal Spacing 187  [no macro]
     x   200-  225 y    50-   75    1075    3.1%   2548 cells,  42.2 per 100  Lef58EolKeepOut 371, Recheck 290, Short 173  [no macro]
     x   175-  200 y    75-  100    1017    2.9%   2610 cells,  39.0 per 100  Lef58EolKeepOut 247, Short 242, Recheck 221  [no macro]
     x   200-  225 y   100-  125    1004    2.9%   2008 cells,  50.0 per 100  Lef58EolKeepOut 372, Recheck 284, Lef58SpacingEndOfLine 133  [beside u_buy_book/bank[3].u_bank/u_ram]
     x   150-  175 y   125-  150     993    2.8%   2377 cells,  41.8 per 100  Lef58EolKeepOut 338, Recheck 280, Lef58SpacingEndOfLine 133  [beside u_buy_book/bank[1].u_bank/u_ram]
     x    75-  100 y   100-  125     965    2.8%   2407 cells,  40.1 per 100  Recheck 294, Lef58EolKeepOut 222, Short 197  [no macro]
     x   125-  150 y    50-   75     955    2.7%   2501 cells,  38.2 per 100  Recheck 224, Lef58EolKeepOut 202, Short 195  [no macro]
     x   150-  175 y    75-  100     942    2.7%   2665 cells,  35.3 per 100  Lef58EolKeepOut 268, Recheck 220, Short 175  [no macro]
     x   125-  150 y    75-  100     936    2.7%   2823 cells,  33.2 per 100  Lef58EolKeepOut 313, Short 185, Recheck 157  [no macro]

   96844 placed components other than macros in 71 tiles; correlation of violations with components over 73 tiles: 0.94
   violations per 100 components in the 48 tiles of 500 or more: least 16.9, median 36.5, most 54.6

"cells" counts the placed components of a tile other than the memories (standard cells,
taps and the clock tree's cells) by their origin. The violations lie wherever there are
cells: no tile holds more than 3.9% of them, and their count per tile follows the count
of cells with a correlation of 0.94. Per 100 cells the rate runs from 16.9 to 54.6 over the
48 tiles of 500 cells or more, with a median of 36.5. The highest rates lie at the mouths
of the channels between memory banks 1 and 2 of both books (x 150 to 175 um, just north of
the sell banks' top edge at 44.16 um and just south of the buy banks' bottom edge at
126.48 um; the global route's one gcell over capacity lies at the first), in the east
band beside the last sell bank (x 225 to 250 um, y 50 to 75 um), and in the west band
south of the intake memory (x 25 to 50 um, y 25 to 50 um).

.. image:: route-12-drt-pass0.png

What the figures suggest
------------------------

Two thirds of the first pass's violations are on M2, and end-of-line keep-out, shorts and
end-of-line spacing on M2 and M3 make up most of them. These are local conflicts at the
standard cells' pins and the short wires between them, which the global route does not
model, and not a shortage of M5 to M7 tracks under the straps, where fewer than 1,400
violations lie. The global route had no overflow and M2 at 42.65% usage. The tile grid
above shows no region that holds a large share: the first pass's violations follow the
number of placed cells over the whole block (correlation 0.94), at 17 to 55 per 100 cells,
so the conflicts come with pin access and local wiring wherever cells stand, and the rate
rises by about half over the median at the mouths of the bank channels and in the two
edge bands named above. A change that lowers the count at the first pass would have to
act on the whole placement (pin access on M2, or the global route's view of M2 and M3
capacity), not on one region; no such change was tried here.

Not checked
-----------

The 9,593 eolKeepOut and Recheck markers that the report leaves out, and so whether the
places of those two classes are spread as those shown. The sources of each violation (the
report names nets, and instances for 1,038 of them) were not traced to cell types or
pins. Nothing of route-10 was rerun besides the first pass above.
