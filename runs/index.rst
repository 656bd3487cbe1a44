Runs
====

Each row is a run that decided something, with the record that describes it. Timing is func setup at SS with 5% derates and 35 ps uncertainty. Rows up to bank run 8 and the first three top rows use ideal clocks and placement parasitics, so they have no hold figure, and their overflow comes from trial global routes. Rows from bank run 9 on come from the flow's own global route and, for the banks and the routed top, from a whole sign-off run with extracted parasitics; hold is the worst of SS and FF. The top rows marked (flow) give the flow's own timing, in which scan_en is free. Cells are synthesized counts. Top rows before the first tree rest on a scratch bank abstract of the planned size and are estimates across the bank edge.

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
   * - bank
     - 9, first route (RTL ``bf201d7``)
     - GDS, whole sign-off
     - +5.1
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 23,699
     - *ha_bank first route and sign-off run*
   * - bank
     - 10, 122.6 x 93.4 µm, third output place
     - GDS, whole sign-off
     - −8.5
     - −33
     - +3.4
     - 0
     - 0 (router)
     - 27,344
     - *ha_bank second route and sign-off run*
   * - top
     - first tree on the routed bank
     - detailed route, stopped
     - −231.7 (flow, scan_en)
     -
     - +10.0
     - 0
     - 21,660 after two passes
     - 22,945
     - *porlock_ha first clock tree on the routed bank's views*
   * - top
     - current RTL, 50.22 µm spine
     - global route, overflow
     - +0.3 (flow)
     -
     - +10.0
     - 222 regions at pass 25
     -
     - 27,791
     - *porlock_ha spine congestion*
   * - top
     - current RTL, 62.1 µm spine
     - detailed route, third pass
     - +0.7 (flow)
     -
     - +10.0
     - 0
     - 1,908 after the third pass
     - 27,791
     - *porlock_ha spine congestion*
   * - bank
     - 11, ECO on the second route (margin 60 ps)
     - GDS, whole sign-off, ``SIGNOFF PASS``
     - +22.6
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 27,344
     - *ha_bank ECO on the routed database*
   * - top
     - first route, 62.1 µm spine (spine RTL of ``fab62f4``)
     - GDS, whole sign-off
     - −58.0
     - −6,303
     - −8.1
     - 0
     - 0 (router)
     - 27,787
     - *porlock_ha first route and sign-off run*
   * - top
     - tree-stage variants on the first route's placement (spine RTL of ``fab62f4``)
     - tree, hold repair
     - \-
     - \-
     - 7,115 to 1,971 hold buffers
     - \-
     - \-
     - 27,787
     - *porlock_ha clock tree and hold buffers*
   * - top
     - second build (flow), RTL of DR-23 to DR-26, setup margin 60 ps, chains by leaf
     - global route
     - +65.0
     - 0
     - +10.0
     - 0
     - \-
     - 29,036
     - *porlock_ha clock tree and hold buffers*
   * - top
     - ECO on the second build's route (flow), kept wires, clock rules set aside
     - detailed route, failed at the marker report
     - +31.1 (before)
     - 0 (before)
     - −6.3 (before)
     - \-
     - 776 (router, with the first call's markers)
     - 29,036
     - *porlock_ha ECO on the routed top*
