Runs
====

Each row is one run of the flow. Slack is setup at the slow corner (SS, 0.63 V, 100 C)
with the constraints' derates and uncertainty, read on the saved database of the stage
reached. Utilization counts cells, taps and macros over the core. Figures from a stage
before routing have no overflow or DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - 31c1704
     - detailed placement
     - -435.4
     - -1174.7
     - -0.2
     - n/a
     - n/a
     - 17,096
     - 48.0%
   * - place-2
     - 59243ad with the edits of 8a00a1c
     - detailed placement
     - -143.3
     - -4.8
     - -0.2
     - n/a
     - n/a
     - 16,894
     - 46.7%
   * - place-3
     - 8a00a1c
     - detailed placement
     - -111.7
     - -3.2
     - 0.1
     - n/a
     - n/a
     - 14,859
     - 47.2%
   * - place-4
     - 8ee7599
     - detailed placement
     - -82.7
     - -1.7
     - -0.2
     - n/a
     - n/a
     - 11,910
     - 47.2%

The records are place-1.rst (trial placement), place-2.rst (place-2 and place-3, the
fill loop and the bank inputs) and place-4.rst (BANDS = 3). place-1 and place-4 ran in
build/flow, place-2 in build/core2/flow and place-3 in build/core3/flow, each with
``make place`` and the same flow settings.
