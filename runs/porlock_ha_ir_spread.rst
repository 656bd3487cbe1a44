porlock_ha static drop with the banks' current spread
=====================================================

Since the top's ``levels`` check runs, sign-off's ``ir`` counts each bank with the 23.3 mW of its own run, and on the rebuilt release top it read 4.47% on VDD and 3.82% on VSS against the specification's 2% for the top (*Release 1.0 rebuilt with the levels check*). This record measures the drop with each bank's current where the bank takes it, and gives the mesh that brings it within the limit.

How sign-off places a bank's current
------------------------------------

Sign-off runs OpenROAD's PSM with the power of every instance. PSM gives each supply pin of an instance one node on M1 at the mean of its pin shapes' centres, and ties that node to the centre of every pin shape with 1 mΩ (``ir_network.cpp``, ``connection.h`` and ``ir_solver.cpp`` of OpenROAD's ``psm``). The bank has one VDD and one VSS pin, each of 17 M6 shapes 120 µm long, so its whole 33.3 mA enters at one node, which ``ir/VDD.voltage.csv`` lists once per bank (``u_bank0`` at 61.29, 200.697 µm, 0.668722 V). The star of 1 mΩ links shorts the 17 shapes together, which is optimistic, and the current enters at the middle of each shape, far from the top's straps, which is pessimistic. The real bank draws its current through the crossings of its M6 supply pins with the top's M7 straps.

The own check
-------------

``make ir-spread`` (``scripts/ir_spread.tcl``) reads sign-off's own power list, layer resistances, feed points and database from the top's sign-off folder. It disconnects each bank's supply pins, keeps their shapes as wires of the grid, and places one small load at each crossing of a bank's M6 pin with an M7 strap of the same net that has a via (187 for VDD in each bank, 187 or 204 for VSS), each with an equal share of the bank's power. It checks that every load appears at its crossing in PSM's voltage file and that PSM's total power equals the list's, and judges the worst drop against 2% for the top and, with the bank's own drop from its sign-off report, against 3% for both levels. ``make ir-spread-bad`` gives it a bank report at 3.1% on VDD and sees it fail.

Results
-------

On the rebuilt release top (``signoff run signoff/porlock_ha.toml --only power,ir``, then ``make ir-spread``) the spread current reads worse on VDD than sign-off's single node:

=========================  ==================  ==================
model                      VDD                 VSS
=========================  ==================  ==================
one node (sign-off)        4.47%               3.82%
spread over the crossings  6.42% (44.97 mV)    2.30% (16.13 mV)
=========================  ==================  ==================

The worst VDD point lies at ``u_bank0``'s outer corner (7.83, 243.90 µm). The VDD straps on M8 lay at 48.4 to 200.0 µm and those on M9 from 48.4 µm, one 1.6 µm strap of each rail every 50 µm, so the outer 44 µm of each bank were fed through the 0.544 µm M7 straps alone.

The mesh was judged on floorplans with the four banks alone, their current spread as above and the spine's cells left out (the spine's cells added 0.07% at the corner on the release top). Each rail's bumps stay on their 50 µm grid, which fixes one strap of each rail through every bump.

==============================================  ===========  ===========  ==================
M8 and M9 straps of each rail                   VDD spread   VSS spread   VDD on one node
==============================================  ===========  ===========  ==================
one every 50 µm, 1.6 µm (release 1.0)           6.36%        2.26%        not run
five every 50 µm, 1.6 µm                        2.12%        0.89%        not run
seven every 50 µm, 1.6 µm                       1.63%        0.71%        1.89%
seven every 50 µm, 2.0 µm                       1.29%        0.57%        1.67%
==============================================  ===========  ===========  ==================

A 2.4 µm strap stops pdngen (PDN-0107), since the technology LEF allows M8 at most 2 µm. The flow now draws seven 2 µm straps of each rail every 50 µm (``flow/porlock_ha/pdn.tcl``). Their spacing of 1.57 µm keeps the LEF's 1 µm for wide lines.

Weaknesses
----------

The check spreads each bank's current evenly over its crossings. The SRAMs concentrate it in the bank, and how it divides between crossings depends on the bank's own M1 to M5 mesh, which the top's solve does not see. The bank's sign-off takes its 17 M6 pins as ideal supplies, so neither level covers the spread of voltage across the bank's pins (up to about 38 mV inside ``u_bank0`` on the release grid). The sum of both levels adds worst drops found at different places, which is conservative. The figures rest on the specification's SRAM power and are estimates.
