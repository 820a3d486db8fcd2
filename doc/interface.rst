=====================
Bhola-MCE interface
=====================

The engine ``mce`` exchanges orders and reports with the gateway on two 128-bit
valid/ready ports at the west edge, takes the midpoint price from a 32-bit feed at the
north edge, and is configured through a four-phase register port at the south edge on its
own clock. This document gives everything that is seen at these ports. A testbench written
from it checks the engine against a serial model that executes one operation at a time in
the order accepted.

Ports
=====

.. list-table:: Ports of ``mce``
   :header-rows: 1
   :widths: 14 8 8 10 14 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - West, centre
     - Core clock, 1.25 ns, high time 45% to 55% of the period
   * - ``rst_n``
     - in
     - 1
     -
     - West, centre
     - Core reset, active low, asynchronous assertion
   * - ``ord_valid``
     - in
     - 1
     - ``clk``
     - West, upper half
     - An order or cancel word is offered
   * - ``ord_ready``
     - out
     - 1
     - ``clk``
     - West, upper half
     - The engine takes a word at this edge if ``ord_valid`` is 1
   * - ``ord_data``
     - in
     - 128
     - ``clk``
     - West, upper half
     - Order or cancel word
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - West, lower half
     - A report word is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - West, lower half
     - The gateway takes a report at this edge if ``rpt_valid`` is 1
   * - ``rpt_data``
     - out
     - 128
     - ``clk``
     - West, lower half
     - Report word
   * - ``mid_valid``
     - in
     - 1
     - ``clk``
     - North, west part
     - A new midpoint price is on ``mid_price``
   * - ``mid_price``
     - in
     - 32
     - ``clk``
     - North, west part
     - Midpoint price
   * - ``cfg_clk``
     - in
     - 1
     -
     - South, west part
     - Register port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - South, west part
     - Register port reset, active low, asynchronous assertion
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - South, west part
     - Four-phase request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - South, west part
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - South, west part
     - Register address
   * - ``cfg_wdata``
     - in
     - 16
     - ``cfg_clk``
     - South, west part
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - South, west part
     - Four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 16
     - ``cfg_clk``
     - South, west part
     - Read data, valid while ``cfg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     -
     - East
     - Scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - East
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - see text
     - East
     - Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     - see text
     - East
     - Scan chain outputs, same clocks as ``scan_in``

Every output except ``ord_ready`` comes straight from a register. ``ord_ready`` is a
register ANDed with the core reset, and never depends on ``ord_valid`` in the same cycle.

Port timing
===========

Budgets are the time used outside the block, counted from the clock edge at the port
registers. The minimum delay is 0 ps on every input and output, so hold is checked against
an outside path with no delay. Every input is driven by a BUFx4 cell and every output
drives 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 42 16 14 14 14

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``ord_*``, ``rpt_*``
     - ``clk``
     - 812 ps
     - 812 ps
     - ``func``
   * - ``mid_*``
     - ``clk``
     - 550 ps
     -
     - ``func``
   * - ``cfg_*``
     - ``cfg_clk``
     - 4.5 ns
     - 4.5 ns
     - ``func``
   * - every port
     - both clocks at 10 ns
     - 4 ns
     - 4 ns
     - ``shift``

``clk`` may have a high time anywhere from 45% to 55% of its period. ``cfg_clk`` has no
phase relation to ``clk``.

Order port
==========

A word is transferred on a rising edge of ``clk`` where ``ord_valid`` and ``ord_ready``
are both 1. The engine does not require ``ord_valid`` or ``ord_data`` to be held while
``ord_ready`` is 0. ``ord_ready`` is 0 at every rising edge of ``clk`` at which ``rst_n``
is low, after a core reset until the core has initialized and taken a midpoint price, and
while the ingress queue is full. It can also be 0 for one cycle at a time while words wait
in the ingress queue.
The order of transfers on this port is the acceptance order, which decides the outcome
wherever two operations meet.

