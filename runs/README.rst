Runs
====

One row per run that decided something. Figures are from the flow's own reports at the slow corner unless the
record says sign-off. Area is standard cells, fill aside, with the SRAMs, over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 9 14 8 8 8 8 8 8 15

   * - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - ``caaa966``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 52,841 cells
     - ``2026-12-20_first_synthesis.rst``
