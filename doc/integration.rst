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

``clk`` runs at 800 MHz (1.25 ns) in functional mode. ``cfg_clk`` runs at 100 MHz (10 ns)
and has no phase relation to ``clk``. The block synchronizes everything that crosses
between the two, so the chip needs no relation between them and no synchronizer of its own
at the register port. ``cfg_clk`` may be stopped while no register request is under way.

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
     - 16 cycles
     - ``clk``
   * - ``cfg_rst_n``
     - 4 cycles
     - ``cfg_clk``

The core reset is long enough for a register read whose acknowledge is on its way to the
register port when the reset starts, with ``cfg_clk`` at its 10 ns period.

At power-up both resets are asserted together with both clocks running, and they may be
released in either order. Either domain may later be reset alone. A core reset empties the
book, discards queued orders and undelivered reports, and returns the thresholds and band
edges to 0, so the configuration master must write them again after every core reset. A
register port reset leaves the thresholds, the edges and the book as they are.

No port accepts a transfer while the logic behind it is in reset. ``ord_ready`` is 0 at
every ``clk`` edge at which ``rst_n`` is low, and after the reset until the core has
initialized and taken a midpoint price. The constraints time every path from ``rst_n`` as
if a ``clk`` register launched it, so this holds when the chip asserts ``rst_n`` that way.
A reset that falls less than the path from ``rst_n`` to ``ord_ready`` plus the gateway's
812 ps before an edge can still show ``ord_ready`` at 1 there, and a word transferred at
that edge is discarded with the queued operations. A register request made during a core
reset waits without an acknowledge and is carried out when the core leaves reset.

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

Timing
======

The block is timed in both modes, ``func`` and ``shift``, at the SS, TT and FF corners on
extracted parasitics with 5% on-chip variation. The figures in this section are those of
route-8 (final database of the variant ``eco``, flow of commit 41c4420), in which setup and
hold were met in both modes at every corner. Route-10, the database of release 1.0, gave the
same figures (runs/release-1.0.rst). The run document Timing of route-8 gives the worst paths of every
mode and corner, the port budgets and the clock at the port registers. ``make timing-excerpt TIMING_RUN=NAME`` writes such a document from a
sign-off run's output folder (``TIMING_SIGNOFF``, by default that of ``make signoff``).

Clock latency
-------------

Every port budget counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin. That arrival lags the pin by the insertion delay of the
block's clock tree. The chip's clock tree must therefore treat the ``clk`` and ``cfg_clk``
pins as sinks with the insertion delays below and balance the gateway's, the feed's and
the configuration master's registers to the block's registers. A register outside that is
clocked earlier than the block's registers loses the difference from its share of every
path out of the block and from the hold margin of every path into it. One clocked later
loses it from its share of every path into the block and from the hold margin of every
path out of it.

