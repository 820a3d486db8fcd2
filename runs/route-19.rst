Route-19: trial placement of the first form of the successor read beside the operations
=========================================================================================

Route-19 took commit f8555d0 through synthesis, placement and the clock tree with ``make
orfs-cts NUM_CORES=8`` in a fresh clone with an empty build folder, and was stopped in the
clock tree's repair. Its RTL is the first form of the mend of design review R9. The
successor read of a dead refill gave way to the engine's request registers and also waited
for a cancel about to start whose handle matched the read's target, for a cancel in its
evaluate cycle with that target, and for a rest about to issue while the target was the old
tail. Those conditions came from the fill unit's start and state decodes and from 10-bit
slot compares, and they joined the bank select of the successor read.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-18 (commit c5ff518)
     - Route-19 (commit f8555d0)
   * - Setup at SS after placement repair (ps)
     - +0.2
     - -85.9, at the address input of buy bank 3
   * - Worst read slack of a record bank at the macro clock's tap, before the clock tree's
       repair (ps)
     - -59.2
     - -89.0
   * - Worst input slack of a record bank there (ps)
     - -42.4
     - -82.7

The tap of each bank clock balances reads against inputs, so both sides went negative
together. The conditions were moved off the bank select (commit 29ef1fd, design review
W6). A cancel of the read's target and a rest while the target is the old tail now wait at
their start, and a parked refill resumes with a read reserved in the request registers.
Route-21 repeats this placement on that RTL and ends it at +0.002 ps.

Not run: the clock tree's repair, global and detailed routing, and sign-off.
