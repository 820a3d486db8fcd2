=========================
Bhola-MCE specification
=========================

Bhola-MCE is a midpoint crossing engine with minimum quantity. One engine holds the book of
one symbol, buy and sell, and crosses every incoming order against the resting orders of the
other side at the midpoint price, in time priority, provided that each side's remaining
quantity meets the other side's minimum quantity. An order that is not filled completely
rests in the book until it is filled or cancelled. The dark-pool accelerator carries 24
engines, one for each high-volume symbol.

The engine is one flat block, ``mce``, built in ASAP7 for a core clock of 800 MHz at the
slow corner (SS, 0.63 V, 100 C). It holds about 50,000 placed cells and ten SRAM macros.
It accepts an order or cancel every 4 cycles and completes a fill every 2 cycles. A fill
that moves the resting order to a lower band adds 2 cycles. The ports, words, registers
and everything that a testbench observes are specified in the Bhola-MCE interface. This
document describes how the engine meets them.

Units and data flow
===================

Orders and cancels arrive on the 128-bit order port at the west edge. They pass through
the input register, a 256x128 ingress queue (bypassed when empty) and the decoder, and are
issued to the core one at a time, at most one every 4 cycles. The core executes operations
serially in the order accepted.

For a new order, the tree of the contra side picks the oldest eligible bucket head. The
fill unit sizes the fill, updates the head and sends a FILL event to reporting. This
repeats until the order is done or nothing on the contra side is eligible, and the order
then rests at the tail of its own bucket. For a cancel, the bucket manager of the named
side checks the record and removes it. Reporting stamps each FILL with the current
midpoint price and sends the reports through a flop buffer and a 256x128 report queue to
the output register at the west edge. Thresholds and band edges are written through the
register port, which runs on its own clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``mce_ingress``
     - West input register, 256x128 ingress queue with bypass, decode, issue of one
       operation every 4 cycles at most
   * - Bucket manager
     - ``mce_bucket_manager``, one a side
     - Head and tail pointers, head cache in flops (record and slot of every bucket head),
       pairwise age bits of the heads, free-slot map, bank port arbitration, refill, append,
       cancel, renumbering pass, scrubber
   * - Tree
     - ``mce_tree``, one a side
     - Priority tournament over ``BUCKETS`` leaves, radix 4, decided in one cycle from the
       stored age bits
   * - Fill unit
     - ``mce_fill``
     - Aggressor register, fill sizing, head update, migration, rest decision
   * - Reporting
     - ``mce_report``
     - Midpoint register, report formatting, 16-entry flop buffer in front of the 256x128
       report queue, bypass when empty, west output register
   * - Configuration
     - ``mce_config``
     - Register port handshake and synchronizers, threshold and band-edge registers in the
       ``clk`` domain
   * - Wrappers
     - ``mce_bank``, ``mce_queue_ram``, ``mce_clock_gate``, ``mce_sync``,
       ``mce_reset_sync``
     - fakeram_256x64 on the falling edge, fakeram_256x128, ICG with test enable,
       two-flop synchronizer, reset synchronizer

The sizing parameter ``BANDS`` sets the number of size bands in each class. It may be 3 to
6. The plan was 4, which gives 32 buckets a side. The first synthesis at 4 gave 129,669
cells, and after the timing work 113,653 at 4 and 90,889 at 3, against about 50,000
planned, so this build sets ``BANDS`` to 3 and each side has ``BUCKETS = 8 * BANDS = 24``
buckets. Throughput does not depend on ``BANDS``.

Book and records
================

Each side has a pool of 1,024 records held in four 256x64 single-port banks. Every one of
the 1,024 slots of a side can hold a resting order. A record is one 64-bit bank word.

.. list-table:: Record word
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - 63:45
     - order ID
     - ID of the resting order, as received
   * - 44:29
     - quantity
     - Remaining quantity. 0 marks a free or cancelled slot.
   * - 28:26
     - class
     - Minimum-quantity class, 0 to 7
   * - 25
     - stamp phase
     - Phase bit of the sequence stamp
   * - 24:10
     - stamp count
     - 15-bit count of the sequence stamp
   * - 9:8
     - next bank
     - Bank of the next record in the same queue
   * - 7:0
     - next address
     - Address of the next record within that bank

The next pointer names a slot of the same side. A bucket's last record is known from the
tail pointer, so the next pointer of a tail record is not defined and no null code is
needed. Free slots are kept in a map of allocation bits, not in the bank words (see
`Free slots`_).

The record is full. It has no room for a previous pointer, which is why a cancelled record
that is not a head is left linked (see `Cancels and dead records`_).

A slot handle is 11 bits, with the side in bit 10, the bank in bits 9:8 and the address in
bits 7:0. It is returned in the REST report and named by a cancel. Bits 9:0 of a handle
have the format of a next pointer.

The head cache holds, for every bucket of a side, the head record and its slot, in flops.
The tree and the fill unit read only the cache, so a fill never waits for a bank read of
the head. The bank copy of a head record is not kept up to date after partial fills.

Buckets, classes and bands
==========================

A bucket is a pair (class, band) and holds a time-ordered queue of resting orders. The
class of an order is its minimum-quantity class, given in the order word. Each class ``c``
has a threshold register ``THRESHOLD[c]`` and ``BANDS - 1`` band-edge registers
``EDGE[c][k]``.

The band of a quantity ``q`` in class ``c`` is the number of edges ``k`` with
``q >= EDGE[c][k]``. The rule takes all the edges of the class into account, so a residual
that falls below several edges lands in the band that its quantity now belongs to. With
ascending edges this is the usual banding, and the rule is defined for any register
values. Because the count can only fall as ``q`` falls, a fill never moves an order to a
higher band.

A resting order is filed in a bucket when it rests or migrates. A later change of the edge
registers does not refile it. The band of its current bucket is what a migration compares
against.

Matching
========

Eligibility
-----------

The effective minimum of an order is the smaller of its class threshold and its remaining
quantity. This is the minimum-quantity rule for residuals. A residual below its class's
minimum can still be filled completely, but only by an order that can take all of it.

An aggressor A and a resting order R are eligible when both of the following hold:

* ``R.qty >= min(THRESHOLD[A.class], A.qty)``
* ``A.qty >= min(THRESHOLD[R.class], R.qty)``

Only bucket heads are compared. A bucket whose head is not eligible is passed over as a
whole, and the orders behind that head are not looked at.

In the tree each leaf needs two 16-bit compares. The first condition is ``R.qty >= m``,
where ``m = min(THRESHOLD[A.class], A.qty)`` is formed once for each pick. The second is
``A.qty >= R.qty`` or ``A.qty >= THRESHOLD[c]``, and the latter is formed once for each
class and shared by the leaves of that class.

Fills and residuals
-------------------

The pick chooses, among the contra side's buckets whose head is eligible, the head with
the oldest time priority. The fill is ``min(A.qty, R.qty)``, and both remaining quantities
drop by it. Every fill produces one FILL report.

* When R reaches 0, it leaves the book, its slot is freed and the next record of its
  bucket becomes the head.
* When A reaches 0, the operation ends.
* When R keeps a quantity ``q`` greater than 0 and ``band(q, R.class)`` is lower than the
  band of R's bucket, R migrates. It moves to the tail of bucket
  (R.class, band(q, R.class)), keeps its slot and handle, and takes a new stamp, which
  makes it the youngest order of its side. A migration produces no report.
* Otherwise R stays as the head of its bucket with the reduced quantity.

When A still has quantity left and no contra head is eligible, A rests at the tail of
bucket (A.class, band(A.qty, A.class)) of its own side with a new stamp, and a REST report
gives its handle and quantity. When 1,024 records of its side are already live, A is
refused with REJECT (book full) for the quantity left. Fills already made stand.

Because a fill is the smaller of the two quantities, only the last fill of an operation can
leave the resting order with a residual. An operation therefore causes at most one
migration.

Time priority
-------------

Time priority is kept by a 16-bit sequence stamp in every record, with a phase bit and a
15-bit count. Each side has its own stamp counter. A stamp is taken when an order rests
and when a record migrates, so every queue stays in stamp order.

