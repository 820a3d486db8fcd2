route-1: first clock tree and global route (stopped in detailed routing)
========================================================================

route-1 took the placed database of commit 8ee7599 (the RTL of place-4, with the repair
after placement of place-5) through the clock tree and global routing in the variant
``base`` of build/flow, with the flow settings of commit 2ceddc0 and a hold margin of
20 ps. Detailed routing was stopped after 24 minutes at 31.6 GB, to free the machine for
route-2 on the newer RTL. No routed database was written.

The tree is a BUFx12 tree estimated on M5. The tree builder put the 197 clock gates and the
ten inverters in front of the macros on one tree and the 3,987 ungated registers on
another, and the macros came out late.

.. code-block:: text

   clk mean arrival 371.7 over 12111 registers
   clk registers            12111  min   347.1  max   418.1  from mean   -24.6   +46.4
   order port registers        56  min   384.4  max   391.6  from mean   +12.7   +19.9
   macros                      10  min  1005.4  max  1071.2  from mean    +8.7   +74.5

A bank read leaves half a cycle less the macro's lateness, so the read data into the
write-data register failed after the tree, and the repair could not recover it:

.. code-block:: text

   after the tree   final | ... |  -74.810 | ... | 188 | u_buy_book/write_data\[63\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 10355 hold buffers.
   global route     Total  5741094  1305701  22.74%  0 / 0 / 0
                    final | ... |  -81.517 | ... | 218 | u_buy_book/write_data\[38\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 4076 hold buffers.

Global routing used 22.7% of the resources with no overflow, so the outline has room.
The 14,431 hold buffers (3.6% and 1.7% of area) came mostly from the margin. On the placed
database with ideal clocks, 11,223 scan inputs have between 10 and 30 ps of hold slack and
none has less, so a margin of 20 ps asked for a buffer on most chain links, and the skew
between the gated and ungated trees added the rest. route-2 uses a margin of 5 ps and the
RTL of place-5, whose bank reads reach no write register.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Violating endpoints
     - Hold buffers
   * - after placement and repair
     - -1.9
     - 2
     - 2
   * - after the tree and repair
     - -74.8
     - 188
     - 10,355
   * - after global route and repair
     - -81.5
     - 218
     - 4,076 more
