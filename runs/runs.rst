Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (slow)
     - TNS (slow)
     - Hold WNS (fast)
     - Overflow
     - DRC
     - Cell area
   * - ``fence-trial``
     - 393b63d
     - synthesis, 8, 16 and 24 contexts
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 24,085, 27,607 and 30,837 cells
   * - ``slice-place-1``
     - 2c656ca
     - slice detailed placement
     - -53.3 ps
     - -989.6 ps
     - -6.3 ps, before the tree
     - not run
     - not run
     - 3,320 um2 in a 12,189 um2 core
   * - ``top-place-1``
     - 2c656ca
     - top detailed placement
     - +88.3 ps
     - 0
     - -5.4 ps, before the tree
     - not run
     - not run
     - 2,561 um2 in a 112,507 um2 core