.. list-table:: Order and cancel word (``ord_data``)
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - 127:124
     - opcode
     - 1 new order, 2 cancel, any other value unknown
   * - 123
     - side
     - 0 buy, 1 sell
   * - 122:115
     - reserved
     - Sent as 0, ignored
   * - 114:96
     - order ID
     - 19-bit ID chosen by the gateway
   * - 95:80
     - quantity
     - New order only, 0 to 65,535
   * - 79
     - reserved
     - Sent as 0, ignored
   * - 78:76
     - class
     - New order only, minimum-quantity class 0 to 7
   * - 75
     - reserved
     - Sent as 0, ignored
   * - 74:64
     - slot handle
     - Cancel only, with the side in bit 74, the bank in 73:72 and the address in 71:64
   * - 63:0
     - reserved
     - Sent as 0, ignored

Fields that an opcode does not use are ignored. The engine does not check order IDs for
uniqueness.

Report port
===========

A report is transferred on a rising edge of ``clk`` where ``rpt_valid`` and
``rpt_ready`` are both 1. While ``rpt_valid`` is 1 and ``rpt_ready`` is 0, ``rpt_valid``
and ``rpt_data`` hold their values. A core reset is the only exception. It drops
``rpt_valid`` and discards every report not yet transferred.

The gateway may hold ``rpt_ready`` at 0 for any time, and no report is lost. The fill rate
of 2 cycles a fill is kept when every stall of ``rpt_ready`` lasts at most 32 cycles and is
followed by at least as many cycles with ``rpt_ready`` at 1. Kept means that the last FILL
of a sweep of n fills is transferred at most 2(n - 1) cycles plus one stall after the
first. Longer stalls slow the engine, and ``ord_ready`` falls once the ingress queue is
full.

.. list-table:: Report word (``rpt_data``)
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - 127:124
     - type
     - 1 FILL, 2 REST, 3 CANCELLED, 4 NOT_FOUND, 5 REJECT
   * - 123
     - side
     - Side of the order or cancel that the report is about (FILL: the aggressor's)
   * - 122
     - aggressor done
     - FILL: the aggressor's remaining quantity is now 0
   * - 121
     - resting done
     - FILL: the resting order's remaining quantity is now 0 and its slot is free
   * - 120:119
     - reason
     - REJECT: 1 zero quantity, 2 unknown opcode, 3 book full
   * - 118:115
     - reserved
     - 0
   * - 114:96
     - order ID
     - FILL: the aggressor's ID, otherwise bits 114:96 of the word as received, also for
       an unknown opcode
   * - 95:80
     - quantity
     - See the table below
   * - 79:75
     - reserved
     - 0
   * - 74:64
     - slot handle
     - See the table below
   * - 63:51
     - reserved
     - 0
   * - 50:32
     - resting order ID
     - FILL: ID of the resting order, otherwise 0
   * - 31:0
     - price
     - FILL: midpoint price, otherwise 0

.. list-table:: Quantity and handle by report type
   :header-rows: 1
   :widths: 18 42 40

   * - Type
     - Quantity
     - Slot handle
   * - FILL
     - Fill size
     - The resting order's handle
   * - REST
     - Quantity rested
     - The new order's handle
   * - CANCELLED
     - Quantity removed
     - The cancel's handle
   * - NOT_FOUND
     - 0
     - The cancel's handle
   * - REJECT
     - Quantity not executed (0 for zero quantity and unknown opcode)
     - 0

Bits 122, 121 and 120:119 are 0 in report types that do not use them. The side bit of a
REJECT for an unknown opcode is bit 123 of the word as received.

Reports of one operation
------------------------

Every accepted word produces at least one report. The FILLs of one operation leave first,
in the order made, followed by at most one REST or REJECT (book full).
Operations execute one at a time in the order accepted, so the report stream equals the
stream of a serial model.

.. list-table:: Reports by operation
   :header-rows: 1
   :widths: 40 60

   * - Operation
     - Reports
   * - New order, quantity 0
     - REJECT (zero quantity)
   * - New order, filled completely
     - One or more FILLs, the last with aggressor done
   * - New order, partly filled or not filled
     - Zero or more FILLs, then REST, or REJECT (book full) when 1,024 orders of its side
       already rest
   * - Cancel of a live order
     - CANCELLED
   * - Cancel that finds no match
     - NOT_FOUND
   * - Unknown opcode
     - REJECT (unknown opcode)

Matching rules
==============

Book
----

Each side rests up to 1,024 orders in ``8 * BANDS`` buckets, one for each pair (class,
band). ``BANDS`` is read from the PARAM register and is 3 in this build. Each bucket
is a queue in time priority. An order's time priority is set when it rests and again when
it migrates, and it is then younger than every other order of its side.

The band of a quantity ``q`` in class ``c`` is the number of edges ``k`` (0 to
``BANDS - 2``) with ``q >= EDGE[c][k]``. A resting order stays in its bucket when the edge
registers change.

Eligibility and fills
---------------------

The effective minimum of an order is ``min(THRESHOLD[class], remaining quantity)``. An
aggressor A is eligible against a resting order R when
``R.qty >= min(THRESHOLD[A.class], A.qty)`` and ``A.qty >= min(THRESHOLD[R.class], R.qty)``.
Thresholds and edges are read at the time of each pick.

A new order with a quantity above 0 repeats the following until it is done:

#. Among the contra side's buckets, only the head of each bucket is considered. A bucket
   whose head is not eligible is passed over as a whole. Of the eligible heads, the one with
   the oldest time priority is picked.
#. The fill is ``min(A.qty, R.qty)``. Both quantities drop by it, and a FILL is reported
   with the price.
#. If R is now 0, it leaves the book and its slot is free. If R keeps ``q > 0`` and
   ``band(q, R.class)`` is lower than the band of R's bucket, R moves to the tail of bucket
   (R.class, band(q, R.class)), keeps its handle and takes the youngest time priority of
   its side. No report is sent for this move. Otherwise R stays as head.
#. If A is now 0, the operation ends.

When A has quantity left and no contra head is eligible, A rests at the tail of bucket
(A.class, band(A.qty, A.class)) of its own side and a REST report gives its handle. The
engine chooses the slot, so the handle can name any free slot of the side, and its side bit
equals the order's side. When 1,024 orders of the side already rest, A gets REJECT (book
full) with its remaining quantity instead, and the fills already made stand.

