Clean-checkout make signoff
===========================

``make signoff THREADS=10 SIGNOFF_RECORD=--record`` ran on a fresh clone of main with ``build/`` a link to an empty folder, so that every level was built from committed files: the bank to GDS and through its ECO stage, its views, its whole ``signoff run``, the top to GDS and through its ECO stage, its views, its whole ``signoff run``, the scan and reset simulations and the own checks. It was started three times on this RTL. The third run, at commit ``d12709a``, went through in 2 h 49 min and is the one that decides; it did not give SIGNOFF PASS at the top, so release 1.0 is not named.

First two starts
----------------

The first start (``46c346f``) was stopped after the bank's ECO stage. The bank's routed result before its ECO was the same as in the signed-off bank built step by step on 6 threads (``eco before: worst setup -50.2 ps, worst hold 4.3 ps``), but its ECO now ended at -6.6 ps::

    eco before: worst setup -50.2 ps, worst hold 4.3 ps
    eco: 1331 cells new, resized or moved; wires of 28831 nets removed
    eco: detailed routing left 0 violations
    eco after: worst setup -6.6 ps, worst hold 8.4 ps

The worst paths ran from ``xdout_ready`` into ``u_data.skid_data[0][*]`` (total -11.4 ps). The signed-off bank's ECO had reached +5.3 ps before ``eco.tcl`` set the flow's dont-use list, with 60 HB delay cells that the list now bars. Fix (``4aefb10``): the bank's ECO stage got a second step of threshold-voltage swaps on the routed result (``eco_swap.tcl``, which also gained a setup section: the cells of a path under 15 ps of setup go one step faster, slowest first, while hold keeps 10 ps). On that same result it swapped ``_41881_`` and ``_41935_`` from ``OR3x1_ASAP7_75t_R`` to ``_L``, which took the flow to +3.2 ps and sign-off's timing (``--only slack,electrical``) to setup +3.2 ps and hold +8.4 ps.

The second start (``4aefb10``) was stopped a few minutes in, when reading the target showed three faults of order: the idle-power check ran without the power runs it reads, the IR split would have read the top's sign-off report while that run was emptying its folder, and the top's sign-off could start before the bank's report, which its levels check reads, was written. Fix (``d12709a``): ``check-idle-power`` depends on ``power-idle``, the IR split runs after both sign-off runs, and the top's run waits for the bank's.

The deciding run
----------------

Thread count 10 for every flow step, 4 for the top's swap step; the bank's sign-off at ``-j 4`` beside the top's build, the top's at ``-j 6`` beside the simulations and own checks.

=================================  ==========================================================
step                               result
=================================  ==========================================================
bank, synthesis to GDS             32 min; detailed route 19 min, clean
bank, ECO route step               25 min; -50.2 to -6.6 ps setup, hold +8.4 ps (flow)
bank, ECO swap step                2 swaps, +3.2 ps setup, +8.4 ps hold (flow)
bank sign-off                      **SIGNOFF PASS ha_bank**, 17 min: setup +3.2 ps (func SS),
                                   hold +8.4 ps (func FF), IR 0.69% VDD and 0.57% VSS, DRC 0
                                   (11,941 stock-class markers), port skew 19.2 ps, clock latency
                                   282.7 ps at SS, coverage 99.6% / 99.5%, mutants 30 of 30 and
                                   19 of 20
top, synthesis to placement        7 min
top, tree stage                    7 min; 4,503 hold buffers
top, global route                  6 min; 14 hold buffers, no overflow, setup +61.1 ps (flow)
top, detailed route                49 min, clean
top, final report                  setup +26.0 ps, hold -5.6 ps (flow)
top, ECO swap step                 ``input827`` LVT to RVT for hold, ``u_xbar/_4904_`` and
                                   ``_4905_`` RVT to LVT for slew; hold -2.6 ps (flow)
top sign-off                       **SIGNOFF FAIL porlock_ha**, 29 min: setup +26.0 ps, hold
                                   -2.8 ps; slack, clocks and electrical failed, all else passed
=================================  ==========================================================

The top's sign-off failed three checks, each on one pin or endpoint::

    fail hold/func/FF: -0.002831 ns (at least 0), stop_id[4] to u_cfg/stop[4]$_DFF_P_/D; 1 of 12950 endpoints miss
    fail capacitance/func/FF: 1 pins over; worst u_lane_ccw/_5365_/Y 23.25 fF (at most 23.04)
    fail slew/func/TT: 104.52 ps (at most 60), u_lane_cw/beat_header[0]$_DFF_P_/CLK; 1 of 5589 pins over

(each also in shift mode, and the capacitance at SS and TT.) Causes, read from the routed database:

