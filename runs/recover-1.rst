Recover-1: first leakage recovery on route-10's ECO database
============================================================

The first version of the recovery stage (``flow/recover.tcl`` before commit of release
1.1) ran on a copy of route-10's build, on the ECO stage's routed database
(``eco/5_route.odb``, the start of the stage) with the extraction of its wires at SS, TT
and FF. It ran in an interactive OpenROAD session that held the database, not through
make, and its Liberty set was found by a file pattern that also read a later RVT FF
library of the kit (``SIMPLE_RVT_FF_nldm_250407``, ignored as a duplicate). Its database
was not finished, judged or kept for a release.

It lowered standard-cell leakage at SS from 1,415.9 to 926.7 uW, 34.5% below the start,
short of the 40% target, with setup at SS from +0.0 to +1.0 ps and hold unchanged.

.. code-block:: text

   recover: start, leakage at SS 1415.9 uW, setup at SS 0.0 ps, hold 9.4 / 4.7 / 0.2 ps at SS / TT / FF, data slew 264.1 ps
   recover: batch 1, 8509 SLVT to LVT and 4499 LVT to RVT, undone 3 for setup, 0 for hold, 0 for slew; leakage at SS 987.0 uW (30.3% below the start), setup at SS 0.5 ps, ...
   recover: batch 2, 148 SLVT to LVT and 7020 LVT to RVT, undone 8 for setup, 0 for hold, 0 for slew; leakage at SS 931.0 uW (34.2% below the start), setup at SS 0.6 ps, ...
   recover: batch 3, 31 SLVT to LVT and 142 LVT to RVT, undone 3 for setup, ...; leakage at SS 928.4 uW (34.4% below the start), setup at SS 0.8 ps, ...
   recover: batch 4, 27 SLVT to LVT and 29 LVT to RVT, undone 0 for setup, ...; leakage at SS 927.1 uW (34.5% below the start), setup at SS 1.0 ps, ...
   recover: batch 5, 4 SLVT to LVT and 27 LVT to RVT, ...
   recover: batch 6, 0 SLVT to LVT and 4 LVT to RVT, ...
   recover: 8719 cells from SLVT to LVT and 11721 from LVT to RVT
   recover: 0 cells slowed for hold
   recover: end, leakage at SS 926.7 uW (34.5% below the start), setup at SS 1.0 ps, hold 9.4 / 4.7 / 0.2 ps at SS / TT / FF, data slew 264.1 ps

Diagnosis
---------

The stage charged each swap to the worst path of every endpoint (one path an endpoint,
23,209 endpoints under 360 ps), and a cell whose own worst path was not among those got
only the share of its slack that its delay has in a path of the 1.25 ns period. That
share is small: at 100 ps of slack it allows 8% of the cell's delay, against the 35% to 45%
that a swap adds. Endpoint paths covered too few cells. Of the 54,867 cells under 360 ps,
20,956 lay on an endpoint's worst path with their own slack, 5,498 lay on one with more,
and 28,413 on none. Four paths an endpoint raised the first figure to 21,897 and took 100 s.

Most flops fell to the small share for a second reason. The candidates were named by the
database, which escapes the brackets of bus bits (``entry\[21\].qty_q\[4\]``), and the
paths by the timer, which does not, so a flop was never found on a listed path. The
leakage left after the run, by the reason its cell was not swapped:

.. list-table:: Leakage at SS left after recover-1, standard cells
   :header-rows: 1

   * - Cells
     - Reason
     - Count
     - uW
   * - LVT flops
     - setup share
     - 12,170
     - 323.3
   * - SLVT logic
     - setup share
     - 5,000
     - 257.3
   * - Clock network, LVT and SLVT
     - kept by rule
     - 2,808
     - 132.5
   * - RVT cells
     - slowest flavour
     - 64,486
     - 71.4
   * - LVT buffers and logic
     - setup share
     - 5,794
     - 69.4
   * - SLVT flops and buffers
     - setup share
     - 394
     - 56.0
   * - All
     - hold guard, slack under 11 ps or slew guard
     - 532
     - 16.8

Fix
---

Candidates are named by the timer, and a candidate whose worst path is not an endpoint's
worst path gets that path traced: back through each cell's data input of least slack, and
on through the load and output of least slack, to the registers, macros or ports at its
ends. For a cell with one output this is the timer's worst path through it, since an
input's slack is the output's required time less that input's arrival and arc. Each
traced path gets its slack above 10 ps as a budget, shared by every candidate on it like
the endpoint paths. Asking the timer for the path instead (``find_timing_paths -through``)
took 250 ms a cell, about two hours a batch.
