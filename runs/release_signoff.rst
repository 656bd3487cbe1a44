Release 1.0 clean-checkout make signoff
=======================================

``make signoff THREADS=10 SIGNOFF_RECORD=--record`` ran on a fresh clone of main at commit ``ad9844c``, with ``build/`` a link to an empty folder, so that both levels were built from committed files. It went through in 4 h 14 min and gave ``SIGNOFF PASS ha_bank`` and ``SIGNOFF PASS porlock_ha``. Commit ``ad9844c`` is release 1.0. ``runs/signoff.csv`` holds this run's figures.

The commit differs from the previous clean run's (``d12709a``, *Clean-checkout make signoff*) only in the top's ECO stage, whose route mode became the default and whose clock buffer for a far register is now fed one driver earlier, and in the flat timing report. The bank's databases came out byte for byte as in that run, and the top's flow and ECO steps printed the same figures as that run and as the route-mode trial on its database.

Steps
-----

Thread count 10 for every flow step, 4 for the top's swap step. The bank's sign-off ran at ``-j 4`` beside the top's build, and the top's at ``-j 6`` beside the simulations and the project's checks. For its first 1 h 40 min the machine also ran the route-mode trial and its sign-off, which slowed the bank's build.

=================================  ==========================================================
step                               result
=================================  ==========================================================
bank, synthesis to GDS             40 min; detailed route clean
bank, ECO route step               -50.2 to -6.6 ps setup, hold +8.4 ps (flow)
bank, ECO swap step                2 swaps (``_41881_``, ``_41935_`` to LVT), +3.2 ps setup,
                                   +8.4 ps hold (flow)
bank sign-off                      **SIGNOFF PASS ha_bank**: setup +3.2 ps (func SS), hold
                                   +8.4 ps (func FF), port skew 19.2 ps, IR 0.69% VDD and
                                   0.57% VSS
top, synthesis to placement        about 10 min
top, tree stage                    10 min; 4,503 hold buffers
top, global and detailed route     66 min; 14 hold buffers at global route, no overflow,
                                   detailed route clean
top, final report                  setup +26.0 ps, hold -5.6 ps (flow)
top, ECO route step                47 min; a clock buffer beside ``u_lane_cw/beat_header[0]``,
                                   fed from ``clknet_1_0__leaf_u_lane_cw/in_data_clk``; 112 hold
                                   buffers, 2 slew buffers, 2 cells resized; detailed route clean;
                                   setup -21.2 ps, hold +5.0 ps (flow)
top, ECO swap step                 3 hold buffers on ``ring_ccw_in_dhdr[22]`` to LVT
top sign-off                       **SIGNOFF PASS porlock_ha**, 29 min: setup +13.5 ps,
                                   hold +8.2 ps
=================================  ==========================================================

The swap step's closing line read ``worst setup -1155.6 ps``, as on the trial. That figure comes from the timer's worst-slack call after the step's path queries, and ``report_checks`` in the same session gives +8.1 ps (*Clean-checkout make signoff*, section The buffer fed one driver earlier). The final report's fresh timing and sign-off do not show it.

Sign-off
--------

Both runs ended in a pass, the bank's with 28 checks passed and the top's with 29 (``frozen``, ``antenna``, ``rebuilt`` and ``levels`` printed N/A at both levels, and ``record`` was written, not compared)::

    SIGNOFF PASS ha_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS porlock_ha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============================  ==============================  ==================================
item                           ha_bank                         porlock_ha
=============================  ==============================  ==================================
setup, func SS                 +3.2 ps, ``xdout_ready`` to     +13.5 ps, ``ring_ccw_in_dhdr[22]``
                               ``u_data.skid_data[0][253]``    to ``u_lane_ccw/first_free``
hold, func and shift FF        +8.4 ps (scan path)             +8.2 ps (scan path into
                                                               ``u_cfg/mem_stop[1]``)