When the count passes 32,767, the phase bit flips and the count restarts at 1,024. A
renumbering pass in the bucket manager then rewrites every record of the old phase into the
new phase, oldest first across all of the side's queues, with counts 0 to 1,023. While the
pass runs, records rank in three groups:

#. records renumbered by the pass (new phase, count below 1,024),
#. records not yet renumbered (old phase),
#. records stamped since the flip (new phase, count 1,024 or above).

Within a group the lower count is older. After the pass ends every record is in the
current phase and the count alone decides. The pass also rewrites the stamp held in the
head cache for every head that it renumbers. Stamps are never clamped, so an order keeps
its priority however long it rests.

The pass must end before the count can wrap again. A side takes at most one stamp every 4
cycles, because an operation is issued at most every 4 cycles and takes at most one stamp
on each side (a rest on its own side, a migration on the other). The count covers 31,744
stamps from 1,024 to 32,767, so the next wrap is at least 126,976 cycles (158.7 us) away.
The pass has a reserved share: while it is active, one pass step is forced after every 16
stamps, and steps also run whenever the core is idle. Up to 1,024 records then need at most
16,384 stamps, well inside the 31,744 before the next wrap. A step keeps a cursor for every
bucket at its first record of the old phase, takes the lowest count among the cursors
through a three-stage pipelined minimum, rewrites that record's stamp (only the cache for
a head, a read and a write for a deeper record) and moves the cursor on. A forced step costs
about 7 to 10 cycles, so under a saturated order stream the rate drops by about 0.6 cycle an
operation while a pass is active, once every 31,744 stamps.

Age bits and ranking
--------------------

The tree does not compare stamps during the pick. Each side stores one age bit for every
pair of buckets, which says which of the two heads is older under the ranking above
(276 bits a side with 24 buckets). When a head changes, its age bits against every other
head are recomputed by 16-bit stamp compares, and the pick uses the fresh bits in the same
cycle through a bypass. A leaf wins when it is eligible and its age bit against every other
eligible leaf says older, so the pick is a tournament in which every pair of leaves meets
once, decided by stored bits. It holds no serial magnitude compare and gives a one-hot
winner with no encoder.

Cancels and dead records
========================

A cancel names the side, the slot handle and the order ID. It removes the record only when
the slot holds a live resting order of that side whose ID equals the cancel's ID. A
CANCELLED report then gives the quantity removed. Otherwise the cancel is answered with
NOT_FOUND, so a stale handle whose slot has been reused never removes another order. A
slot that has held no order since the last core reset also answers NOT_FOUND, although
the banks themselves are not reset.

A cancel of a bucket head removes it at once, and the next record of the bucket becomes
the head. A cancel of a deeper record writes quantity 0 into its bank word and leaves it
linked, because the record has no previous pointer. Such a record is dead. The live count
of the side drops by one at once and its dead count rises by one.

Refill of dead records
----------------------

A refill that brings a dead record to the head frees its slot and reads its successor,
until the bucket's head is live or the bucket is empty. A dead record is never reported and
never filled, and the leaf of a bucket whose head is a dead record is not eligible in the
tree. The pick of the side waits while such a bucket may still hold a live order. Each
bucket manager compares the live count of its side with the number of its buckets whose
head is live, and the pick goes on when every live order of the side is the head of a
bucket, because each bucket under refill then holds cancelled records alone. Otherwise each dead record that the refill still has to reach
adds one cycle to the pick, because its slot is freed and its successor read in a cycle in
which the pick waits.

Rests and cancels of the side wait for a refill only in two cases of the table below. The
successor read takes only the bank cycles that Update and the command engine leave free,
so a run of cancelled records behind a removed head is resolved beside the operations that
follow it. Until the refill ends, the bucket's entry in the head cache is stale and a
cancel lookup does not match it. A head cancel or the refill read of Update that needs the
refill register while a refill waits for its successor read parks that refill and takes
the register. The head cache entry of a bucket under refill takes each record that the
register holds, so a parked bucket's entry holds its dead record (its slot and next
pointer), and a flag of the bucket marks it parked, so every bucket of a side can be
parked at once and a head cancel never waits for the register. Parked refills resume one
at a time, the lowest bucket first, when the register is free. The read that resumes one
is reserved by the engine's request registers when the engine is about to be idle, ahead
of the scrubber. It is not granted in the cycle after Update, whose read the register
still holds for a migration, nor in a cycle in which the engine takes a command. The
scrubber and the renumbering pass start no step while a refill waits or is parked.

.. list-table:: Refill hazards
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Handling
   * - Cancel of the record that the next successor read reaches
     - The cancel does not start while its record is the target of the refill register's
       read (``cancel_clash``). A cancel already under way whose record becomes the target
       holds the read in its evaluate cycle, and its check and write hold the bank
       themselves. A parked refill does not resume in the cycle in which a command is
       taken, and the engine is busy until the cancel's write. The refill then reads the
       record with quantity 0 and drops it, so a cancelled order never becomes a head
   * - Cancel lookup in the cycle in which the refill lands a live record
     - The lookup also compares the refill register's slot, so the cancel is taken as a
       head cancel
   * - Rest appended to the bucket while its refill waits or is parked
     - The refill's copy of the tail follows the append, and a parked refill takes the
       bucket's tail pointer when it resumes. A rest of the side does not issue while the
       refill register's read has its bucket's old tail as its target (``rest_clash``), a
       parked refill does not resume in the cycle in which the rest or migration is taken,
       and
       the append holds the bank until the old tail's next pointer is written, so the
       refill never reads a stale tail
   * - Rest appended to a bucket whose removed head's slot a new order has taken
     - A bucket never counts as a single record for an append while its refill waits or is
       parked (``select_stale``), whatever slot its head cache entry holds, so the old
       tail's bank word always takes the next pointer
   * - Slot of a dropped record
     - Freed once, in the cycle in which the successor read goes or the bucket empties, so
       a slot that a new order has taken is never freed. A parked dead record is freed by
       the read that resumes its refill
   * - Refill read of Update while a refill waits for its successor read
     - The waiting refill is parked in the same cycle, so Update's read never overwrites
       it
   * - Resume in the cycle after Update
     - Not granted, because the refill register holds Update's read until the residual
       cycle decides on a migration

Scrubber
--------

The scrubber in each bucket manager unlinks dead records beside the operations, in the bank
cycles that the refill, the successor read and the command engine leave free. While the
dead count of its side is not 0, it walks the buckets of the side in turn, each from its
head to its tail. It keeps the slot and the bank word of the predecessor in its own
registers, so a live record costs one read. A dead record costs its read and a write of the
predecessor's word with the next pointer past it. Reads follow the chain back to back.
The record read in one cycle lands in the record register, and its next pointer addresses
the read in the next cycle from there, while the record is judged. When the predecessor is
the head, the cached next pointer is rewritten instead, which takes no bank cycle. A dead
record read while the write for the one before it waits joins that write, so one write
skips both.

A dead record is freed, and the dead count falls by one, in the cycle in which the write or
the head cache skips it. The second record of a joined write is freed in a later cycle,
because the free-slot map clears one slot a cycle. A dead tail is taken off by moving the
tail pointer to the predecessor, with no bank cycle.

The scrubber never delays an operation. It reserves the bank for the next cycle only when
the command engine is about to be idle. The reservation is loaded into the engine's request
registers (see `Banks and the refill register`_), and the word of a write into the write
overlay. The refill read of Update and the successor read of the refill register can still
take a reserved cycle, and the scrubber then tries again. The read that resumes a parked refill
is reserved in the same way, ahead of the scrubber.

Its registers are exposed to the engine's writes and to every change of a head. The cases
and their handling follow.

