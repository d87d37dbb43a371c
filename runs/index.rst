Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-01
     - all
     - synthesis
     -
     -
     -
     -
     -
     - see record
     - ``synth-01-active-warps.rst``
