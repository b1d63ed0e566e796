=========
Run table
=========

Every run that decided something has a record beside this table. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty. Placement figures use ideal clocks and placement parasitics, and
every path that starts or ends at an SRAM rests on a typical-only view, so
those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - trial_synthesis.rst at ``RANGES_PER_PASS`` = 2
     - 006aa2c
     - placement
     - -1.6
     - -5.2
     - not run
     - 0 (estimate)
     - not run
     - 7,911 synthesized
     - 57,503
   * - trial_synthesis.rst at ``RANGES_PER_PASS`` = 1
     - 4b8b093
     - placement
     - +43.3
     - 0
     - not run
     - not run
     - not run
     - 6,631 synthesized
     - 49,758
