porlock_ha ECO on the routed top
================================

The top's ECO stage (``make top-eco``, script ``flow/common/eco.tcl`` with ``ECO_INCREMENTAL=1``) repairs slew and load within 10% of their limits, setup by sizing and Vt swaps, and hold by 10 ps on the routed top. It then routes only the nets whose pins were added, resized or moved, and keeps every other wire. It had never completed on a top. These runs used the routed second top build (the spine RTL of the reset and write-back fixes, before DR-29, with the bank views it was built with), whose flow route ended clean in its seventh pass. The figures are that build's and are not release figures.

The stage ran with every input held (``-o`` on ``final.odb`` and the bank views) on 3 threads::

    make top-eco NUM_CORES=3 BANK_VIEWS=.../ha_bank/views -o .../porlock_ha/final.odb -o <each bank view>

Repair
------

The stage times the nets that it changes by placement estimates and every other net by the SPEF written with the input database. A fresh extraction is not used, because it rewrites the wires that it reads. On the first routed top a check of a 30 by 40 µm window found 1 violation before ``extract_parasitics`` and 33,805 after it (shorts, minimum area and spacing). The repair then read::

    eco before: worst setup 31.1 ps, worst hold -6.3 ps
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 11 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 148 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    eco: 164 cells new, resized or moved, 0 of them swapped in place; wires of 163 of 326 touched nets removed
    eco: 329 nets to route, clock rules of 344 kept nets set aside

Repair and legalization took 1.1 minutes.

Clock rules on kept wires
-------------------------

The earlier trial of the stage, on the first routed top, stopped the router after its fourth pass. Its first pass had read 3,531 violations and its second 955, of which 885 were metal spacing on M1 and M2. The trial took these for markers between kept wires and the supply rails that a check of the written database did not find. The markers of its first pass show the cause. 677 of them lie between a clock root net (``clknet_0_*`` and the row clocks below the clock gates) and VDD or VSS, at the clock pins of the cells next to the rails, and 149 more between such nets and signal wires on M2. Every one of those nets carries a ``CTS_NDR_*`` rule, which asks for 36 nm of spacing on M1 to M3 where the technology asks for 18 nm. The router relaxes such a rule near the pins only on the wires that it lays itself, and the database does not keep that mark. A fresh ``drt::check_drc`` of the trial's database after its first pass found no marker against a supply net, and sign-off's routing check uses the technology's rules alone.

The stage now sets aside the rules of the nets that keep their wires while the router runs and puts them back afterwards, and it no longer stops the router early. A net that the DRT-1231 path below reroutes gets its rule back before it is routed. The first pass then read 645 violations in 13 minutes, none of them on M1 or against a supply net:

===============  =====  =====  =====  =====  =====  =====
first pass       M2     V3     M3     M4     M5     M6
===============  =====  =====  =====  =====  =====  =====
short            130    0      71     117    8      10
end of line      82     0      67     28     11     7
metal spacing    17     0      22     3      1      1
cut spacing      0      25     0      0      0      0
===============  =====  =====  =====  =====  =====  =====

The table leaves out 18 cut spacing markers on V4, 1 on V6, 5 shorts on V2 and V4, and 21 markers of the recheck class.

Pin access during routing
-------------------------

The second pass stopped the router::

    [ERROR DRT-1231] Pin u_lane_cw/west_data\[146\]$_DFF_P_/D does not have access point
    eco: u_lane_cw/west_data\[146\]$_DFF_P_/D has no access point; wires of net10153 removed

The net on that pin (``net10153``, from the hold buffer ``hold10154``) had kept its wires, and the router appears to compute access points only for the pins of the nets that it routes (6,224 of the 117,172 cell pins). When a marker makes it reroute a kept net inside a pass, that net's pins have none. The stage's retry path removed the net's wires, gave its guides back and started the router again, which took pin access (5 minutes) and the first pass (14 minutes) again. That part worked. However, the second call began with the first call's 645 markers and ended its first pass at 1,290, exactly twice the first count in every class. It then read 693, 665 and 657, and between 657 and 931 in each of the remaining passes to the 64th, each pass taking 15 to 90 seconds. The cut spacing markers (25, 18 and 1) and the recheck markers stayed the same from the first call to the last pass. The first call's markers appear to stay in the router's list of the second call, where no pass finds them to clear, so from then on the count and the passes follow markers that the routing no longer has. After 100 minutes of routing the router's count was 776.

That run then failed when the router tried to write its marker report::

    [ERROR ODB-0269] Unable to open $::env(REPORTS_DIR)/eco_drc.rpt to write markers

The stage handed ``tee`` the router's command in braces, and ``tee`` runs it without substitution. The router therefore got the path unexpanded and stopped after its last pass, and nothing was written. The bank's stage has the same line but never left a marker, so the report was never written there. The command is now built as a list.

Results
-------

The stage was started a third time with both fixes. It is expected to meet DRT-1231 at the same pin, since its inputs are those of the second, and it was still routing when this record was written, so it has no figures after routing yet.

=============================  ===========================  ===========================
figure                         input (flow's final report)  after the ECO
=============================  ===========================  ===========================
setup, flow (SS)               +31.1 ps, TNS 0              not yet
hold, flow                     −7.3 ps at FF, 9 endpoints   not yet
slew over the limit            2 pins (place8040/Y 354 ps)  not yet
load over the limit            1 pin (24.3 fF of 23.0)      not yet
router violations              0                            776 (second call, see above)
=============================  ===========================  ===========================

Open and not checked:

* The stage has not yet completed on a top. Neither the flow's final report after the ECO nor ``signoff run signoff/porlock_ha.toml --only timing,drc,routing`` on its result was run.
* The DRT-1231 path restarts the router in the same session, and the second call inherits the first call's markers. The retry should run the router in a fresh OpenROAD session on a database written before routing, with the kept nets' guides and clock rules stored with it.
* A kept clock root now gets only the technology's spacing from the new wires routed next to it. Its own wires keep the spacing that the flow's route gave them.
* Each router call costs about 20 minutes on 3 threads before its second pass, because the first passes visit the whole die even for 329 nets.