Cancels
-------

A cancel removes an order only when the slot named by its handle holds a live resting
order of the cancel's side (bit 123) whose order ID equals the cancel's ID. The side bit of
the handle must equal bit 123. The order leaves the book and CANCELLED reports its
remaining quantity. In every other case the cancel gets NOT_FOUND and changes nothing: a
free slot, a slot never used since reset, a different ID, or a handle whose side bit
differs.

Midpoint feed
=============

The feed has no ready. A price is taken at every rising edge of ``clk`` where ``mid_valid``
is 1, once the core is out of reset. A price presented while ``rst_n`` is low, or at the
first three rising edges after ``rst_n`` rises, may be lost. After every core reset the
feed must present its current price again, at the fourth rising edge after ``rst_n`` rises
or later, because ``ord_ready`` stays 0 until a price has been taken.

A FILL carries the price held by the engine at some cycle between the acceptance of its
operation and the first cycle of the FILL on ``rpt_data``. The price held in a cycle is the
last one taken at or before that cycle's rising edge. When the price does not change during
an operation, every FILL of the operation carries exactly that price.

Register port
=============

Registers
---------

Registers are 16 bits wide. They are held in the ``clk`` domain and reset by ``rst_n``
only. Unused bits read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 22 24 10 12 32

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 + c
     - ``THRESHOLD[c]``
     - RW
     - 0
     - Minimum quantity of class c, c = 0 to 7
   * - 0x10 + 8c + k
     - ``EDGE[c][k]``
     - RW
     - 0
     - Band edge k of class c, k = 0 to ``BANDS - 2``
   * - 0x80
     - ``LIVE_BUY``
     - RO
     - 0
     - [10:0] buy orders resting
   * - 0x81
     - ``LIVE_SELL``
     - RO
     - 0
     - [10:0] sell orders resting
   * - 0x82
     - ``DEAD_BUY``
     - RO
     - 0
     - [10:0] cancelled buy records still linked
   * - 0x83
     - ``DEAD_SELL``
     - RO
     - 0
     - [10:0] cancelled sell records still linked
   * - 0x84
     - ``PARAM``
     - RO
     - ``BANDS``
     - [2:0] ``BANDS``
   * - 0x85
     - ``STATUS``
     - RO
     - 0
     - [0] price valid, [1] core busy
   * - any other
     -
     -
     - 0
     - Reads 0, writes ignored

