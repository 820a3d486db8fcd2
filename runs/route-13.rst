Route-13 and route-14: trial layouts of the mended RTL
======================================================

Route-13 and route-14 took the RTL of the findings after release 1.1 (design review, R1 to
R8) through the flow to global routing, with ``make orfs-grt NUM_CORES=8`` (route-14 with
6 threads), each in a fresh clone with an empty build folder, to see what the new logic
does to timing before a whole ``make signoff``. Neither was taken further. Route-13 is
commit 24c0a66, with every mend but the scrubber beside the operations. Route-14 is the
flow inputs of commit 8e03f02, which adds that scrubber (the walker).

A first start of route-13, on commit 9c7539c, was stopped in placement:

.. code-block:: text

   1693+ |  4 |  73 |  29 |  0 |  9 |  +0.0% | -395.927 |  -62966.4 |  -27254.3 |  896 | ord_ready

``ord_ready`` was then its register ANDed with the core reset after the test mode select,
so ``test_mode`` reached the pin. The flow's constraints keep the test controls free and
time them on ``clk`` with 500 ps outside, which left no time for the path. Commit 24c0a66
takes the synchronizer's last flop ahead of the select instead, and the path is gone.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-10 (the build of releases 1.0 and 1.1)
     - Route-13
     - Route-14
   * - Synthesized cells
     - 90,360
     - 91,540
     - 97,562
   * - Setup at SS after placement repair (ps)
     - +0.3
     - -0.5
     - -9.3
   * - Setup at SS before placement repair (ps)
     - -72.0
     - not recorded
     - -176.3
   * - Global route wire (um)
     - 1,024,146
     - not recorded
     - 1,151,345
   * - Global route overflow
     - 0
     - not recorded
     - 0, after extra iterations
   * - Endpoints failing at global route, 20 ps margin
     - 1,647 (route-5)
     - 2,599
     - 3,394
   * - Setup at global route, 20 ps margin (ps)
     - -2.2 after repair
     - -135.8 before repair, -105.5 after
     - -234.4 before repair, -131.7 when stopped at iteration 3,100

Three kinds of path fail, and all three break rules that the specification states for the
half-cycle bank paths and the pick:

- The engine's bank requests. Its access, write and address are decoded from the state
  register and reach the banks' enable and address pins through 11 or 12 cells. After the
  clock tree on placement parasitics in route-13, ``u_buy_book/state[3]`` to
  ``u_buy_book/bank[2].u_bank/u_ram/ce_in`` arrives at 846.4 ps against 838.4 ps required
  (-8.0 ps), and it is the worst path of route-13's global route. The cancel overlap added
  terms to this decode, and the walker added its own requests.
- The walker's read. ``walk_next`` is loaded from the bank's read data through 8 cells
  (``u_buy_book/bank[3].u_bank/u_ram/rd_out[4]`` to ``walk_next[4]``, -9.3 ps after
  placement repair and -50.2 ps after the clock tree in route-14), where the refill and
  engine record registers have only their input mux.
- The pick. The walker's cut of a head's next pointer puts an AND-OR on the D input of
  ``selected_address``, at the end of the pick. After the clock tree in route-14 the path
  from ``refill_record[11]`` to ``selected_address[105]`` has 32.7 ps on placement
  parasitics, and it was the worst path at global route before repair.

Route-14's global route also needed extra iterations to end without overflow, with 12%
more wire than route-10, with the walker's 6,000 more cells.

What follows
------------

The engine's and the walker's bank requests are to be decided a cycle ahead and
registered, the walker's read data taken into a register through its input mux alone, and
the head cut moved off the pick. The new layout then follows from one ``make signoff``.
Detailed routing, the ECO stage and sign-off were not run on either trial.
