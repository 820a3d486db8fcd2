==============================
Bhola-MCE integration notes
==============================

Bhola-MCE is delivered as one flat hard block, ``mce``, with its GDS, LEF, Liberty,
netlist, SPEF and SDC for each mode. It connects to the gateway through the order and
report ports on its west edge, to the midpoint feed on its north edge and to the
configuration master on its south edge. Test ports are on the east edge. The ports, words
and registers are specified in the Bhola-MCE interface. These notes give what the chip
must provide around the block.

Clocks
======

``clk`` runs at 800 MHz (1.25 ns) in functional mode. Its high time must stay between 45%
and 55% of the period at the block's pin, jitter included. The SRAM banks are clocked on
the falling edge, so the paths to and from them each have one phase of ``clk``, and the
block's timing is closed for a phase of 562.5 ps at either extreme. A clock outside this
range can make the banks read wrong records while every other path still meets timing.

``cfg_clk`` runs at 100 MHz (10 ns) and has no phase relation to ``clk``. The block
synchronizes everything that crosses between the two, so the chip needs no relation between
them and no synchronizer of its own at the register port.

In scan shift both clocks come from the tester at 10 ns.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active low and may
be asserted at any time without regard to the clocks. Each is released through a
synchronizer inside the block. The flops take the reset on clock edges, so each clock must
run while its reset is low.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Clock that must run
   * - ``rst_n``
     - 4 cycles
     - ``clk``
   * - ``cfg_rst_n``
     - 4 cycles
     - ``cfg_clk``

At power-up both resets are asserted together with both clocks running, and they may be
released in either order. Either domain may later be reset alone. A core reset empties the
book, discards queued orders and undelivered reports, and returns the thresholds and band
edges to 0, so the configuration master must write them again after every core reset. A
register port reset leaves the thresholds, the edges and the book as they are.

No port accepts a transfer while the logic behind it is in reset. ``ord_ready`` is 0 during
a core reset and after it until the core has initialized and taken a midpoint price. A
register request made during a core reset waits without an acknowledge and is carried out
when the core leaves reset.

In ``test_mode`` the reset synchronizers are bypassed and the tester drives the resets
directly.

Midpoint feed after a core reset
================================

The midpoint feed has no ready, and a price presented during a core reset is lost. The
engine does not accept orders until it has taken a price after the reset. The chip must
therefore make the feed present its current price again after every release of
``rst_n``, at the fourth rising edge of ``clk`` after the release or later. A feed that
resends its price periodically meets this rule, and the engine then waits for the next
resend.

Order and report ports
======================

The gateway's cut-through parser and sequencer use 812 ps of the 1.25 ns cycle at each end,
which leaves about 400 ps inside the block. The first and last registers of both ports sit
in a strip at the west edge next to their pins, so the gateway's own registers must sit
close to the block's west edge and the wires between them must be budgeted within the
gateway's 812 ps.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ord_*``, ``rpt_*``
     - ``clk``
     - 812 ps
     - 812 ps
   * - ``mid_*``
     - ``clk``
     - 550 ps
     -
   * - ``cfg_*``
     - ``cfg_clk``
     - 4.5 ns
     - 4.5 ns

The budgets assume a BUFx4 driver at every input and a 10 fF load at every output. Every
output of the block comes straight from a register.

The gateway may stall ``rpt_ready`` for any time without losing a report. The fill rate is
kept when no stall lasts more than 32 cycles and each stall is followed by at least as many
cycles with ``rpt_ready`` at 1.

Register port
=============

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. The
master sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, raises ``cfg_req`` at the same
edge or later, and holds all four stable until it sees ``cfg_ack`` at 1. It then drops
``cfg_req`` and may start a new request once it has seen ``cfg_ack`` at 0. ``cfg_rdata``
is valid while ``cfg_ack`` is 1 after a read.

The four inputs are captured in ``cfg_clk`` flops at the port, and only the registered
request crosses into ``clk``, so the address and data are stable for at least one
``cfg_clk`` cycle before the core uses them. The acknowledge returns through a second
synchronizer. A request therefore takes several cycles of both clocks, and a write also
waits for the operation in progress, because configuration changes take effect only
between operations. The time to acknowledge is not fixed, and the master must wait for
``cfg_ack``.

Scan
====

The block has full scan with eight chains, stitched by location. Chains 0 to 6 hold the
``clk`` flops and chain 7 holds the ``cfg_clk`` flops. Every clock gate is open while
``scan_en`` is 1.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks and timing
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``cfg_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - Both clocks 10 ns from the tester, ``scan_in`` and ``scan_out`` 4 ns outside at
       each end

``scan_in[7]`` and ``scan_out[7]`` belong to chain 7 and are timed against ``cfg_clk``.
Pairs 0 to 6 are timed against ``clk``. In functional mode ``scan_en``
and ``test_mode`` must be tied to 0.

Power
=====

VDD and VSS bumps alternate at a 50 um pitch in both directions over the whole block. The
bump grid starts half a pitch inside the block's lower left corner, with VDD where the sum
of the row and column numbers is even. The block's M8 and M9 carry interleaved VDD and VSS
straps under every bump footprint, and the block uses no layer above M9. Signals stay on
M1 to M7.

The block's static IR limit is 3% per rail at 1.25 times the fill storm's power, counted
from its bump footprints down to the cells. The drop in the package and bumps above that
point is the chip's own and adds to the block's.

Order port pin order
====================

The floorplan scripts place the order port pins and write their order to a file that is
delivered with the hand-off views. ``make floorplan`` writes it as
``build/flow/results/asap7/mce/base/order_port_pins.txt``. The file lists every order port pin with its edge,
layer and coordinates, from south to north.

The pins are on the west edge, in the upper half, on M4. ``ord_data[0]`` is nearest the
centre of the edge, and the data bits follow in ascending order toward the north, with
``ord_valid`` and then ``ord_ready`` at the north end of the group. The report port takes
the lower half of the west edge in the same way, with ``rpt_data[0]`` nearest the south
corner. ``clk`` and ``rst_n`` sit between the two groups at the centre.