``EDGE[c][k]`` with ``k >= BANDS - 1`` reads 0 and ignores writes. A write to a read-only
or unused address is acknowledged and changes nothing.

STATUS bit 0 is 1 once a price has been taken since the last core reset. STATUS bit 1 is 1
while an operation transferred on the order port has not finished executing, whether it
waits in the ingress queue or is in progress, and it is 0 when no such operation is left.
Reclaim of cancelled records, the scrubber and the renumbering pass do not set bit 1.

``LIVE_BUY`` and ``LIVE_SELL`` count the orders resting. A cancelled record that is not a
bucket head stays linked until the engine reclaims it, so ``DEAD_BUY`` and ``DEAD_SELL``
depend on timing. Each is at most the number of cancelled records that would still be
linked if a cancelled record were reclaimed on reaching the head of its bucket, plus the
records that the engine is still reclaiming behind removed heads. Those are reclaimed one
head after another, in the bank cycles that operations leave free, and this can go on after
the operations' last reports. If, since a side's count last equalled the first term, k
cancelled records of the side reached the heads of h buckets in operations, and no
operation has started since the last report of the last of them, that side's count may
exceed the first term by at most k + h + 3 - n in the n-th cycle after that report is first
valid on ``rpt_data``. Live plus dead never exceeds 1,024 on a side, and the dead counts
fall to 0 while the engine is idle.

Handshake
---------

Every step of the handshake is in ``cfg_clk``.

#. The requester drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and, at the same
   edge or a later one, raises ``cfg_req``. It holds all four stable until it sees
   ``cfg_ack`` at 1.
#. The engine captures the four inputs in port registers, carries out the access in the
   core, and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid from the edge at which
   ``cfg_ack`` rises until ``cfg_ack`` falls.
#. The requester drops ``cfg_req`` at any edge after it has seen ``cfg_ack`` at 1.
#. The engine drops ``cfg_ack`` after it has seen ``cfg_req`` at 0.
#. A new request may start once the requester has seen ``cfg_ack`` at 0.

``cfg_ack`` rises only while ``cfg_req`` is 1 and falls only after ``cfg_req`` is 0. A
write is acknowledged after it has been applied. The time from request to acknowledge is
not fixed. It includes the crossing into ``clk`` and back, and a write also waits for the
operation in progress to finish.

Configuration writes take effect between two operations. The operation in progress when a
write arrives finishes with the old values. Every operation accepted on the order port
after ``cfg_ack`` rises for that write uses the new value. Operations accepted earlier but
not yet started may use either.

Resets
======

.. list-table:: Resets at the ports
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low time
     - Seen at the ports
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``ord_ready`` is 0 at every ``clk`` edge at which ``rst_n`` is low.
       ``rpt_valid`` is 0 from the second ``clk`` edge at which ``rst_n`` is low, and a
       report transferred at the first such edge is delivered. Queued operations and
       reports not yet transferred are discarded without a report. The book is emptied,
       every register returns to its reset value and the price is invalid. After release,
       ``ord_ready`` rises when the core has initialized and a price has been taken.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``cfg_ack`` goes to 0 and the handshake returns to idle. Thresholds, edges, the book
       and the order and report ports are not affected.

Both resets may be asserted together, with the effects of both. In ``test_mode`` the
resets reach the flops without synchronization.

Throughput figures
==================

The testbench prints four figures. Each is measured in ``clk`` cycles.

``order_cycles``
   ``ord_valid`` is held at 1 with a stream of new orders that all rest without any fill,
   for example buys below every sell's class minimum, or orders of one side only, or with
   such orders alternating with cancels of resting orders of the same side. The figure is
   the mean number of cycles between successive transfers on the order port in steady
   state, once the ingress queue is full (for example transfers 400 to 900), and the
   testbench gives the worst of its streams. The target is 4 at most.