port skew, SS                  19.2 ps (limit 55.6)            40.6 ps (limit 55.6)
clock slew at registers, TT    22.1 ps (limit 60)              30.7 ps (limit 60)
static IR drop, VDD and VSS    0.69% and 0.57% (limit 1%)      1.16% and 0.91% (limit 2%)
coverage, lines and branches   99.6% and 99.5%                 99.8% and 99.5%
mutants, all and control       30 of 30, 19 of 20              29 of 30, 20 of 20
power under the workload, TT   23.3 mW                         13.74 mW (banks by their views)
DRC                            0 beyond a stock block's        0 beyond a stock block's
                               classes (11,941 markers)        classes (64,552 markers)
=============================  ==============================  ==================================

At the top ``levels`` should have run. It printed N/A because the bank's ``[[macro]]`` gave a ``netlist`` key, which makes a macro a plain one, and with it the top's power analysis counted the banks at 0 mW, so the top's IR figure below leaves the banks' current out (*Release 1.0 rebuilt with the levels check*).

LVS traced every net of the top's GDS to its pins (38,519 nets, no open or short), and equivalence proved all 5,589 registers and 779 outputs of the top's final netlist against its synthesized one. The bench's twelve runs passed on the RTL and on the synthesized and final netlists at both levels.

Own checks
----------

``make signoff`` ends with an error, because ``make clock-skew`` fails against its aim. Every other check passed.

=============================  =====================================================================
check                          result
=============================  =====================================================================
scan flush                     pass: bank 3,829 flops, slice 20,905 on ten chains; the broken and
                               bypassed chains fail as they must
four-state reset               pass on the RTL and the final netlists; the planted fault fails
layout                         pass: bank utilization 52.9%, SLVT 17.1% (bank) and 15.7% (top),
                               aspect 1.026, channels 10.368 µm
IR split                       pass: 1.852% VDD and 1.476% VSS together (limit 3%)
idle power                     pass: 5.517 mW idle against 68.860 mW under the workload (8.0%)
flat timing                    pass in all four sessions: hold +4 ps func SS, +6 ps func FF,
                               +24 ps shift SS, +6 ps shift FF; setup +18 ps func SS; across a
                               bank edge setup +33 ps and hold +15 ps
clock skew                     fail: 56.5 ps at FF (296.0 to 352.5 ps) against the aim of 50;
                               82.0 ps at SS
=============================  =====================================================================

Hand-off figures
----------------

Run afterwards in the clone on the same databases (``make bank-arrivals check-ring-pins scan-chains latency-netlist cell-counts``): every target passed. The top's abstract holds all 1,556 ring pins in the committed order. The chains trace as above. The final netlists give 7 cycles of buffered read and 2 of credit return in each bank, against 9 and 4. The spine counts 29,025 cells synthesized and 37,065 placed, 115 more than the previous clean run because of the ECO's route step. The bank arrivals exceed the bank's budgets on 8 rows in func mode at SS and 7 in shift mode, while every bank pin keeps setup slack against the bank's view (*Porlock-HA integration notes*, section Arrivals at the bank pins).

What stays open
---------------

* Clock skew over the spine's registers and the banks' port registers is 56.5 ps at FF against the aim of 50 ps, and the top holds 4,629 hold buffers (4,503 from the tree stage, 14 from global route, 112 from the ECO) against the aim of fewer than 1,000. Three attempts missed both aims: the stock tree with the clock wires on M5 and the banks balanced against their views (53.4 to 58.3 ps), the ring input gates moved up the tree (fewer hold buffers, but sign-off's port skew failed at SS), and the designed tree (43.2 ps and 3,382 hold buffers, but sign-off's hold and one slew failed). ``clock-skew`` stays in ``signoff/pending`` with these figures.
* The top's ECO route step costs 47 minutes of detailed routing, because it routes the whole top again from its guides.
* The swap step's closing figure is wrong, and its cause in the timer was not found.
* The slice's Liberty views give clock-tree paths that disagree with the flat figures (at FF the longest, 142.3 ps, is shorter than the shortest, 258.7 ps), and ``make cell-counts`` finds 5,133 cells with hold-buffer names where the flow's logs count 4,629. Neither cause was found.