.. list-table:: Clock latency in route-8, pin to the mean register arrival (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` port registers, farthest from the mean
     - ``cfg_clk`` mean arrival
     - ``cfg_clk`` port registers, farthest from the mean
   * - SS
     - 337.4
     - 37.8
     - 77.2
     - 1.6
   * - TT
     - 251.7
     - 32.9
     - 57.6
     - 1.5
   * - FF
     - 203.8
     - 29.6
     - 46.2
     - 1.6

The figures are the same in both modes. Sign-off holds the registers on the order, report
and midpoint ports within 62.5 ps of the mean arrival of ``clk`` (5% of the period), and
those on the register port within 500 ps of that of ``cfg_clk``.

High time of clk
----------------

The high time of ``clk`` at the block's pin must stay between 45% and 55% of the period,
jitter included, which is 562.5 ps to 687.5 ps at 1.25 ns. The SRAM banks are clocked on
the falling edge, so the address path to a bank and the read path from it each have one
phase of ``clk``. Either extreme takes 62.5 ps from one of the two phases, and the
functional constraints add exactly that to the setup uncertainty of every path between
opposite edges of ``clk`` (100.5 ps in place of 38 ps), so the block is closed for a phase
of 562.5 ps. A clock outside this range can make the banks read wrong records while every
other path still meets timing. The tester's clock in ``shift`` is held to the same range,
which at 10 ns is 500 ps off a half cycle, so the shift constraints use 538 ps of setup
uncertainty between opposite edges of ``clk``.

Port budgets
------------

.. list-table:: Port budgets outside the block in ``func``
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
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 4 ns
     - 4 ns

The delays are the longest outside. The shortest is 0 at every port, so data from outside
may change at the reference edge itself, and an output of the block changes no earlier
than that edge. The budgets assume a BUFx4 driver at every input and a 10 fF load at every output.
Every output except ``ord_ready`` comes straight from a register, and ``ord_ready`` is a
register gated by the core reset. Of the inputs, ``rpt_ready`` passes through logic before
its registers, because it steers the report buffer and enables its clock gates, and
``mid_valid`` enables the price register.

In route-8 at SS every output keeps at least 136.3 ps of setup slack inside the block
(``rpt_data[13]``). Every input path is within the block's worst setup slack of +0.019 ps
at SS; the slack of ``rpt_ready`` to the report buffer's clock gates alone was not read in
this run (13.5 ps in route-6). Hold is met at every port at every corner, with at least
42.7 ps at the outputs (FF).

Register port timing
--------------------

The register port is timed against ``cfg_clk`` alone, with the budgets above. No path
between the register port and ``clk`` is timed as a synchronous path. Only the registered
request and the acknowledge cross between the clocks, each into a two-flop synchronizer,
and every crossing path inside the block is bounded to one ``clk`` period (1.25 ns) with
no hold check. The chip may therefore take ``cfg_clk`` from any source, and the master
must wait for ``cfg_ack`` as described under Register port.

Views
=====

``make handoff`` builds the views below from the final database and GDS (``HANDOFF_ODB``
and ``HANDOFF_GDS``, by default the variant ``recover`` of build/flow, release 1.1's) into
build/handoff.
They are build results and are not kept in the repository. Each Liberty model and each
SPEF is written in an OpenROAD session with only its own corner loaded, because with
several corners loaded the fast model takes the slow clock to output, which would hide
hold misses at the chip level. The models are written from the functional SDC without its
``set_driving_cell``, because the timing model would otherwise count the clock port's
driver into every arc, and the chip applies its own drivers.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``mce.gds``
     - layout, merged with the cells and macros
   * - ``mce.lef``
     - abstract with the pins and the obstructions of every layer
   * - ``mce.v``, ``mce_pg.v``
     - final netlist, without and with supply connections
   * - ``mce_slow.lib``, ``mce_typical.lib``, ``mce_fast.lib``
     - timing models at SS, TT and FF in the functional mode
   * - ``mce_slow.spef``, ``mce_typical.spef``, ``mce_fast.spef``
     - parasitics of each corner. The kit's extraction rules hold one process corner, so
       the three files carry the same RC
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode
   * - ``order_port_pins.rst``
     - the order and report pin table (``make pin-order``)
   * - ``ir_vdd.png``, ``ir_vss.png``
     - the drop maps of each rail (``make ir-maps``)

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

``make ir-maps`` draws the drop of each rail at 1.25 times the fill storm's power from a
sign-off run's output folder (``IR_SIGNOFF``), with the bump feed points and the worst
point marked, as ``ir_vdd.png`` and ``ir_vss.png`` beside the hand-off views. Sign-off
analyses the drop at the typical supply of 0.7 V, and the percentages are of that supply.
In route-8 the storm drew 34.97 mW at TT, and at 1.25 times that the worst drop is 20.3 mV
(2.91%) on VDD and 16.5 mV (2.36%) on VSS, both at the north edge near x = 152 um. Against
the slow corner's 0.63 V the same drops are 3.23% and 2.62%.

Order port pin order
====================

The pins of the order and report ports are on the west edge, on M4. The order port takes
the upper half of the edge. ``ord_data[0]`` is nearest the centre, and the data bits follow
in ascending order toward the north, with ``ord_valid`` and then ``ord_ready`` at the north
end of the group. The report port takes the lower half in the same way, with
``rpt_data[0]`` nearest the south corner. ``clk`` and ``rst_n`` sit between the two groups
at the centre. The floorplan check holds the placed pins of every edge to the order that
the floorplan's pin script defines, so the two cannot drift apart.

``make pin-order`` writes the table below from a final database (``PIN_ORDER_ODB``, by
default the hand-off database) as ``order_port_pins.rst`` beside the hand-off views. The
table here was written by scripts/pin_order.tcl from the final database of route-8
(variant ``eco``), and is the same as that of route-6 and of route-10, the database of
release 1.0. It lists the pins from south to north, with the centre of each pin.

.. table:: Order and report port pins on the west edge, from south to north

   =====  =================  =====  ======  =======
   Order  Pin                Layer  x (um)  y (um)
   =====  =================  =====  ======  =======
   1      ``rpt_data[0]``    M4     0.120   6.012
   2      ``rpt_data[1]``    M4     0.120   6.588
   3      ``rpt_data[2]``    M4     0.120   7.116
   4      ``rpt_data[3]``    M4     0.120   7.692
   5      ``rpt_data[4]``    M4     0.120   8.268
   6      ``rpt_data[5]``    M4     0.120   8.844
   7      ``rpt_data[6]``    M4     0.120   9.420
   8      ``rpt_data[7]``    M4     0.120   9.996
   9      ``rpt_data[8]``    M4     0.120   10.524
   10     ``rpt_data[9]``    M4     0.120   11.100
   11     ``rpt_data[10]``   M4     0.120   11.676
   12     ``rpt_data[11]``   M4     0.120   12.252
   13     ``rpt_data[12]``   M4     0.120   12.828
   14     ``rpt_data[13]``   M4     0.120   13.404
   15     ``rpt_data[14]``   M4     0.120   13.980
   16     ``rpt_data[15]``   M4     0.120   14.508
   17     ``rpt_data[16]``   M4     0.120   15.084
   18     ``rpt_data[17]``   M4     0.120   15.660
   19     ``rpt_data[18]``   M4     0.120   16.236
   20     ``rpt_data[19]``   M4     0.120   16.812
   21     ``rpt_data[20]``   M4     0.120   17.388
   22     ``rpt_data[21]``   M4     0.120   17.916
   23     ``rpt_data[22]``   M4     0.120   18.492
   24     ``rpt_data[23]``   M4     0.120   19.068
   25     ``rpt_data[24]``   M4     0.120   19.644
   26     ``rpt_data[25]``   M4     0.120   20.220
   27     ``rpt_data[26]``   M4     0.120   20.796
   28     ``rpt_data[27]``   M4     0.120   21.324
   29     ``rpt_data[28]``   M4     0.120   21.900
   30     ``rpt_data[29]``   M4     0.120   22.476
   31     ``rpt_data[30]``   M4     0.120   23.052
   32     ``rpt_data[31]``   M4     0.120   23.628
   33     ``rpt_data[32]``   M4     0.120   24.204
   34     ``rpt_data[33]``   M4     0.120   24.780
   35     ``rpt_data[34]``   M4     0.120   25.308
   36     ``rpt_data[35]``   M4     0.120   25.884
   37     ``rpt_data[36]``   M4     0.120   26.460
   38     ``rpt_data[37]``   M4     0.120   27.036
   39     ``rpt_data[38]``   M4     0.120   27.612
   40     ``rpt_data[39]``   M4     0.120   28.188
   41     ``rpt_data[40]``   M4     0.120   28.716
   42     ``rpt_data[41]``   M4     0.120   29.292
   43     ``rpt_data[42]``   M4     0.120   29.868
   44     ``rpt_data[43]``   M4     0.120   30.444
   45     ``rpt_data[44]``   M4     0.120   31.020
   46     ``rpt_data[45]``   M4     0.120   31.596
   47     ``rpt_data[46]``   M4     0.120   32.124
   48     ``rpt_data[47]``   M4     0.120   32.700
   49     ``rpt_data[48]``   M4     0.120   33.276
   50     ``rpt_data[49]``   M4     0.120   33.852
   51     ``rpt_data[50]``   M4     0.120   34.428
   52     ``rpt_data[51]``   M4     0.120   35.004
   53     ``rpt_data[52]``   M4     0.120   35.532
   54     ``rpt_data[53]``   M4     0.120   36.108
   55     ``rpt_data[54]``   M4     0.120   36.684
   56     ``rpt_data[55]``   M4     0.120   37.260
   57     ``rpt_data[56]``   M4     0.120   37.836
   58     ``rpt_data[57]``   M4     0.120   38.412
   59     ``rpt_data[58]``   M4     0.120   38.988
   60     ``rpt_data[59]``   M4     0.120   39.516
   61     ``rpt_data[60]``   M4     0.120   40.092
   62     ``rpt_data[61]``   M4     0.120   40.668
   63     ``rpt_data[62]``   M4     0.120   41.244
   64     ``rpt_data[63]``   M4     0.120   41.820
   65     ``rpt_data[64]``   M4     0.120   42.396
   66     ``rpt_data[65]``   M4     0.120   42.924
   67     ``rpt_data[66]``   M4     0.120   43.500
   68     ``rpt_data[67]``   M4     0.120   44.076
   69     ``rpt_data[68]``   M4     0.120   44.652
   70     ``rpt_data[69]``   M4     0.120   45.228
   71     ``rpt_data[70]``   M4     0.120   45.804
   72     ``rpt_data[71]``   M4     0.120   46.332
   73     ``rpt_data[72]``   M4     0.120   46.908
   74     ``rpt_data[73]``   M4     0.120   47.484
   75     ``rpt_data[74]``   M4     0.120   48.060
   76     ``rpt_data[75]``   M4     0.120   48.636
   77     ``rpt_data[76]``   M4     0.120   49.212
   78     ``rpt_data[77]``   M4     0.120   49.788
   79     ``rpt_data[78]``   M4     0.120   50.316
   80     ``rpt_data[79]``   M4     0.120   50.892
   81     ``rpt_data[80]``   M4     0.120   51.468
   82     ``rpt_data[81]``   M4     0.120   52.044
   83     ``rpt_data[82]``   M4     0.120   52.620
   84     ``rpt_data[83]``   M4     0.120   53.196
   85     ``rpt_data[84]``   M4     0.120   53.724
   86     ``rpt_data[85]``   M4     0.120   54.300
   87     ``rpt_data[86]``   M4     0.120   54.876
   88     ``rpt_data[87]``   M4     0.120   55.452
   89     ``rpt_data[88]``   M4     0.120   56.028
   90     ``rpt_data[89]``   M4     0.120   56.604
   91     ``rpt_data[90]``   M4     0.120   57.132
   92     ``rpt_data[91]``   M4     0.120   57.708
   93     ``rpt_data[92]``   M4     0.120   58.284
   94     ``rpt_data[93]``   M4     0.120   58.860
   95     ``rpt_data[94]``   M4     0.120   59.436
   96     ``rpt_data[95]``   M4     0.120   60.012
   97     ``rpt_data[96]``   M4     0.120   60.540
   98     ``rpt_data[97]``   M4     0.120   61.116
   99     ``rpt_data[98]``   M4     0.120   61.692
   100    ``rpt_data[99]``   M4     0.120   62.268
   101    ``rpt_data[100]``  M4     0.120   62.844
   102    ``rpt_data[101]``  M4     0.120   63.420
   103    ``rpt_data[102]``  M4     0.120   63.996
   104    ``rpt_data[103]``  M4     0.120   64.524
   105    ``rpt_data[104]``  M4     0.120   65.100
   106    ``rpt_data[105]``  M4     0.120   65.676
   107    ``rpt_data[106]``  M4     0.120   66.252
   108    ``rpt_data[107]``  M4     0.120   66.828
   109    ``rpt_data[108]``  M4     0.120   67.404
   110    ``rpt_data[109]``  M4     0.120   67.932
   111    ``rpt_data[110]``  M4     0.120   68.508
   112    ``rpt_data[111]``  M4     0.120   69.084
   113    ``rpt_data[112]``  M4     0.120   69.660
   114    ``rpt_data[113]``  M4     0.120   70.236
   115    ``rpt_data[114]``  M4     0.120   70.812
   116    ``rpt_data[115]``  M4     0.120   71.340
   117    ``rpt_data[116]``  M4     0.120   71.916
   118    ``rpt_data[117]``  M4     0.120   72.492
   119    ``rpt_data[118]``  M4     0.120   73.068
   120    ``rpt_data[119]``  M4     0.120   73.644
   121    ``rpt_data[120]``  M4     0.120   74.220
   122    ``rpt_data[121]``  M4     0.120   74.796
   123    ``rpt_data[122]``  M4     0.120   75.324
   124    ``rpt_data[123]``  M4     0.120   75.900
   125    ``rpt_data[124]``  M4     0.120   76.476
   126    ``rpt_data[125]``  M4     0.120   77.052
   127    ``rpt_data[126]``  M4     0.120   77.628
   128    ``rpt_data[127]``  M4     0.120   78.204
   129    ``rpt_valid``      M4     0.120   78.732
   130    ``rpt_ready``      M4     0.120   79.308
   131    ``ord_data[0]``    M4     0.120   91.308
   132    ``ord_data[1]``    M4     0.120   91.884
   133    ``ord_data[2]``    M4     0.120   92.460
   134    ``ord_data[3]``    M4     0.120   93.036
   135    ``ord_data[4]``    M4     0.120   93.612
   136    ``ord_data[5]``    M4     0.120   94.140
   137    ``ord_data[6]``    M4     0.120   94.716
   138    ``ord_data[7]``    M4     0.120   95.292
   139    ``ord_data[8]``    M4     0.120   95.868
   140    ``ord_data[9]``    M4     0.120   96.444
   141    ``ord_data[10]``   M4     0.120   97.020
   142    ``ord_data[11]``   M4     0.120   97.596
   143    ``ord_data[12]``   M4     0.120   98.124
   144    ``ord_data[13]``   M4     0.120   98.700
   145    ``ord_data[14]``   M4     0.120   99.276
   146    ``ord_data[15]``   M4     0.120   99.852
   147    ``ord_data[16]``   M4     0.120   100.428
   148    ``ord_data[17]``   M4     0.120   101.004
   149    ``ord_data[18]``   M4     0.120   101.532
   150    ``ord_data[19]``   M4     0.120   102.108
   151    ``ord_data[20]``   M4     0.120   102.684
   152    ``ord_data[21]``   M4     0.120   103.260
   153    ``ord_data[22]``   M4     0.120   103.836
   154    ``ord_data[23]``   M4     0.120   104.412
   155    ``ord_data[24]``   M4     0.120   104.940
   156    ``ord_data[25]``   M4     0.120   105.516
   157    ``ord_data[26]``   M4     0.120   106.092
   158    ``ord_data[27]``   M4     0.120   106.668
   159    ``ord_data[28]``   M4     0.120   107.244
   160    ``ord_data[29]``   M4     0.120   107.820
   161    ``ord_data[30]``   M4     0.120   108.348
   162    ``ord_data[31]``   M4     0.120   108.924
   163    ``ord_data[32]``   M4     0.120   109.500
   164    ``ord_data[33]``   M4     0.120   110.076
   165    ``ord_data[34]``   M4     0.120   110.652
   166    ``ord_data[35]``   M4     0.120   111.228
   167    ``ord_data[36]``   M4     0.120   111.804
   168    ``ord_data[37]``   M4     0.120   112.332
   169    ``ord_data[38]``   M4     0.120   112.908
   170    ``ord_data[39]``   M4     0.120   113.484
   171    ``ord_data[40]``   M4     0.120   114.060
   172    ``ord_data[41]``   M4     0.120   114.636
   173    ``ord_data[42]``   M4     0.120   115.212
   174    ``ord_data[43]``   M4     0.120   115.740
   175    ``ord_data[44]``   M4     0.120   116.316
   176    ``ord_data[45]``   M4     0.120   116.892
   177    ``ord_data[46]``   M4     0.120   117.468
   178    ``ord_data[47]``   M4     0.120   118.044
   179    ``ord_data[48]``   M4     0.120   118.620
   180    ``ord_data[49]``   M4     0.120   119.148
   181    ``ord_data[50]``   M4     0.120   119.724
   182    ``ord_data[51]``   M4     0.120   120.300
   183    ``ord_data[52]``   M4     0.120   120.876
   184    ``ord_data[53]``   M4     0.120   121.452
   185    ``ord_data[54]``   M4     0.120   122.028
   186    ``ord_data[55]``   M4     0.120   122.604
   187    ``ord_data[56]``   M4     0.120   123.132
   188    ``ord_data[57]``   M4     0.120   123.708
   189    ``ord_data[58]``   M4     0.120   124.284
   190    ``ord_data[59]``   M4     0.120   124.860
   191    ``ord_data[60]``   M4     0.120   125.436
   192    ``ord_data[61]``   M4     0.120   126.012
   193    ``ord_data[62]``   M4     0.120   126.540
   194    ``ord_data[63]``   M4     0.120   127.116
   195    ``ord_data[64]``   M4     0.120   127.692
   196    ``ord_data[65]``   M4     0.120   128.268
   197    ``ord_data[66]``   M4     0.120   128.844
   198    ``ord_data[67]``   M4     0.120   129.420
   199    ``ord_data[68]``   M4     0.120   129.948
   200    ``ord_data[69]``   M4     0.120   130.524
   201    ``ord_data[70]``   M4     0.120   131.100
   202    ``ord_data[71]``   M4     0.120   131.676
   203    ``ord_data[72]``   M4     0.120   132.252
   204    ``ord_data[73]``   M4     0.120   132.828
   205    ``ord_data[74]``   M4     0.120   133.356
   206    ``ord_data[75]``   M4     0.120   133.932
   207    ``ord_data[76]``   M4     0.120   134.508
   208    ``ord_data[77]``   M4     0.120   135.084
   209    ``ord_data[78]``   M4     0.120   135.660
   210    ``ord_data[79]``   M4     0.120   136.236
   211    ``ord_data[80]``   M4     0.120   136.812
   212    ``ord_data[81]``   M4     0.120   137.340
   213    ``ord_data[82]``   M4     0.120   137.916
   214    ``ord_data[83]``   M4     0.120   138.492
   215    ``ord_data[84]``   M4     0.120   139.068
   216    ``ord_data[85]``   M4     0.120   139.644
   217    ``ord_data[86]``   M4     0.120   140.220
   218    ``ord_data[87]``   M4     0.120   140.748
   219    ``ord_data[88]``   M4     0.120   141.324
   220    ``ord_data[89]``   M4     0.120   141.900
   221    ``ord_data[90]``   M4     0.120   142.476
   222    ``ord_data[91]``   M4     0.120   143.052
   223    ``ord_data[92]``   M4     0.120   143.628
   224    ``ord_data[93]``   M4     0.120   144.156
   225    ``ord_data[94]``   M4     0.120   144.732
   226    ``ord_data[95]``   M4     0.120   145.308
   227    ``ord_data[96]``   M4     0.120   145.884
   228    ``ord_data[97]``   M4     0.120   146.460
   229    ``ord_data[98]``   M4     0.120   147.036
   230    ``ord_data[99]``   M4     0.120   147.612
   231    ``ord_data[100]``  M4     0.120   148.140
   232    ``ord_data[101]``  M4     0.120   148.716
   233    ``ord_data[102]``  M4     0.120   149.292
   234    ``ord_data[103]``  M4     0.120   149.868
   235    ``ord_data[104]``  M4     0.120   150.444
   236    ``ord_data[105]``  M4     0.120   151.020
   237    ``ord_data[106]``  M4     0.120   151.548
   238    ``ord_data[107]``  M4     0.120   152.124
   239    ``ord_data[108]``  M4     0.120   152.700
   240    ``ord_data[109]``  M4     0.120   153.276
   241    ``ord_data[110]``  M4     0.120   153.852
   242    ``ord_data[111]``  M4     0.120   154.428
   243    ``ord_data[112]``  M4     0.120   154.956
   244    ``ord_data[113]``  M4     0.120   155.532
   245    ``ord_data[114]``  M4     0.120   156.108
   246    ``ord_data[115]``  M4     0.120   156.684
   247    ``ord_data[116]``  M4     0.120   157.260
   248    ``ord_data[117]``  M4     0.120   157.836
   249    ``ord_data[118]``  M4     0.120   158.364
   250    ``ord_data[119]``  M4     0.120   158.940
   251    ``ord_data[120]``  M4     0.120   159.516
   252    ``ord_data[121]``  M4     0.120   160.092
   253    ``ord_data[122]``  M4     0.120   160.668
   254    ``ord_data[123]``  M4     0.120   161.244
   255    ``ord_data[124]``  M4     0.120   161.820
   256    ``ord_data[125]``  M4     0.120   162.348
   257    ``ord_data[126]``  M4     0.120   162.924
   258    ``ord_data[127]``  M4     0.120   163.500
   259    ``ord_valid``      M4     0.120   164.076
   260    ``ord_ready``      M4     0.120   164.652
   =====  =================  =====  ======  =======