``fill_cycles``
   One aggressor sweeps at least 64 resting orders of the contra side, each consumed
   completely, without migration, and ``rpt_ready`` is 1. The figure is the mean number of
   cycles between successive FILL reports on ``rpt_data``. The target is 2 at most.

``migration_cycles``
   The testbench runs a stream of single-fill aggressors that each leave the resting order
   with a residual in a lower band, and the same stream leaving the residual in its band.
   The figure is the difference of the mean cycles per operation in steady state. The
   aggressors are of one side, and the target holds with alternating sides too. The
   target is 2 at most.

``first_report_cycles``
   With empty queues and ``rpt_ready`` at 1, the figure is the number of cycles from the
   edge at which an order is accepted on the order port to the first rising edge that
   samples ``rpt_valid`` at 1 with its first report (FILL or REST). The target is 12 at
   most.

Where requests meet
===================

Operations execute one at a time in the order accepted. Two operations that meet on one
record, slot or bank therefore have the outcome that their acceptance order gives in a
serial model, and any overlap inside the engine is seen only as timing. The table gives
the outcome of every such meeting, or says where the order is free.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Cancel accepted after an order that fills the same resting record
     - The fill is made first. If it consumed the record, the cancel gets NOT_FOUND. If
       it left a residual, the cancel gets CANCELLED with the residual, and a record that
       migrated is found at its unchanged handle.
   * - Cancel accepted before an order that would fill that record
     - CANCELLED with the full remaining quantity, and the order does not fill against the
       record.
   * - Cancel whose slot was freed and reused by a later order
     - NOT_FOUND by the ID check, and the new order stays. If the new order carries the
       same ID and side, it is removed, because the slot, side and ID all match.
   * - Cancel of a slot that is free or has not been used since reset
     - NOT_FOUND
   * - Two cancels of one order
     - The first gets CANCELLED, the second NOT_FOUND.
   * - Two operations that use one bank
     - Not visible at the ports. Only the time to completion changes.
   * - Register write during a sweep
     - The operation in progress finishes with the old values. Operations accepted after
       ``cfg_ack`` rises use the new value. Operations accepted earlier but not yet started
       may use either.
   * - Register read of a count while operations run
     - The value held in some ``clk`` cycle between the request and the acknowledge.
   * - ``mid_valid`` during a sweep
     - Each FILL carries a price held between its operation's acceptance and its report,
       as given under Midpoint feed.
   * - Order offered in the first cycle after ``rst_n`` is released
     - Not accepted. ``ord_ready`` stays 0 until the core is initialized and a price has
       been taken.
   * - Register request in the first cycle after ``rst_n`` is released, or while the core
       is in reset
     - Waits without an acknowledge while the core is in reset, then is carried out.
   * - Register request in the first cycle after ``cfg_rst_n`` is released
     - Carried out normally, provided that ``cfg_ack`` is seen at 0 first.
   * - Core reset during a register write
     - A core reset asserted while a write is under way (from the rise of ``cfg_req`` to
       the fall of ``cfg_ack``) leaves that register either at 0 or at the written value,
       even when ``cfg_ack`` rises after the reset has been released. ``cfg_ack`` keeps the
       four-phase order. A core reset returns every threshold and edge to 0, so software
       writes them again after it, including a write that overlapped the reset.
   * - Core reset during a register read
     - ``cfg_ack`` keeps the four-phase order, and ``cfg_rdata`` gives the register's value
       from before or after the reset.
   * - Register port reset during a write
     - The write is either applied or abandoned, and the register holds the new value or
       the old one. Thresholds and edges are otherwise unchanged.
   * - Order that must rest while its side has no free slot but fewer than 1,024 live
       orders
     - The order waits at issue until a cancelled record has been reclaimed, and the
       operations behind it wait in the ingress queue. Reports are those of the serial
       model. Only their timing changes.
   * - Order that must rest while 1,024 orders of its side are live
     - REJECT (book full) for the quantity left.
   * - Word offered while ``ord_ready`` is 0
     - Not accepted, and it may be changed or withdrawn.