.. list-table:: Scrubber hazards
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Handling
   * - Engine write to the predecessor's slot (quantity 0 of a cancel, a stamp of the
       renumbering pass, the next pointer of an old tail)
     - The copy takes the written word, and a write word prepared in that cycle takes it
       as well, so a cancel is never undone and no next pointer is lost
   * - Cancel of the record just read
     - The cancel's write follows the scrubber's read, so the record either is judged dead
       or becomes the predecessor and its copy follows the write
   * - Removal of a head of the walked bucket (fill, migration, head cancel, dead refill)
     - The walk of that bucket starts again from its head, and an unlink not yet written is
       dropped
   * - Scrubber write or freed slot near a head change
     - Writes and frees take only cycles in which no head of the side can be removed or
       refilled and no pass step runs, so a refill never holds a stale word and the clear
       port and the dead count take one change a cycle
   * - Head's cached next pointer rewritten while a selection is loaded
     - The pointer is rewritten only in a cycle in which no selection loads, and otherwise
       the dead record is read again later. A selection held from an earlier cycle is
       loaded again before Update or a head cancel reads through it, so no selection
       holds a freed slot
   * - Dead tail while an append of the bucket may start
     - The tail moves only in a cycle in which the engine is idle, so an append starts
       from the new tail, and otherwise the record waits for a later round
   * - Dead record at a renumbering-pass cursor
     - Kept linked until the pass has moved past it, and a cursor that reaches a record
       waiting to be unlinked ends the walk of the bucket
   * - Core reset
     - The scrubber starts again at bucket 0 with no walk in progress

Waiting for a slot
------------------

An order is refused for a full book only when 1,024 records of its side are live. When its
side has no free slot but fewer than 1,024 live records, the order is held at issue until
a slot is freed. The orders and cancels behind it wait in the ingress queue. The wait
changes no report, only the cycle in which the order starts.

The wait always ends. Every slot is free, live or dead, so fewer than 1,024 live records
and no free slot mean that at least one dead record is linked. While the order waits, no
operation runs, so the book does not change and the scrubber has every bank cycle of the
side. A refill that waits or is parked is resolved first, because no operation holds its
successor reads. The renumbering pass is granted its steps as well, so a dead record at a
pass cursor is released after a bounded number of steps, and a dead tail is taken off
because the engine is idle. The scrubber therefore frees a slot in a bounded number of
cycles.

Reclaim needs a walk from a queue's head, so a nearly full book with cancels deep in long
queues frees slots slowly. An order stream that alternates deep cancels and new orders on
such a side cannot be served at one operation every 4 cycles. This is a known limitation
of the singly linked record. A sustained stream of rests and deep cancels keeps 4 cycles an
operation up to 650 live orders on a side. The testbench's dead-run streams, whose first
cancels leave runs of cancelled records behind the bucket heads before the heads are
cancelled, measure 4.000 at 650 live orders over two to seven buckets, and 4.000 to 4.140
cycles an operation over their last 500 transfers at 700 (``+test=cancel_rate
+dead_run_live=650``, seeds 1 to 3). The reclaim stream, whose cancels never name a head,
keeps 4.000 up to 750 (``+test=reclaim +reclaim_live=750``, seeds 1 to 3) and takes
4.174 to 4.373 at 800.

Fill loop
=========

The engine completes one fill every 2 cycles in two stages, Pick and Update, which
alternate.

Pick
----

The tree of the contra side evaluates the eligibility of every leaf from the head cache and
picks the oldest eligible head from the stored age bits. Each leaf compares its head's
quantity with the aggressor's both ways and with the aggressor's minimum, and the eight
compares of the aggressor against every class threshold are shared. The one-hot winner and
the per-leaf results of the quantity compares are registered at the end of the cycle.

Update
------

The fill unit selects the winner's record and the registered compare results, sizes the
fill, updates the aggressor and sends the FILL event, all in one cycle. A head that is
consumed is removed and refilled in the same cycle. A fill that leaves a residual in the
head always ends the operation, because the fill is the smaller quantity, so the residual's
band test against the class's edges and the write-back or migration are done in the cycle
after Update, where no pick can observe them. The free-slot map and the live count are also
updated one cycle after Update, before anything reads them. The cells of this loop may use
SLVT. The one-cycle update lets back-to-back fills against one bucket proceed without a
stall.

Banks and the refill register
-----------------------------

The eight banks are clocked on the falling edge of ``clk`` through an inverter in
``mce_bank``. When the winner's head is consumed, its next pointer reaches the bank in the
first half of Update, and the read data lands at the end of Update in the refill register
of the side. The next pick reads the refill register through a bypass at that bucket's
leaf, and the head cache takes the record one cycle later. The refill stays on the
two-cycle loop without a second cache entry per bucket, and every bank input has half a
cycle of hold margin.

When an order is appended behind a bucket that holds one record, the next pointer held in
the head cache is updated together with the old tail's bank word, so that the refill finds
the new order.

Every bank input comes from registers through at most an OR or an AND-OR, apart from the
select of the successor read of the refill register (see below), and the bank read data reaches
only the input of the refill register and of the record register. Each
leaf keeps the address and the one-hot bank of its head's next record, loaded together with
the selection, so the refill address and bank enable are the OR of the selected leaf's
copies. The write word is the record register ANDed with a registered field mask and ORed
with a registered overlay, so bank read data never reaches a write register. A cancel of a
deep record compares the order ID in one cycle and writes the bank in the next.

The access of the command engine and the scrubber is decoded a cycle ahead, from the
engine's next state and the next values of the pointers it uses, and held in request
registers of the side.

.. list-table:: Request registers of a side
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Meaning
   * - ``port_access``
     - The engine or the scrubber accesses the bank in this cycle
   * - ``port_write``
     - The access is a write
   * - ``port_bank``
     - One-hot bank of the access, 0 when the address comes from a next pointer
   * - ``port_address``
     - Address within the bank, 0 when the address comes from a next pointer
   * - ``port_next``
     - A head cancel reads the record behind the head, at the selected leaf's next pointer
   * - ``port_chain``
     - A scrubber read follows the next pointer in the record register

The bank enable of a side is the OR of the selected leaf's copy (under Update's registered
valid or ``port_next``), ``port_bank``, and the decoded bank of the record register's next
pointer (under ``port_chain``). The fill unit tells the bucket manager a cycle ahead that
Update will read, and ``port_bank``, ``port_address`` and ``port_chain`` are then loaded as
0, so the refill read wins its cycle with no gate at the bank. The successor read is decided
last, from the refill register's valid and tail flags and the request registers, and
selects the refill register's next pointer over all of them. It goes for every record of
the register that has a successor, before the register's quantity test, which decides only
whether the word read loads the register: a dead record's successor does, and a live
record's read is dropped. A live record's read takes a cycle that only the scrubber could
have used. An access that
loses its cycle is decoded again from the unchanged state, so the engine retries it in the
next cycle.

Migration
---------

A migration adds 2 cycles to its operation. The record leaves its source bucket in the
cycle after Update, and the source's next record becomes the head by a refill as for a
consumed head. The append then writes the record itself with its new quantity and stamp,
and reads and rewrites the next pointer of the destination bucket's old tail, while the
next operation starts. The destination's tail pointer then names the migrated slot. When the
destination bucket is empty, the record becomes its head in the cache, and when the old
tail is the destination's head, the cached next pointer is updated as for an append.

An order that does not fill rests after one pick.

Bank schedule
-------------

Each side makes one bank access a cycle, on one of its four banks. The refill read of
Update comes first, then the command engine, which serves appends (rests and migrations),
cancels and the renumbering pass one command at a time, then the successor read of the
refill register, then the read that resumes a parked refill, and last the scrubber (see
`Scrubber`_ and `Refill of dead records`_). The pass runs only between operations,
so no operation sees half a step. It runs when the core is idle or an order waits for a
slot, and a step is forced after every 16 stamps. The core counts as idle only while the
fill unit is idle and no word waits in the issue register or the fill unit's incoming
register. A pass step whose grant is withdrawn in its first cycle ends there, before any
bank access or change to a queue. A step that has passed that point runs to its end.
The engine's and the scrubber's accesses are decided in the cycle before they reach the
bank, so the bank takes address, enables and write data from registers on the falling
edge.

One command may overlap another. A cancel can be taken while an append of its side reads
its old tail, so that a rest and a cancel of the same side take 8 cycles together. A deep
cancel then reads its record before the old tail is written, and the tail write follows in
the cancel's evaluate cycle. The tail word is held in the write overlay meanwhile, because
the cancel's record takes the record register. When the cancel names the old tail itself,
its record was read before the tail write, so its write takes the new next pointer from the
overlay together with quantity 0. A head cancel waits for the tail write, because its refill
reads the record behind the head, which may be the old tail. A cancel of the record being
appended reads it after its write.