* The strap input ``stop_id[4]`` reaches ``u_cfg/stop[4]`` through a hold buffer and its input buffer, both already in RVT after the swap, so the swap step had no slower cell left; the path needs one more buffer.
* The tree builder put ``u_lane_cw/beat_header[0]``, placed at (129.5, 143.9) µm in the spine's centre, on the leaf of ``u_lane_cw``'s input data gate at (30.1, 107.5) µm, 135 µm away. Every other register of the top lies within 50 µm of its leaf driver (5,056 within 10 µm).
* ``u_lane_ccw/_5365_`` drives 1% over its capacitance limit after routing.

All three need a routed change, and none is at the top's setup path or a budget. The fourth top build, on the same flow with the older bank, had none of them: in its tree no register lies more than 50 µm from its leaf driver, and its ECO found slower cells for hold (``input824`` and ``input827``, LVT to RVT).

Own checks on the run's databases
---------------------------------

=============================  =====================================================================
check                          result
=============================  =====================================================================
scan flush                     pass: bank 3,829 flops, slice 20,905 on ten chains; the broken and
                               bypassed chains fail as they must
four-state reset               pass on the RTL and the final netlists; the planted fault fails
layout                         pass: bank utilization 52.9%, SLVT 17.1% (bank) and 15.8% (top),
                               aspect 1.026, channels 10.368 µm
IR split                       pass: 1.851% VDD and 1.475% VSS together
idle power                     pass: 5.517 mW idle against 68.832 mW under the workload (8.0%)
flat timing                    fail: hold -3 ps func SS, -2 ps func FF, -1 ps shift FF, with equal
                               totals; shift SS passes; setup +42 ps func SS; across a bank edge
                               setup +42 ps and hold +16 ps
clock skew                     fail: 58.3 ps at FF (297.3 to 355.6 ps) against the aim of 50;
                               82.7 ps at SS
=============================  =====================================================================

Run afterwards on the same databases (``make bank-arrivals check-ring-pins scan-chains latency-netlist cell-counts``): the ring pins match the committed order (1,556 pins), the chains trace as above, the final netlists give 7 cycles of buffered read and 2 of credit return in each bank, the spine counts 29,025 cells synthesized and 36,950 placed, and the bank arrivals exceed the bank's budgets on 8 port groups in func mode at SS (7 in shift) while every bank pin keeps positive slack.

What it decides
---------------

* The bank closes from a clean checkout with this flow; its margin is thin (+3.2 ps setup).
* The top does not: release 1.0 is not named. Its three sign-off misses are open in ``signoff/pending`` with these figures, together with flat timing and clock skew, which also miss on this run.
* The README's table gives this run's figures beside those of the fourth top build, which passed sign-off step by step.

ECO route step on the run's top
-------------------------------

To find whether a routed change closes the three misses, the route mode of the top's ECO stage was run afterwards on a link to this run's routed top (``make top-eco TOP_ECO_MODE=route`` from the working tree after ``76f8a5f``, 10 threads for the route step, 4 for the swaps). That mode now runs as the bank's does: repair and routing again from the guides in the variant ``eco_route``, then the swap step on its result in ``eco``. Before the repair it looks for registers more than ``ECO_CLOCK_REACH`` (60 µm) from their clock's leaf driver and gives each a ``BUFx4_ASAP7_75t_L`` of its own beside it, fed from that leaf. Only ``u_lane_cw/beat_header[0]`` was that far (135 µm; the next were 41 to 47 µm)::

    eco before: worst setup 26.0 ps, worst hold -10.3 ps
    eco: clock reach, u_lane_cw/beat_header\[0\]$_DFF_P_/CLK 135.0 um from its driver on clknet_leaf_13_u_lane_cw\/in_data_clk
    eco: 134 cells new, resized or moved; wires of 38260 nets removed
    eco: detailed routing left 0 violations
    eco: detailed route after 40.7 min
    eco after: worst setup -21.4 ps, worst hold 3.2 ps

Hold repair had put three buffers on the ring input ``ring_ccw_in_dhdr[22]``, whose path to ``u_lane_ccw/first_free`` then missed setup after routing. The swap step made those three LVT (``eco before: -28.2 ps`` as it read the routed result); its own closing report then printed ``worst setup -1156.8 ps``, a figure that the final report's fresh timing did not repeat (+12.0 ps, no slew, capacitance or fanout violator), and whose cause was not found.

Sign-off on that result (``signoff run signoff/porlock_ha.toml -j 8``, 22 minutes) read setup +14.0 ps and hold +7.3 ps, passed the register's clock slew and the capacitance, and passed DRC, LVS, equivalence and the function checks, so the three pending rows matched nothing, and failed the port skew that the new buffer caused::

    fail port_skew/func/SS/clk: 0.061443 ns (at most 0.05555), u_lane_cw/beat_header[0]$_DFF_P_/CLK at 0.5557, mean 0.4943; 1 of 1583 port registers over

