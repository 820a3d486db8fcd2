Route-32: the causes of the sign-off misses of commit a8e889e
==============================================================

A ``make signoff`` of commit a8e889e from a clean checkout ended with three items off the
pending list:

.. code-block:: text

   mce-recover:slack:setup/func/SS: -0.036796 ns (at least 0), u_sell_book/select[12]$_DFF_P_/QN to u_sell_book/port_address[4]$_SDFF_PN0_/D; 33 of 27038 endpoints miss, by 0.5906 ns in all
   mce-recover:faults:pin_on_wrong_edge: the command fails without the fault: floorplan: 1 failed
   mce-recover:faults:order_pins_swapped: the command fails without the fault: floorplan: 1 failed

Route-32 is the flow of that commit at the Makefile's default of 8 threads (``make
orfs-grt NUM_CORES=8``) from an empty build folder in a new checkout on a new machine,
through the global routing stage. Every stage repeated route-30 and route-31 exactly:
-30.8 ps after the placement's repair, -17.4 ps after the clock tree stage's repair (129
endpoints under its 20 ps margin), +5.0 ps of hold at FF after 460 buffers, and at the end
of the global routing stage -27.1 ps of setup at SS (TNS -0.24 ns), +5.1 ps of hold at FF,
208.2 ps of worst data slew and 1,205,707 um of wire with no overflow. The stage took 2
hours 3 minutes.

Utilization
-----------

The floorplan check fails one item on the clean final database, so the two faults that
run it have no passing baseline. Sign-off's fault run, given route-32's databases in place
of the final one, shows which. On the global placement database (51.8%) the clean check
passed and both faults passed. On the global routing stage's database the clean check
failed, with the line count of the report above:

.. code-block:: text

   FAIL utilization: 54.1% before routing (cells 13969, taps 161, macros 8427 over core 41673 um2; window 40% to 52% for the 52% target)
   floorplan: 1 failed

On a routed database the check's window is 50% to 54%. Detailed routing, the ECO stage
and the leakage recovery add no cell apart from the router's antenna diodes (the ECO stage
and the recovery swap flavours of one footprint), so the final database is over 54% too.
The cells by kind (scripts/area_by_kind.tcl), in um2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Global placement
     - Clock tree stage
     - Global routing stage
   * - Logic and inverters of synthesis
     - 7,440.7
     - 7,466.7
     - 7,470.0
   * - Flops and clock gates
     - 4,809.1
     - 4,809.1
     - 4,809.1
   * - Repair buffers
     - 744.3
     - 827.8
     - 1,017.0
   * - Clock tree
     - 0.7
     - 586.7
     - 591.4
   * - Hold buffers
     - 0
     - 62.5
     - 63.1
   * - Port buffers
     - 17.9
     - 18.0
     - 18.0
   * - Utilization with taps and macros
     - 51.83%
     - 53.65%
     - 54.13%

Synthesis gives 12,172 um2 of cells. Timing-driven global placement keeps 7,797 repair
buffers (744 um2), the clock tree is built of BUFx12 alone (3,116 cells with the leaf
split's copies and the balancing loads), and the global routing stage's data slew repair
adds 1,211 buffers (189 um2). The routed database of release 1.1 held 12,811 um2 of cells
(51.4%). A tree built from BUFx4, BUFx6f, BUFx8 and BUFx12 instead (variant ``cb`` on
route-32's placement, stopped after the tree was built) created 2,046 buffers against 1,851
and read 22,185 um2 against 22,197 um2 before the stage's repair, so the tree's buffer list
is not where the area can come from.

Global placement without its kept repairs (``GPL_KEEP_OVERFLOW=0``, variant ``kr`` on
route-32's pin placement, at 2 threads) ended at 50.0% with no repair buffer, but the
resizing step's ``repair_design`` after it then added 12,918 buffers and ended at
22,745 um2 (54.6%, 9.1% more area) with 15,646 endpoints failing setup, against route-32's
21,659 um2 (52.0%) at the same point. The run was stopped there. The buffers that the
timing-driven placement keeps are therefore fewer than the ones that a later repair
needs, and the setting stays.

Setup after routing
-------------------

The path of the report, read on route-32's clock tree database with placement parasitics
and propagated clocks, meets by 72.6 ps. Its logic runs from the selection register, whose
output drives 83 loads before buffering, through the selected head's fields and the
engine's next state to the bank port's address register, twelve cells deep. At the end of
the global routing stage the worst endpoints are the report queue's clock gate enables
(-27.1 ps). The loss of the report's path therefore comes after the global route, in the
detailed routes and their extraction, and the ECO stage, which swaps threshold-voltage
flavours only, did not win it back.

Result
------

The three items and the floorplan check's utilization stand in signoff/pending with these
figures. Detailed routing of route-32's global routing database was started at 14 threads
(``make orfs-do-5_2_route NUM_CORES=14``) and had not ended when this record was written.
Not run: detailed routing to its end, the ECO stage, the recovery and sign-off.
