Runs
====

Each row is a run that decided something, with the record that describes it. Timing is func setup at SS with 5% derates and 35 ps uncertainty, ideal clocks and placement parasitics, so no hold figure exists before the clock tree. Overflow comes from trial global routes outside the flow, and no run has reached detailed routing, so there is no DRC count yet. Cells are synthesized counts. The top's figures rest on a scratch bank abstract of the planned size and are estimates across the bank edge.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - bank
     - 1, planned outline
     - placement
     - −105.4
     - −2,912
     -
     -
     -
     - 23,146
     - *ha_bank first synthesis*
   * - bank
     - 2, 115.7 x 88.6 um
     - placement
     - +3.9
     - 0
     -
     - 971 (trial route)
     -
     - 23,146
     - *ha_bank pin channel*
   * - bank
     - 3, pin channel
     - placement
     - +20.1
     - 0
     -
     - 0 (trial route)
     -
     -
     - *ha_bank pin channel*
   * - bank
     - 5, scan flops not sizable
     - placement
     - −7.5
     -
     -
     -
     -
     -
     - *ha_bank scan flop sizing*
   * - bank
     - 8, current RTL
     - placement
     - +32.6
     - 0
     -
     -
     -
     - 23,701
     - *ha_bank placement time*
   * - top
     - scan, three Vt
     - placement
     - −16.2
     - −84.7
     -
     -
     -
     -
     - *porlock_ha placement*
   * - top
     - scan, LVT and RVT
     - placement
     - −85.3
     - −20,290
     -
     -
     -
     -
     - *porlock_ha placement*
   * - top
     - current RTL
     - placement
     - +23.2
     - 0
     -
     -
     -
     - 22,949
     - *porlock_ha placement*