.. list-table:: A rest followed by a deep cancel of the same side
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Fill unit
     - Bank of the side
   * - n
     - Order starts
     -
   * - n+1
     - Pick, nothing eligible
     -
   * - n+2
     - Rest, append command
     -
   * - n+3
     -
     - Record write
   * - n+4
     - Cancel starts, cancel command
     - Old tail read
   * - n+5
     - Waits for the cancel
     - Cancel read
   * - n+6
     - Waits for the cancel
     - Old tail write, ID compare
   * - n+7
     - CANCELLED report
     - Quantity 0 write
   * - n+8
     - Next order starts
     -

A head cancel reads the record behind the head in n+6, after the tail write in n+5, and its
report is made in n+7 as well. The next rest of the side reaches the engine in n+10, after
the cancel's write, so a rest never waits for a cancel in such a stream. Five of the eight
bank cycles of a pair are used, and the scrubber takes the three left (n+8 to n+10).

Free slots
----------

Each side keeps a map of 1,024 allocation bits in flops and a registered search for the
next free slot. A core reset clears the map in one cycle, so every slot is free at once and
the banks need no initialization. Set and clear are decoded in halves of five address
bits, with the reset folded into the halves, so each bit is the AND of its two set halves
ORed with itself under either of its two keep halves. A cancel of a slot whose bit is clear answers NOT_FOUND,
whatever its bank word holds. Freeing a slot clears its bit and writes nothing to the
bank. This replaces the free lists threaded through the next pointer, which would cost a
bank access for every allocation and an initialization walk after reset.

Throughput and latency
======================

The four throughput figures are defined in the Bhola-MCE interface, section Throughput
figures, together with the bench measurement of each. Their targets follow.

.. list-table:: Throughput targets
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Meaning
     - Target
   * - ``order_cycles``
     - Cycles per accepted order or cancel, sustained, no fills
     - 4 at most
   * - ``fill_cycles``
     - Cycles per fill in a sweep without migration
     - 2 at most
   * - ``migration_cycles``
     - Extra cycles per fill with migration
     - 2 at most
   * - ``first_report_cycles``
     - Acceptance to first report, uncontended
     - 12 at most

The order rate is not met on a nearly full side while deep cancels wait to be reclaimed
(see `Waiting for a slot`_).

A sustained stream of rests and deep cancels on one side adds one cancelled record every
8 cycles and leaves the scrubber 3 bank cycles in that time. A round over ``L`` live and
``D`` cancelled records costs at most ``L + 3D`` bank cycles. A cancelled record costs its
read and the predecessor's write, and the read of its successor is made again when it
falls while that write still waits. Two cancelled records that share a write cost less.
The round lasts ``(L + 3D) * 8 / 3`` cycles. A record is cancelled at a random point of
the round and waits half a round on average, so ``D`` settles near ``(L + 3D) / 6``, which
is ``L / 3`` (150 at 450 live records). This holds on average only. If every cancelled
record waited a whole round, ``D = (L + 3D) / 3`` would have no solution, so the stream
has no proven bound short of every slot. The
testbench's reclaim stream (about 450 live buys, 2,400 pairs) measures 4.0 cycles an
operation throughout, with ``DEAD_BUY`` between 88 and 168 and at most 619 slots of the
side in use.

Cycles are counted here from the edge at which an order is accepted, cycle 1 being the one
that follows it. With empty queues the order is in the issue register in cycle 2, starts
in the fill unit in cycle 3, and its first report is transferred at edge 8. Only a pass
step of either side can delay the start (see `Bank schedule`_), because the scrubber
takes no cycle from an operation. No idle step is granted from cycle 2 on, so a pass step
that begins in cycle 2 ends without a bank access. The steps that can still hold the start
are those that begin in cycle 1 or earlier. The table gives the longest hold.

.. list-table:: Longest hold of the start by one background step
   :header-rows: 1
   :widths: 60 20 20

   * - Step that holds the start
     - Cycles held
     - First report
   * - None
     - 0
     - 8
   * - Pass step (5 cycles)
     - 3
     - 11

A pass step forced after 16 stamps and an order that waits for a slot are contention and
are not bounded by this table.

The first pick can also wait for a refill of the contra side while a live order of that
side is not the head of a bucket, since it may stand behind the refill's cancelled records
(see `Refill of dead records`_), one cycle for each cancelled record that the refill has
still to reach. This wait has no bound short of the queue's length. The testbench measures
first reports of 86 and 92 cycles behind about 150 cancelled records
(``live_tail_first_report_cycles``, seeds 1 and 2). A refill delays no pick while every
live order of its side is the head of a bucket.

Fill storm
==========

The fill storm is the order stream that gives the engine its peak draw. The ``workload``
run of the testbench drives it, and its activity between the storm's first FILL report and
its last sets the power for the IR analysis. The reset, the register writes and the loading
of the book before the first fill are outside this window.

A fill is the smaller of the two quantities, so a large aggressor consumes small resting
orders without residuals. Only its last fill can leave a resting residual, and an operation
migrates at most once. A migration on nearly every fill therefore needs one fill an
operation, while a sweep of many small orders gives one migration a sweep. The testbench
has both patterns, and the default is the one that draws more.

Both load the book first. The resting orders are sent while their classes have a threshold
of 65,535, under which an order meets only a contra order of exactly its quantity, and buys
take odd quantities and sells even ones, so nothing crosses. The threshold of class 2 then
drops to 100, and only the aggressors that follow can cross. After the window the book is
emptied by cancels. The midpoint feed sends a new random price on average every 40 cycles,
and ``rpt_ready`` stays 1.

In the migration pattern (the default, bench option ``+storm=migration``) each side holds
480 orders of class 2 just above its top edge. Aggressors of 100 from alternating sides
each take one fill from the oldest of them and leave a residual one band lower. The append
of each migration overlaps the next operation, which works on the other side's banks, so
one fill and one migration complete every 4 cycles.

In the sweep pattern (``+storm=sweep``) each side holds 15 groups of 64 small orders and
one large order. One aggressor a group, from alternating sides, consumes the group's small
orders at one fill every 2 cycles and then partly fills the large order, which migrates.
Migrated residuals are younger than every loaded order, so no aggressor reaches them.

.. list-table:: Fill storm patterns
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Migration (default)
     - Sweep
   * - Resting orders a side
     - 480 of class 2, quantity 6,051 (buy) or 6,050 (sell)
     - 15 groups of 64 small orders (classes 1 and 3 to 7, quantity 1 to 99) and one of
       class 2, quantity 7,001 (buy) or 7,000 (sell)
   * - Aggressors
     - 960 of class 0, quantity 100
     - 30 of class 0, the group's sum plus 1,500, 4,500, 6,500 or 2,200
   * - Class 2
     - Edges 3,000 and 6,000
     - Edges 3,000 and 6,000
   * - Window
     - 960 fills and 960 migrations in 3,836 cycles
     - 1,950 fills and 30 migrations in 3,956 cycles

The window figures are those of the ``workload`` run, with and without ``+storm=sweep``.
Its power was measured by the sign-off power check on the routed database of route-3 after
its ECO, with the window of each pattern and once without it. The macros' figures rest on
the typical-only Liberty of the SRAM macros, so every figure below is an estimate, and
glitches are not counted.

.. list-table:: Storm power on route-3 after the ECO
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload
     - Total, mW
     - Macros, mW
     - Clock, mW
   * - Migration pattern, window
     - 34.91
     - 22.88
     - 5.53
   * - Sweep pattern, window
     - 34.77
     - 22.83
     - 5.51
   * - Migration pattern, whole run
     - 33.73
     - 22.86
     - 5.41
   * - Storm of route-3's sign-off, whole run
     - 33.64
     - 22.85
     - 5.41

The migration pattern draws 0.14 mW more than the sweeps, most of it in the registers
(4.39 against 4.26 mW), so it is the default storm. The macros draw about the same in both,
because nearly all of their power is in the free-running clock pins. Over the whole run,
reset and loading included, the default storm averages 1.18 mW less than over its window.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - Core, banks, queues, order, report and midpoint ports, scan chains 0 to 6
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - Register port, scan chain 7