The register's edge now comes 61.4 ps after the mean of the port registers at SS, through the 135 µm of wire to the new buffer and the buffer itself. The next attempt feeds that buffer from the leaf driver's input net, one driver earlier (about 30 ps at SS), and keeps the buffer beside the register. The route mode stayed optional until a run of it passed.

The buffer fed one driver earlier
---------------------------------

A probe on the same routed top (placement estimates for every net, one OpenROAD session per choice) timed the register's clock pin at SS three ways: 565.3 ps as routed, 610.3 ps behind a ``BUFx4_ASAP7_75t_L`` fed from the leaf net, and 551.4 ps behind the same buffer fed from ``clknet_1_0__leaf_u_lane_cw/in_data_clk``, the net that feeds the leaf driver (a ``BUFx8`` there gave 550.8 ps). It also showed why the first attempt could not have chosen its source: with one load pin, ``insert_buffer`` ignores ``-net`` and buffers that pin's own net. ``eco.tcl`` now inserts the buffer as before and then moves its input to the leaf driver's input net (``ad9844c``).

The route step and the swaps ran again on the clean run's routed top from the working tree at ``ad9844c`` (10 threads for the route step, 4 for the swaps; the route step shared the machine with the next clean run's bank build, so its detailed route took 59 min)::

    eco before: worst setup 26.0 ps, worst hold -10.3 ps
    eco: clock reach, u_lane_cw/beat_header\[0\]$_DFF_P_/CLK 135.0 um from its driver on clknet_leaf_13_u_lane_cw\/in_data_clk
    eco: clock reach, eco_clk_113406 fed from clknet_1_0__leaf_u_lane_cw\/in_data_clk
    eco: 138 cells new, resized or moved; wires of 38257 nets removed
    eco: detailed routing left 0 violations
    eco after: worst setup -21.2 ps, worst hold 5.0 ps

The swap step found the same three hold buffers on ``ring_ccw_in_dhdr[22]`` and made them LVT (``eco before: worst setup -29.0 ps``). Its closing line again read ``worst setup -1155.6 ps``. Instrumented copies of the step on the same database placed the figure: it appears after the setup section's path queries, ``report_checks`` in the same session then gives +8.1 ps on the worst path of ``clk`` and +500.1 ps on the reset's ``max_delay``, and the three swaps made directly, without those queries, give +8.1 ps from the same call. The figure comes from the timer's worst-slack call in that session, which no decision of the step reads (the setup and hold sections read endpoint and pin slacks); its cause inside the timer was not found.

Sign-off on that result (``signoff run signoff/porlock_ha.toml -j 8``, 32 min beside the clean run's build) gave ``SIGNOFF PASS porlock_ha``: 30 checks passed, and frozen, antenna, rebuilt and levels printed N/A. The top's ``levels`` was N/A only because the bank's ``[[macro]]`` gave a ``netlist`` key (*Release 1.0 rebuilt with the levels check*).

=============================  ===============================================================
item                           result
=============================  ===============================================================
setup                          +13.5 ps, func SS, ``ring_ccw_in_dhdr[22]`` to
                               ``u_lane_ccw/first_free``
hold                           +8.2 ps, func FF, ``u_xbar/xreq_line[8]`` to
                               ``u_cfg/mem_stop[1]`` (scan input)
port skew                      40.6 ps at SS (limit 55.6), ``u_lane_cw/out_data[67]`` early;
                               ``u_lane_cw/beat_header[0]`` no longer the worst
clock slew at registers        30.7 ps at TT (limit 60)
slew, capacitance              319.4 ps of 320 at ``u_xbar/_4902_/Y`` (SS); 21.54 fF of 23.04
                               at ``u_lane_ccw/_5283_/Y``
cell area                      5,208.1 µm²
=============================  ===============================================================

The project's checks on that top with the run's bank (``make flat-timing clock-skew``):

=============================  ===============================================================
check                          result
=============================  ===============================================================
flat timing                    pass in all four sessions: hold +4 ps func SS, +6 ps func FF,
                               +24 ps shift SS, +6 ps shift FF; setup +18 ps func SS; across a
                               bank edge setup +33 ps and hold +15 ps
clock skew                     fail: 56.5 ps at FF (296.0 to 352.5 ps, all in the spine), 82.0 ps
                               at SS, against the aim of 50
=============================  ===============================================================

Flat timing's miss on the clean run had been the same strap path as sign-off's: a flat session at FF on the clean run's databases that lists the worst endpoints (as ``flat_timing.tcl`` now does) named ``stop_id[4]`` to ``u_cfg/stop[4]`` at -2.4 ps, which the route step's hold repair cleared. The route mode became the default in ``ad9844c``, and the three pending rows that it cleared were removed there.
