Runs
====

Each row is a run that decided something, with the record that describes it. Timing is func setup at SS with 5% derates and 35 ps of uncertainty. Placement rows use ideal clocks and placement parasitics, and their overflow, where given, comes from a global route run outside the flow. Rows that reached GDS give sign-off's figures with extracted parasitics, and their hold is the worst of SS and FF. Figures marked (flow) are the flow's own timing, not sign-off's, and in the top's flow ``scan_en`` is free. A cell reads "not run" where the record says that the step was not run, and "not recorded" where the record gives no figure. Die area is the outline's, cell area is the standard cells' without the SRAMs, and cells are synthesized counts unless marked placed. Top rows before the first tree rest on a scratch bank abstract of the planned size and are estimates across the bank edge.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - die area (µm²)
     - cell area (µm²)
     - cells
     - record
   * - bank
     - flow bring-up on a scratch module with the bank's ports
     - placement, early sign-off
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *ha_bank flow bring-up*
   * - bank
     - 1, planned outline 106.056 × 81.000 µm
     - placement
     - −105.4, re-timed −3.7
     - −2,912, re-timed −10.4
     - not run
     - not run
     - not run
     - 8,591
     - 3,218 placed
     - 23,146
     - *ha_bank first synthesis and outline*
   * - bank
     - 2, outline 115.668 × 88.560 µm
     - placement
     - +3.9
     - 0
     - not run
     - 971 (trial global route)
     - not run
     - 10,244
     - not recorded
     - 23,146
     - *ha_bank first synthesis and outline*, *ha_bank data pins below the line SRAM*
   * - bank
     - 3, line SRAM 5.4 µm above the crossbar edge
     - placement
     - +20.1
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - not recorded
     - not recorded
     - 23,399 placed
     - *ha_bank data pins below the line SRAM*, *ha_bank placement time*
   * - bank
     - 5, scan flops not sizable
     - placement
     - −7.5
     - −102.1
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - 23,511 placed
     - *ha_bank scan flop sizing*
   * - bank
     - 6, scan flops sizable
     - placement, early sign-off
     - +12.0
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - 23,488 placed
     - *ha_bank scan flop sizing*
   * - bank
     - 7, routability-driven placement
     - placement
     - +19.1
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - 23,908
     - *ha_bank placement time*
   * - bank
     - 8, timing-driven placement only
     - placement
     - +32.6
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - not recorded
     - not recorded
     - 23,701
     - *ha_bank placement time*
   * - bank
     - synthesis with the FSM pass
     - synthesis, stopped after 17 minutes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *ha_bank synthesis time*
   * - bank
     - tree and repair on a placed database
     - clock tree
     - +1.6
     - not recorded
     - +0.05
     - not run
     - not run
     - not recorded
     - 3,440 (3,269 placed)
     - 23,511 placed
     - *ha_bank area after the tree and repair*
   * - bank
     - 9, first route (RTL of ``bf201d7``)
     - GDS, whole sign-off
     - +5.1
     - 0
     - +5.5
     - 0
     - 0 at routing, sign-off pass
     - 10,244
     - 3,546.6
     - 23,699
     - *ha_bank first route and sign-off run*
   * - bank
     - RTL of ``8302f48`` on the 115.668 × 88.560 µm outline
     - global route, overflow
     - not recorded
     - not recorded
     - not recorded
     - 22
     - not run
     - 10,244
     - 3,779 placed
     - 27,344
     - *ha_bank second route and sign-off run*
   * - bank
     - 122.580 × 93.420 µm with a 5.4 µm channel
     - global route, overflow
     - not recorded
     - not recorded
     - not recorded
     - 37
     - not run
     - 11,451
     - not recorded
     - 27,344
     - *ha_bank second route and sign-off run*
   * - bank
     - 10, second route, 10.8 µm channel
     - GDS, whole sign-off
     - −8.5
     - −33
     - +3.4
     - 0
     - 0 at routing, sign-off pass
     - 11,451
     - not recorded
     - 27,344 (30,716 placed)
     - *ha_bank second route and sign-off run*
   * - bank
     - ECO with rebuffering
     - ECO repair, stopped (RSZ-0074)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 11,451
     - not recorded
     - 27,344
     - *ha_bank ECO on the routed database*
   * - bank
     - ECO removing the touched nets' wires only
     - detailed route, stopped in the first pass
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 753,388 at 60% of the first pass
     - 11,451
     - not recorded
     - 27,344
     - *ha_bank ECO on the routed database*
   * - bank
     - ECO, setup margin 15 ps
     - GDS, whole sign-off
     - −0.4 (flow +2.9)
     - not recorded
     - +7.9 (flow)
     - not recorded
     - 0 at routing, sign-off routing and LVS failed (7,572 M2 minimum-area markers)
     - 11,451
     - not recorded
     - 27,344
     - *ha_bank ECO on the routed database*
   * - bank
     - ECO, setup margin 30 ps
     - GDS
     - −3.0 (flow)
     - not recorded
     - +7.1 (flow)
     - not recorded
     - 0 at routing, sign-off not run
     - 11,451
     - not recorded
     - 27,344
     - *ha_bank ECO on the routed database*
   * - bank
     - 11, ECO, setup margin 60 ps
     - GDS, whole sign-off, ``SIGNOFF PASS``
     - +22.6
     - 0
     - +8.2
     - not recorded
     - 0 at routing, sign-off pass
     - 11,451.4
     - 4,096.0
     - 27,344 (30,790 placed)
     - *ha_bank ECO on the routed database*
   * - top
     - flow bring-up on a scratch top and a scratch bank
     - placement, early sign-off
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - 222.264 µm wide, height not recorded
     - not recorded
     - not recorded
     - *porlock_ha flow bring-up*
   * - top
     - no scan
     - placement
     - +13.8
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha placement*
   * - top
     - scan, three Vt
     - placement
     - −16.2
     - −84.7
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha placement*
   * - top
     - scan, LVT and RVT
     - placement
     - −85.3
     - −20,290
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha placement*
   * - top
     - scan, bank views without the root gate
     - placement
     - +45.8
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha placement*
   * - top
     - scan, all four banks inserting
     - placement
     - +23.2
     - 0
     - not run
     - not run
     - not run
     - 47,169
     - 3,697 placed (3,176 synthesized)
     - 22,949 (24,153 placed)
     - *porlock_ha placement*
   * - top
     - first tree on the first routed bank's views
     - clock tree, hold repair stopped
     - not recorded
     - not recorded
     - 3,352 endpoints failing after 5,601 buffers
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha first clock tree on the routed bank's views*
   * - top
     - first tree, second run, 50.22 µm spine
     - detailed route, stopped after two passes
     - −231.7 (flow, scan_en)
     - not recorded
     - +10.0 (flow)
     - 0
     - 21,660 after two passes
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha first clock tree on the routed bank's views*, *porlock_ha spine congestion*
   * - top
     - RTL of ``806166f``, 50.22 µm spine
     - global route, overflow, stopped
     - +0.3 (flow)
     - not recorded
     - +10.0 (flow)
     - 222 regions after 25 passes
     - not run
     - not recorded
     - not recorded
     - 27,791
     - *porlock_ha spine congestion*
   * - top
     - RTL of ``806166f``, 62.1 µm spine
     - detailed route, third pass
     - +0.7 (flow)
     - not recorded
     - +10.0 (flow)
     - 0
     - 1,908 after the third pass
     - 63,611
     - not recorded
     - 27,791
     - *porlock_ha spine congestion*
   * - top
     - sign-off with the views of the bank's first ECO
     - whole sign-off
     - shift −166 on 426 endpoints
     - not recorded
     - not recorded
     - 0
     - 0 at routing, ``macros`` failed
     - 63,611
     - not recorded
     - not recorded
     - *porlock_ha first route and sign-off run*
   * - top
     - first route, 62.1 µm spine (spine RTL of ``fab62f4``)
     - GDS, whole sign-off
     - −58.0
     - −6,303
     - −8.1
     - 0
     - 0 at routing, sign-off pass on 130 of 650 sampled windows
     - 63,611.1
     - 5,364.6
     - 27,787 (39,902 placed)
     - *porlock_ha first route and sign-off run*
   * - top
     - tree-stage variants on the first route's placement (spine RTL of ``fab62f4``)
     - clock tree, hold repair
     - not recorded
     - not recorded
     - 7,115 to 1,971 hold buffers
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha clock tree and hold buffers*
   * - top
     - second build, RTL of DR-23 to DR-26, setup margin 60 ps, chains by leaf
     - global route
     - +65.0 (flow)
     - not recorded
     - +10.0 (flow)
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha clock tree and hold buffers*
   * - top
     - ECO on the second build's route (flow), kept wires, clock rules set aside
     - detailed route, failed at the marker report
     - +31.1 (before)
     - 0 (before)
     - −6.3 (before)
     - \-
     - 776 (router, with the first call's markers)
     - not recorded
     - not recorded
     - 29,036
     - *porlock_ha ECO on the routed top*
   * - top
     - designed clock tree on the current RTL's placement, ring input gates in place
     - global route
     - +61.2 (flow)
     - 0 (flow)
     - +10.0 (flow)
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - *porlock_ha designed clock tree*
   * - bank
     - rebuilt on the RTL of DR-24 and DR-25 through its ECO stage, whole sign-off
     - GDS, SIGNOFF PASS
     - +6.7
     - 0
     - +8.6
     - 0
     - 0
     - 11,451
     - 4,119
     - 27,922
     - *ha_bank sign-off on the RTL after the review fixes*
   * - top
     - third build, current RTL, ring input gates moved, whole sign-off before any ECO
     - GDS, sign-off failed (hold, port skew)
     - +37.8
     - 0
     - −7.4
     - 0
     - 0
     - 63,611
     - not recorded
     - 29,025
     - *porlock_ha builds on the RTL after the review fixes*
   * - top
     - fourth build, ring input gates in place, before the ECO (timing checks only)
     - GDS
     - +52.2
     - 0
     - −2.2
     - 0
     - not run
     - 63,611
     - not recorded
     - 29,025
     - *porlock_ha builds on the RTL after the review fixes*
   * - top
     - fourth build, ECO in its route mode (flow)
     - GDS
     - −64.6 (flow)
     - not recorded
     - +7.1 (flow)
     - \-
     - 0 (router)
     - 63,611
     - not recorded
     - 29,025
     - *porlock_ha builds on the RTL after the review fixes*
   * - top
     - fourth build, ECO by threshold-voltage swaps, whole sign-off
     - GDS, SIGNOFF PASS
     - +52.2
     - 0
     - +0.4
     - 0
     - 0
     - 63,611
     - 5,165
     - 29,025
     - *porlock_ha builds on the RTL after the review fixes*
   * - top
     - designed clock tree routed on the fourth build's placement, swap ECO (timing checks only)
     - GDS, timing and slew failed
     - +40.5
     - 0
     - −2.6
     - 0
     - 0 (router)
     - 63,611
     - not recorded
     - 29,025
     - *porlock_ha designed clock tree*
   * - bank
     - clean-checkout ``make signoff`` at ``d12709a``, ECO by route and swaps, whole sign-off
     - GDS, SIGNOFF PASS
     - +3.2
     - 0
     - +8.4
     - 0
     - 0
     - 11,451
     - 4,117
     - 27,922
     - *Clean-checkout make signoff*
   * - top
     - clean-checkout ``make signoff`` at ``d12709a``, ECO by swaps, whole sign-off
     - GDS, sign-off failed (hold, one clock slew, one capacitance)
     - +26.0
     - 0
     - −2.8
     - 0
     - 0
     - 63,611
     - 5,200
     - 29,025
     - *Clean-checkout make signoff*
   * - top
     - ECO route mode with a clock buffer for the far register, on the clean run's routed top, whole sign-off
     - GDS, sign-off failed (port skew on one register)
     - +14.0
     - 0
     - +7.3
     - 0
     - 0
     - 63,611
     - 5,208
     - 29,025
     - *Clean-checkout make signoff*
   * - top
     - ECO route mode with the far register's clock buffer fed one driver earlier, on the clean run's routed top, whole sign-off
     - GDS, SIGNOFF PASS
     - +13.5
     - 0
     - +8.2
     - 0
     - 0
     - 63,611
     - 5,208
     - 29,025
     - *Clean-checkout make signoff*
   * - bank
     - release 1.0, clean-checkout ``make signoff`` at ``ad9844c``, ECO by route and swaps, whole sign-off
     - GDS, SIGNOFF PASS
     - +3.2
     - 0
     - +8.4
     - 0
     - 0
     - 11,451
     - 4,117
     - 27,922
     - *Release 1.0 clean-checkout make signoff*
   * - top
     - release 1.0, clean-checkout ``make signoff`` at ``ad9844c``, ECO by route (far-register clock buffer fed one driver earlier) and swaps, whole sign-off
     - GDS, SIGNOFF PASS
     - +13.5
     - 0
     - +8.2
     - 0
     - 0
     - 63,611
     - 5,208
     - 29,025
     - *Release 1.0 clean-checkout make signoff*
   * - top
     - designed clock tree through the route-mode ECO, on the placement and bank of the release 1.0 rebuild, whole sign-off
     - GDS, SIGNOFF FAIL (ir, record)
     - +2.7
     - 0
     - +7.6
     - 0
     - 0
     - 63,611
     - 5,145
     - 29,025
     - *porlock_ha designed tree with the route-mode ECO*
   * - top
     - rebuild of release 1.0 at ``7e21194`` with the bank's macro as a hardened block, whole sign-off
     - GDS, SIGNOFF FAIL (ir, record)
     - +13.5
     - 0
     - +8.2
     - 0
     - 0
     - 63,611
     - 5,208
     - 29,025
     - *Release 1.0 rebuilt with the levels check*
   * - top
     - static drop with each bank's current spread over its crossings with the M7 straps: the rebuilt release top, and floorplans of four M8 and M9 meshes with the banks alone
     - IR analysis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 63,611
     - not recorded
     - not recorded
     - *porlock_ha static drop with the banks' current spread*
   * - top
     - trial with the bank budgets in the flow, on the synthesized netlist and bank views of the release 1.0 rebuild, no ECO stage
     - route, flow's final report, bank arrivals
     - +39.2 (flow)
     - 0 (flow)
     - −1.3 (flow)
     - 0
     - 0
     - 63,611
     - not recorded
     - 29,025
     - *porlock_ha with the bank budgets in the flow*
   * - bank
     - clean-checkout run of ``144fbd4``, with the bank's new budgets at sign-off; the run ended in the top's detailed routing
     - GDS, SIGNOFF PASS
     - +3.2
     - 0
     - +8.4
     - 0
     - 0
     - 11,451
     - 4,117
     - 27,922
     - *Release 1.1 clean-checkout make signoff*
   * - bank
     - clean-checkout run of ``c9d86fb``, alone on the machine
     - GDS, SIGNOFF PASS
     - +3.2
     - 0
     - +8.4
     - 0
     - 0
     - 11,451
     - 4,117
     - 27,922
     - *Release 1.1 clean-checkout make signoff*
   * - top
     - clean-checkout run of ``c9d86fb``: budget view up to routing, seven 2 µm M8 and M9 straps of each rail every 50 µm, stock tree, route-mode ECO
     - GDS, sign-off FAIL on ``record`` alone (a stale row of ``signoff/pending``); ``make bank-arrivals`` 1 row over
     - +42.8
     - 0
     - +5.9
     - 0
     - 0
     - 63,611
     - 5,158
     - 29,025
     - *Release 1.1 clean-checkout make signoff*
   * - top
     - the ECO stage against the bank budgets, on a copy of the routed top of the clean-checkout run of ``c9d86fb``
     - ECO, views, bank arrivals (none over), SIGNOFF PASS porlock_ha (not a clean checkout)
     - +40.2
     - 0
     - +4.6
     - 0
     - 0
     - 63,611
     - not recorded
     - 29,025
     - *Release 1.1 clean-checkout make signoff*
   * - bank
     - release 1.1, clean-checkout run of ``0848625``, alone on the machine
     - GDS, SIGNOFF PASS
     - +3.2
     - 0
     - +8.4
     - 0
     - 0
     - 11,451
     - 4,117
     - 27,922
     - *Release 1.1 clean-checkout make signoff*
   * - top
     - release 1.1, clean-checkout run of ``0848625``: as the run of ``c9d86fb``, with the ECO stage's repair and swap steps against the bank budgets
     - GDS, SIGNOFF PASS, ``levels`` PASS; ``make bank-arrivals`` none over in either mode
     - +40.2
     - 0
     - +4.6
     - 0
     - 0
     - 63,611
     - 5,159
     - 29,025
     - *Release 1.1 clean-checkout make signoff*
   * - top
     - release 1.2 ``731c4fb`` (release run; candidate ``c10650e`` the same): release 1.1's routed top with the functional ECO of DR-32 (14 cells), routed again from release 1.1's guides, then release 1.1's swap step
     - GDS, SIGNOFF PASS; ``frozen`` PASS
     - +44.5
     - 0
     - +5.9
     - 0
     - 0
     - 63,611
     - not recorded
     - 28,992
     - *Release 1.2 functional ECO*
   * - bank
     - trial of ``2e2c149``: the bank and crossbar mends with a third skid place, 10 threads
     - GDS; sign-off passed every layout and timing check, the bench checks failed on ``+test=reset``
     - +8.2
     - 0
     - +7.7
     - 0
     - 0
     - 11,451
     - 4,425
     - 29,789
     - *Bank and crossbar mends: trial and candidate builds*
   * - top
     - trial on that bank, crossbar of ``2e2c149``, 10 threads
     - GDS; sign-off's slack failed shift hold from ``rst_n`` (−57.7 ps), ``make bank-arrivals`` failed
     - −30.2 (flow, budget view)
     - not recorded
     - +8.1 (flow)
     - 0
     - not run
     - 63,611
     - not recorded
     - not recorded
     - *Bank and crossbar mends: trial and candidate builds*
   * - bank
     - release 1.3 ``f004d03`` (release run), 10 threads
     - GDS; SIGNOFF PASS
     - +17.0
     - 0
     - +7.5
     - 0
     - 0
     - 11,451
     - 4,108
     - 27,348
     - *Release 1.3 clean-checkout make signoff*
   * - top
     - release 1.3 ``f004d03`` (release run) on that bank, 10 threads
     - GDS; SIGNOFF PASS
     - +4.6
     - 0
     - +2.6
     - 0
     - 0
     - 63,611
     - 5,153
     - 29,166
     - *Release 1.3 clean-checkout make signoff*

Simulation runs that decided something are recorded beside these: *Ordering on the planned traffic at a memory of 128 cycles* (``make ordering-planned``, the ordering target on the workload's planned traffic with the banks in turn and at random).