The high time of ``clk`` may lie anywhere from 45% to 55% of the period. The banks work on
the falling edge, so the address path to a bank and the read path from it each have one
phase of ``clk``, and a 45% or 55% duty cycle shortens one of them by 62.5 ps. The
constraints add 62.5 ps to the setup uncertainty of every path between opposite edges of
``clk``, which closes both bank paths at either extreme.

Only the request and the acknowledge are synchronized. The registered request goes from
``cfg_clk`` to ``clk`` and the acknowledge comes back, each through a two-flop
synchronizer. The
request, write flag, address and write data are captured in ``cfg_clk`` flops at the
port, and only the registered request is synchronized, so the address and data are stable
for at least one ``cfg_clk`` cycle before the request reaches the core. The read data is
held stable in the core while the acknowledge crosses. Every crossing path is bounded to
one ``clk`` period.

Clock tree
----------

Each clock has one tree of BUFx12 buffers with BUFx6f leaf buffers, each over a cluster
of up to 20 registers within 60 um, and without the tree builder's dummy loads, estimated
on M5. Against a tree of BUFx12 alone over clusters of 10 with dummy loads, this takes the
tree from 591 to 457 um2 at the end of the global routing stage (route-32 and route-35,
with the clock gates' delay buffers below),
which the block's fixed outline needs. The upper levels are routed
on M4 to M7, and most leaf nets end up on M2 to M4 (1,339 of 2,005 clock nets of route-3,
whose upper levels were held to M5 to M7, had no M5 to M7 wire). M4 has about the
resistance of M5. Held to M5 to M7, the upper nets of the bucket entries' gated clocks
overflowed the global route of the walker's RTL, which needed 48 extra iterations and
moved signal nets far aside, and setup at global routing fell to -895.7 ps before repair,
against -215.4 ps with M4 allowed (route-15 and route-16). The tree of ``clk`` feeds the ungated registers and the
clock gates. The ten macros are kept off it while it is built, so that it balances the
registers alone and adds no delay buffers to a macro branch. Each macro is then clocked
through its own INVx6 inverter, placed in the pin channel at the macro's clock pin, and
the inverter's input joins the tree at a buffer output within 120 um. The buffer is chosen
in two passes so that the macro's edge moves by half the difference between the worst
slack of its read paths and the worst slack of its address, enable and write data paths,
because both are half-cycle paths and a later macro edge moves slack from the reads to the
inputs.

The port budgets count from the mean arrival at the registers, so the constraints are read
again once the tree is built, and only then is timing repaired. A clock gate is clocked
early by the delay of its own branch, so an enable that comes from a port loses that lead:
the report queue's slot gates, enabled from ``rpt_ready``, are clocked about 200 ps
before the register mean. Before the repair, each clock gate whose enable misses setup and
whose registers launch with at least 300 ps of setup slack gets up to three BUFx4 buffers
in front of its clock pin, one at a time, until its enable has gained 60 ps. Its registers
are clocked later by the same delay, and the repair's hold rounds see the new arrivals. Two reports of the flow
give the result. ``4_macro_clock.rpt`` lists each macro's tap, its arrival against the
register mean plus half a period, and both slacks for each pass. ``4_clock_tree.rpt``
gives the insertion delay and skew of each clock, and the arrival of the port registers and
of the macros against that mean.

The global router keeps only the upper clock nets on M4 to M7, because a net that reaches
a register is routed as a signal. A leaf whose sinks lie far from its buffer, or one with
many sinks, therefore reaches them on M2 to M4, and its wire alone can break the 60 ps
clock slew limit at TT (a head cache flop 56 um from its leaf reached 114.7 ps in
route-6). The flow splits such leaves right after global routing, on the router's own
estimate (``flow/post_grt.tcl``). Any leaf with a register clock pin over 40 ps at SS, or
with a sink more than 45 um from its buffer, is split. Its sinks more than 25 um from the
buffer are grouped within 20 um, and each group gets a copy of the buffer at its centroid,
fed from the same upper net, so no buffer level is added. A buffer with no sink near it is
moved to its sinks, and a leaf that is heavy rather than long gives its farther half to a
copy. The trigger lies well under the limit because route-6's routed slews read up to 1.3
times the global route's estimate. The step runs up to three passes, and the changed nets
are routed again incrementally. A copy lengthens its upper net and clocks its registers
later, by up to about 20 ps. The same step then repairs data slew again at a 35% margin
(every net over 208 ps on the estimate is buffered along its wire), because a long select
net of the books read 250.6 ps on the estimate and 332.2 ps at FF once routed in route-7,
under the reach of the flow's repair at its 20% margin. It ends with a hold repair on the
split tree, in up to three rounds, each legalized and routed incrementally, while hold
reads below zero on the estimate, before detailed routing starts.

The 60 ps clock slew limit is judged at the register clock pins. Inside the tree the
transitions are larger, because the upper nets are long and the leaf copies hang on them.
On route-10's final database (release 1.0) the worst clock-net pin is the input of the
leaf copy ``clock_split_buffer_18/A``, at 239.0 ps at SS and 232.4 ps at TT, where the
split step had read 329.9 ps on the global route's estimate. Its upper net has four loads
within 96.1 um but 379.8 um of wire, most of it on M5, because its global route runs north
to the buy bank row and back. Of the 2,075 inputs of tree buffers, inverters, clock gates,
delay buffers and leaf copies, 145 are over 60 ps at TT, and all stay under the kit's
320 ps limit. The clock item of sign-off counts the 12,697 register clock pins only (35.96
ps at worst at TT, the same pin and figure as below), without the tree's own pins or the
macros' clock pins. ``scripts/clock_transition.tcl`` measures the table below from the
final database, its SDC and the extraction of its wires.

.. list-table:: Clock pin transitions of route-10, final database
   :header-rows: 1

   * - Pins
     - Count
     - SS (ps)
     - TT (ps)
     - Worst pin
     - Over 60 ps at TT
   * - Inputs of tree buffers, inverters, clock gates, delay buffers and leaf copies
     - 2,075
     - 239.0
     - 232.4
     - ``clock_split_buffer_18/A``
     - 145
   * - Dummy loads of the tree (``clkload*``)
     - 931
     - 70.3
     - 63.9
     - ``clkload21/A``
     - 1
   * - Register clock pins
     - 12,697
     - 42.6
     - 36.0
     - ``u_sell_book/entry[23].id_q[10]$_DFFE_PP_/CLK`` at TT
     - 0
   * - Macro clock pins (estimate, typical view only)
     - 10
     - 61.9
     - 50.8
     - ``u_buy_book/bank[3].u_bank/u_ram/clk``
     - 0

Resets
======

Each domain has its own active-low reset. ``rst_n`` resets the core and ``cfg_rst_n`` the
register port. Each is asserted asynchronously and released synchronously by
``mce_reset_sync``. Core flops take a synchronous reset from the synchronizer's output,
because ASAP7 has no scan flop with an asynchronous reset. Every clock gate in front of a
flop that needs a reset is forced open by the reset (``enable | !reset_n``), so no head,
pointer or valid bit survives a core reset, and no such flop is left unknown at power-up.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Empties the book and both queues, frees every slot, sets thresholds and edges to
       0, clears the price valid flag, the report buffer, ``rpt_valid`` and
       ``ord_ready``. Register requests wait without an acknowledge while the core is in
       reset, except one whose acknowledge was already on its way.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears the port registers and the handshake, and ``cfg_ack``. Thresholds and
       edges keep their values. A register access that the core has already carried out
       stays done, and one not yet started is abandoned.

The core reset reaches every flop at once through the asynchronous assertion, every clock
gate opens in the low phase that follows, and the next rising edge clears the flops behind
it, so two cycles clear the core. The minimum is set instead by a register read whose
acknowledge is on its way to the register port when the reset starts. The port's
synchronizer can sample the acknowledge up to the first ``clk`` edge of the reset, and the
port copies ``read_hold`` into ``cfg_rdata`` two ``cfg_clk`` cycles later, at most 21.25 ns
after ``rst_n`` falls. The request stays raised until that copy. A core that saw it after
the reset would carry the read out again and write ``read_hold`` at the sixth ``clk`` edge
after the release at the earliest (two edges in the reset synchronizer, two in the request
synchronizer, the start and the read), more than 6.25 ns after the release. A low time of
16 cycles (20 ns) puts that write about 5 ns after the copy at the earliest, so
``read_hold`` is stable while the acknowledge crosses and the read returns the value from
before the reset. The request has also fallen by the time the core samples it again, so
such a read is not repeated.

The register port reset must outlast the fall of the registered request into the core (at
most three ``clk`` cycles, 3.75 ns) and the return of the core's acknowledge through its
synchronizer (two ``cfg_clk`` cycles), so that no acknowledge of an abandoned request is
still on its way when the reset ends. Four ``cfg_clk`` cycles cover both.

A reset of one domain alone leaves the other domain able to finish or abandon a handshake.
After a core reset, a pending register request whose acknowledge had not reached the
register port is carried out once the core has left reset. After a register port reset a
new request may start once ``cfg_ack`` is 0.

After ``rst_n`` is released, ``ord_ready`` rises only when the free slots are initialized
and a midpoint price has been taken. The midpoint feed has no ready, so a price sent during
reset is lost, and the feed must send its current price after every core reset. Without
this rule a fill could be reported with the price from before the reset.

``ord_ready`` is 0 at every ``clk`` edge at which ``rst_n`` is low. Its flop clears only at
the first edge of the reset, so the output of the core reset synchronizer also gates the
pin, which drops with the asynchronous assertion and no word is taken at that edge. The
gate leaves the flop a scan flop, and the raw reset still reaches only the synchronizer.
The path from the synchronizer through the gate has the order port's output budget.

In ``test_mode`` the reset synchronizers pass the raw reset to the flops, so the tester
controls reset directly.

Scan and clock gating
=====================

The design is full scan with eight chains. Chains 0 to 6 hold the ``clk`` flops and chain
7 holds the ``cfg_clk`` flops. The chains are stitched after global placement. Each of
chains 0 to 6 takes a band of the core from south to north, with the falling-edge flops
first. Within a band the flops are grouped by the clock net that drives them (one clock
gate's output, or the free clock), the groups follow each other along the band, and the
flops of a group follow each other by location. A scan path between two gated leaves sees
their whole difference in arrival as hold skew, so grouping keeps such paths to a few
hundred (426 in route-4) and the hold buffers of the flow to about a thousand, where
stitching by location alone needed about 6,600 in route-3.
``scan_out`` is tied to 0 in the RTL and connected by scan insertion.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``cfg_clk`` 10 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - Both 10 ns from the tester

Clock gates are explicit ``mce_clock_gate`` instances of the ASAP7 ICG cell, in front of
the head cache entries, the pointers, the configuration registers and the pipeline
registers that have an enable. Each gate's test enable is tied to ``scan_en``, so every
gate is open during shift. The RTL instantiates the smallest gate (ICGx1). Before
placement the flow gives a gate that clocks more than 8 registers the ICGx2 cell, and one
that clocks more than 32 the ICGx3 cell, because an ICGx1 that drives a leaf of a few dozen
clock pins itself exceeds the 60 ps clock slew limit at TT.

Size
====

The Bhola-MCE requirements estimate about 50,000 placed cells. The routed database of
route-3 holds 98,116 at ``BANDS = 3``, the smallest band count accepted, so the planned
size is corrected to that of the frozen RTL, and the design is left as it is. The corrected
plan is 90,969 synthesized cells and 98,116 placed cells, both from route-3. The sign-off
limits round the plan to 100,000 cells.

Synthesis is hierarchical, so every unit is counted in its own module. The tables below
count standard cells, with the clock gates and the inverters of the SRAM wrappers, and
leave out the ten macros. They come from the synthesized netlist of route-3 (commit
c44ff13), read by ``tclsh scripts/size_breakdown.tcl``.

.. list-table:: Synthesized cells by unit (route-3)
   :header-rows: 1
   :widths: 34 26 14 12 14

   * - Unit
     - Module
     - Cells
     - Flops
     - Area, um2
   * - Bucket manager, buy
     - ``mce_bucket_manager``
     - 36,960
     - 4,856
     - 4,515.4
   * - Bucket manager, sell
     - ``mce_bucket_manager``
     - 36,960
     - 4,856
     - 4,515.4
   * - Tree, buy
     - ``mce_tree``
     - 3,534
     - 0
     - 399.3
   * - Tree, sell
     - ``mce_tree``
     - 3,534
     - 0
     - 399.3
   * - Fill unit
     - ``mce_fill``
     - 3,135
     - 371
     - 373.4
   * - Reporting
     - ``mce_report``
     - 4,463
     - 1,995
     - 844.5
   * - Ingress
     - ``mce_ingress``
     - 550
     - 139
     - 74.6
   * - Configuration
     - ``mce_config``
     - 1,810
     - 476
     - 253.2
   * - Top level and reset synchronizers
     - ``mce``, ``mce_reset_sync``
     - 23
     - 4
     - 2.8
   * - Total
     -
     - 90,969
     - 12,697
     - 11,378.0

The two bucket managers hold 81% of the cells and 76% of the flops. Within one of them,
flops and clock gates are counted by their register names. A logic cell is counted with
the group whose flops, clock gates, bank inputs or module outputs it feeds, and in the
shared row when it feeds more than one group.

.. list-table:: Synthesized cells of one bucket manager (route-3)
   :header-rows: 1
   :widths: 30 34 12 10 14

   * - Group
     - Registers
     - Cells
     - Flops
     - Area, um2
   * - Allocation map
     - ``allocated``, ``clear_slot``
     - 4,865
     - 1,035
     - 658.8
   * - Free-slot search
     - ``search_bank``, ``free_index``
     - 2,170
     - 14
     - 199.3
   * - Head cache
     - ``entry[*]`` valid, slot, ID, quantity, stamp and next pointer, with the selection
       and tree view outputs
     - 10,050
     - 1,728
     - 1,346.9
   * - Age matrix
     - ``age_row[*]``, with the fresh stamp compares
     - 4,391
     - 276
     - 475.7
   * - Per-leaf next records
     - ``selected_address``, ``selected_bank``
     - 1,202
     - 288
     - 167.4
   * - Renumbering cursors and pass
     - ``entry[*]`` cursors, cursor minimum, ``pass_*``
     - 5,465
     - 819
     - 704.9
   * - Tail pointers
     - ``entry[*].tail_q``
     - 312
     - 240
     - 80.6
   * - Command engine, refill register, scrubber, counts
     - ``state``, ``engine_*``, ``refill_*``, ``scrub_*``
     - 3,932
     - 456
     - 453.3
   * - Shared logic
     -
     - 4,573
     - 0
     - 428.4
   * - Total
     -
     - 36,960
     - 4,856
     - 4,515.4

The Bhola-MCE requirements thread the free list through the next pointer of the records.
The engine keeps its free slots in an allocation map of 1,024 flops a side instead (see
`Free slots`_). A threaded list needs a bank read for every allocation and a bank write for
every freed slot. Each side has one bank access a cycle, which the refill read takes in
every Update of the two-cycle fill loop while appends, cancels, the renumbering pass and the
scrubber share the others, so the list accesses would stall fills. After a core
reset the list would also have to be written through all 1,024 slots of a side before the
first order, where the map clears in one cycle. The map and its search cost 7,035 cells
and 858.1 um2 a side, 14,070 cells and 1,716.2 um2 in all, about 15% of the synthesized
cells and area.

The placed count adds the buffers of timing repair, the clock tree and hold repair to the
synthesized netlist. The table counts the saved databases of route-3 by cell and instance
name, without taps (5,533), fill and decap cells and macros. Scan insertion swaps 12,693
flops for scan flops and adds no cell.

.. list-table:: Cells by stage (route-3)
   :header-rows: 1
   :widths: 52 16 16

   * - Stage
     - Added
     - Cells
   * - Synthesis
     -
     - 90,969
   * - Floorplan, synthesis buffers removed and tie cells added
     - -10,848
     - 80,121
   * - Placement, 243 port buffers, 5,858 repair buffers and 3 hold buffers added and 8
       logic cells removed
     - 6,096
     - 86,217
   * - Clock tree, 2,676 clock buffers and loads, 198 repair buffers, 5,278 hold buffers
       and 3 logic cells
     - 8,155
     - 94,372
   * - Global route, 973 repair buffers and 2,771 hold buffers
     - 3,744
     - 98,116
   * - Detailed route and ECO
     - 0
     - 98,116

Floorplan
=========

The die is a rectangle of about 3:2, wider than tall. Utilization is the area of standard
cells (scan, clock tree and repair buffers included, fill and decap excluded), taps and
macros over the core area, measured on the routed database. The routed design must sit at
52%.

.. list-table:: Macros
   :header-rows: 1
   :widths: 28 24 14 34

   * - Macro
     - Size
     - Count
     - Area
   * - fakeram_256x64 (banks)
     - 16.72 by 42 um
     - 8
     - 5,618 um2
   * - fakeram_256x128 (queues)
     - 16.72 by 84 um
     - 2
     - 2,809 um2

The trial floorplans were sized from the synthesized netlist with an allowance of a
quarter of the cell area for scan, the clock tree and repair. The outline was fixed at RTL
freeze from the routed database of the first full pass (route-2 in runs/), which holds
21,713 um2 of standard cells, taps and macros. At 52% that needs a core of 41,756 um2,
which at 3:2 on the 2.16 um floorplan grid is 250.56 by 166.32 um (41,673 um2, 52.1%).
With a 2.16 um margin on every side the die is 254.88 by 170.64 um (43,493 um2).

The layout follows the data flow from west to east. The port registers sit in a strip at
the west edge next to their pins. The two queue macros stand in two staggered columns in
the west, the ingress queue in the upper half beside the order port and the report queue
in the lower half beside the report port. The buy banks form a row along the north edge
and the sell banks a row along the south edge. The banks of a row stand in mirrored pairs,
so that their pins, which lie on one long edge of each macro, face each other across a
shared pin channel at least 10 um wide. The head caches and trees sit in the middle band
between the bank rows, with the buy tree near the north row and the sell tree near the
south row, so that the wide compare buses stay out of the macro field. The fill unit sits
on the centre line between the two trees. Halos keep standard cells off the macro edges and
out of the channel mouths.

.. list-table:: Port edges
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``ord_*``
     - West, upper half
   * - ``rpt_*``
     - West, lower half
   * - ``clk``, ``rst_n``
     - West, centre
   * - ``mid_*``
     - North, west part
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``
     - South, west part
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - East

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
==========

VDD and VSS bumps alternate at a 50 um pitch in both directions over the whole block. M9
and M8 carry the bump mesh as interleaved VDD and VSS straps, placed so that every bump
footprint covers straps of its own net. One strap per bump row would serve only one net,
because a row of alternating bumps holds both. Straps on M7, M6 and M5 carry the current
down to the M1 and M2 rails, with a lower strap density over the two trees, where signal
routing is densest. The macros' supply pins are on M4 and are reached by vias from the M5
straps above them.

Static IR drop must stay within 3% per rail at 1.25 times the fill storm's power. Static
drop is linear in current, so the limit is 2.4% per rail at the storm's own power. The
analysis takes the cell power from the storm's activity, counts at least 2 mW for each SRAM
macro, which is its draw when accessed every cycle, and feeds each rail only at its bump
footprints.

With the default storm's 34.87 mW on route-6 (see `Fill storm`_), the sign-off IR check
gives a static drop of 2.31% on VDD and 1.87% on VSS, which is 2.89% and 2.34% at 1.25
times that power. The worst VDD point is on the north edge near x = 152 um, in the cell
column between two buy banks. These figures are estimates, as the storm's power is.

Derived sizes and margins
=========================

The figures below come from the slow-corner Liberty of the standard cells and from the
macro Liberty, which has a typical view only. Both macro figures are therefore estimates.
The signoff timing adds 10% to the macro delays and 5% to every cell and net, early and
late. The flop figures are those of an LVT scan flop (SDFHx1) at 20 to 40 ps slews and a
light load.

.. list-table:: Library figures
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - fakeram_256x64 clock to output
     - 218 ps, 240 ps with 10%
   * - fakeram_256x64 setup and hold
     - 50 ps each
   * - Scan flop clock to output
     - about 80 ps
   * - Scan flop setup
     - about 30 ps

Pick and update stages
----------------------

Each stage has one period. Less the setup uncertainty and the flop overheads, about
1,100 ps is left for logic and wire, or about 1,050 ps before the 5% derate. The pick was
estimated at about 300 ps over the period with serial 16-bit stamp compares in the
tournament, which is why it decides from stored age bits. The update loop was estimated at
about 1,130 ps of logic in LVT, which is why its band test runs in parallel with the
subtraction and its cells may use SLVT.

.. list-table:: Full-cycle stage budget
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - 38
   * - Launch clock to output
     - 80
   * - Capture setup
     - 30
   * - Left for logic and wire
     - 1,102

Half-cycle bank paths
---------------------

.. list-table:: Bank path budget
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Address to bank, ps
     - Read to refill register, ps
   * - Half period
     - 625
     - 625
   * - Duty allowance
     - 62.5
     - 62.5
   * - Setup uncertainty
     - 38
     - 38
   * - Macro clock to output
     -
     - 240
   * - Capture setup
     - 50 (macro)
     - 30 (flop)
   * - Launch clock to output
     - 80 (flop)
     -
   * - Left for logic and wire
     - 394.5
     - 254.5

The read select's last gate of each bit feeds both the refill register and the engine
record, which are placed apart. After detailed placement the flow gives the farther
register its own copy of that gate, placed at the register (flow/read_split.tcl, 90 copies
in route-5), because the shared gate's wire alone took 53.6 ps of the read path at global
route in route-4.

The inverter in the bank clock delays the bank's edge, which adds its delay to the address
path and takes it from the read path. The read path is the tighter one and holds only the
refill register's input mux and the wire from the bank, which is why the read data lands in
the refill register instead of the head cache. Hold on every bank input has half a cycle,
at least 562 ps at either duty extreme, against the macro's 50 ps.

Port budgets
------------

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Port
     - Period, ps
     - Outside, ps
     - Uncertainty, ps
     - Inside, ps
   * - Order and report
     - 1,250
     - 812
     - 38
     - 400
   * - Midpoint feed
     - 1,250
     - 550
     - 38
     - 662
   * - Register port
     - 10,000
     - 4,500
     - 38
     - 5,462
   * - Scan, in ``shift``
     - 10,000
     - 4,000
     - 38
     - 5,962

The order and report ports leave about 400 ps inside the block at each end. After the
flop's clock to output or setup, 320 to 370 ps remains for the buffer and the wire between
pin and register, so the first and last registers of these ports sit in the west strip
next to their pins.

Queues and report buffer
------------------------

The report path makes 0.5 report a cycle during a sweep. The report queue is one
single-port macro, so once it holds a backlog every report costs a write and a read, and
the backlog never shrinks during a sweep. The 16-entry flop buffer in front of it absorbs
the longest ``rpt_ready`` stall at which the Bhola-MCE interface keeps the fill rate, 32
cycles, which at 0.5 report a cycle is 16 reports. A report goes to the flop buffer while
the queue macro is empty and the buffer has room, and otherwise into the queue macro. The
output is fed from the buffer, which refills from the macro. After a 32-cycle stall the
buffer drains at a net 0.5 report a cycle while fills continue.

The ingress queue holds 256 operations, which is 1,024 cycles of arrivals at the full
order rate.

RTL freeze
==========

The RTL is frozen at commit c44ff13, the RTL of the first full pass. From this commit on,
an RTL change needs a reason from a sign-off report, a review finding or a failing test,
and the outline of the Floorplan section is fixed.

Changes after the freeze are listed in the table below with their reasons.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The report unit's intake register (``intake_word``) is cleared in reset, and its
       clock gate is enabled while reset is asserted.
     - The sign-off equivalence check of route-3 left one compare point to random
       simulation, the queue macro's write data bit 105, which differed from the netlist
       in the first cycle because the register started at an unknown value.
   * - The bucket manager takes a cancel during a same-side append and defers the old
       tail's write behind the cancel's read (``cancel_ready``).
     - A failing bench run: rests alternating with same-side cancels took 4.5 to 5.0
       cycles an operation (design review, R1).
   * - No idle background step begins while a word is at issue, and a scrub or pass step
       whose grant is withdrawn ends before its first bank access.
     - A failing bench run: a first report 13 cycles after acceptance while the scrubber
       walked (design review, R3).
   * - STATUS bit 1 includes the operations that wait in the ingress and in the fill
       unit's incoming register (``waiting``).
     - A failing bench run: STATUS read 0x0001 with operations waiting (design review,
       R4).
   * - ``ord_ready`` is gated by the core reset.
     - A failing bench run: a word was transferred at the first edge of a core reset and
       lost (design review, R5).
   * - The scrubber walks beside the operations in the bank cycles that they leave free
       (the walker).
     - A failing bench run: cancelled records were not reclaimed under a sustained stream,
       and the order rate fell to 7.5 cycles an operation (design review, R2).
   * - The engine's and the walker's bank access is decoded a cycle ahead into request
       registers, Update's win is known a cycle ahead from the fill unit, and a chained
       walker read takes its address from the record register.
     - The trial layouts route-13 and route-14: bank enable and address paths of 11 to 12
       cells from the engine state, and the walker's next pointer loaded from the read
       data through 8 cells, failed at the clock tree and global routing.
   * - The walker cuts a head's next pointer only in a cycle in which no selection loads.
     - The trial layout route-14: the head cut's input of the leaf mux lengthened the
       pick at ``selected_address``, its worst path at global routing.
   * - The successor read of a dead refill takes the bank cycles that Update and the
       engine leave free, rests and cancels no longer wait for their side's refill, and a
       head cancel parks a waiting refill (``resolve_go``, ``park_*``). A cancel of the
       read's target and a rest while the target is the old tail wait at their start
       (``cancel_clash``, ``rest_clash``), and a bucket under refill never counts as a
       single record for an append (``select_stale``).
     - A failing bench run: a removed head with cancelled records behind it held the next
       operations of its side while they were freed one a cycle, 4.14 cycles an operation
       (design review, R9).
   * - Every bucket can hold a parked refill, flagged in ``parked`` with the dead record in
       its head cache entry, and the refill read of Update parks a waiting refill as a head
       cancel does. The pick waits for a bucket whose head is a dead record only while a
       live order of the side is not the head of a bucket (``view_hold``), and the
       leaf of such a bucket is masked in the tree view.
     - Failing bench runs: a third head cancel waited while one refill resolved and another
       was parked, 4.04 to 4.09 cycles an operation (design review, R10), and the first
       report of an order waited 73 to 88 cycles for a refill of the contra side that
       freed a run of cancelled records (design review, R11).
   * - The successor read goes for every record of the refill register that has a
       successor, before the register's quantity test (``successor_go``); the test decides
       only whether the word read loads the register.
     - The layout route-28: its global routing stage ended at -80.6 ps at SS on the buy
       banks' address inputs, half-cycle paths through the quantity test of the refill
       register and the successor read's grant.

Leakage recovery
================

Release 1.0 ends with the ECO stage, which swaps cells to faster flavours until the worst
setup path reaches zero. Nothing in that flow takes a cell back to a slower flavour where
its paths have slack, and the synthesis maps with LVT, RVT and SLVT alike. At SS the kit's
Liberty gives an SLVT inverter about 6 times the leakage of an LVT one, and an LVT one
about 7 times an RVT one. The recovery stage (``flow/recover.tcl``) therefore runs after
the ECO stage, on its routed database, as a variant of its own (``recover``) with its own
finishing stages and GDS. It swaps cells to the slower flavour of the same footprint, SLVT
to LVT and LVT to RVT. No cell moves and no wire changes, so no routing is needed. Release
1.0's RTL and scripts are unchanged, and release 1.0 is built from commit 06ac613.

The stage reads the ECO database with the extraction of its wires (one extraction, read at
SS, TT and FF) and the flow's routed SDC, in which ``scan_en`` and ``test_mode`` are free.
Hold is timed with that SDC, so the functional paths and the scan paths behind the clock
gates are timed together. A constant on a mux select or a scan enable only removes arcs,
so this covers the hold paths of ``func`` and gives no larger slack. Sign-off then times
both modes.

Each batch takes every candidate, ranks them by the leakage saved at SS for each ps of
setup slack used, and swaps those that fit. A candidate is a cell off the clock network
with a slower flavour of the same width. The clock network keeps its flavours: tree
buffers and inverters, clock gates, the macros' clock inverters, the leaf split's copies
and the clock gates' delay buffers, which are all the cells with a pin on a clock net
except the registers that it clocks. Lockup latches and clock gates are never swapped.

.. list-table:: Guards of the recovery
   :header-rows: 1

   * - Guard
     - Rule
   * - Setup at SS
     - Each path's slack above 10 ps is shared by the candidates on it. A swap adds 35%
       (SLVT to LVT) or 45% (LVT to RVT) of the cell's delay, or 40% of a flop's clock to
       output, which are the 90th percentiles of 300 sampled swaps of each kind on this
       design. A swap is charged to every listed path that it lies on, its worst path
       among them, and goes ahead only while each keeps its budget.
   * - Hold at FF
     - No cell is swapped whose input net, or whose clock leaf for a flop, reaches a hold
       endpoint within 2 ps at any corner, because a slower cell has smaller input pins and
       so speeds up the net that drives it.
   * - Data slew
     - A swapped driver keeps its loads within 256 ps at SS and FF (the flow's repair
       margin, 20% under the 320 ps limit), and a pin already above that gets no worse.

The listed paths are the worst path to every endpoint under 430 ps, and for each
candidate that is on none of them with its own slack, its own worst path, traced back
through each cell's input of least slack and on through the load and output of least
slack. A cell of ``clk`` with 430 ps or more needs no budget, because its path's data delay
is at most the period plus 100 ps of skew less the slack, and 45% of that (414 ps) stays
under the 420 ps that the guard leaves.

After each batch the design is timed again. On every path under 10 ps at SS the
lowest-ranked swaps of the batch are undone until their estimated delay covers the
shortfall. Every hold endpoint below zero at SS, TT or FF has the batch's swaps on its
path, on its nets' loads, on its clock leaves and in its fan-in undone. A swapped driver
whose loads broke the slew guard is undone, and so are the swaps that drive a pin that got
worse above 256 ps. Undone cells are not tried again. The batches stop after eight, or
when one makes fewer than 100 swaps, and the ECO stage's hold pass ends the stage. The log
(``5_6_recover.log``) gives for each batch the swaps by flavour, the undone swaps by guard,
the leakage at SS, setup at SS, hold at SS, TT and FF, and the worst data slew.

The leakage report (``flow/leakage_report.tcl``) gives the leakage of a database at SS, TT
and FF by class and flavour. Classes are flops, the clock network, buffers and delay cells
off the clock network, which only repair, port buffering and hold repair add (the
synthesized netlist's buffers are dropped at placement), and other logic. Macros are
given apart, and fill, decap and tap cells are left out. The leakage states are weighted by
the timer's default activity, so the figures compare databases of one netlist. Sign-off's
power check gives ``leakage_power_mw`` at TT on the storm's activity. The report runs on the
stage's start and on its final database in the same build, and ``scripts/check_leakage.tcl``
holds the target: standard-cell leakage at SS at least 40% below the start, with a lower
SLVT share of the instances. It also writes the endpoints by setup slack at SS.

The recovery has its own sign-off configuration, ``signoff/mce_recover.toml``, with the
locked limits and a ``[frozen]`` table whose start is the ECO stage's routed database:
placement, clock tree, pins, pin order, outline and logic, and the wires and vias of every
layer. The logic kind admits resizes and buffers too, so ``scripts/check_flavour.tcl``
compares the start and the final database cell by cell. Every cell must keep its name,
place, orientation and connections, and may change its master only to a slower flavour of
the same cell and size, and no cell of the clock network may change. The finishing stage's
global connect ties supply pins that the ECO database leaves open, so an open supply pin
may join a supply net of its own kind.
