porlock_ha first route and sign-off run
=======================================

The top of the spine congestion run (RTL of commit ``806166f``, 62.1 µm spine, the views of the bank's second route) was routed from its clean global route with ``-droute_end_iter 8`` on 10 threads. Detailed routing ended clean in its seventh pass, after 93 minutes::

    [INFO DRT-0199]   Number of violations = 16758.
    [INFO DRT-0199]   Number of violations = 2637.
    [INFO DRT-0199]   Number of violations = 1908.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The violations of the first passes lay in the spine's centre (x = 75 to 175 µm, y = 100 to 150 µm), where M2 end-of-line keep-outs and M3 spacing made up most of them. The route holds 557,381 µm of wire and 458,538 vias. The flow's fill, final report and GDS stages took 4 minutes; the GDS takes the four banks from the bank's own GDS, first from its first ECO and then, merged again, from the final one (*ha_bank ECO on the routed database*).

A whole ``signoff run signoff/porlock_ha.toml`` then ran at commit ``fab62f4``, whose spine RTL is the one routed here (the data-slot precedence came after it).

The whole run ended ``SIGNOFF FAIL`` with 25 checks passed. LVS, routing, the grid, the macros' views, clocks, crossings, equivalence, the bench on RTL and netlist, coverage and mutants passed. DRC passed on the 130 of 650 windows that the deck sampled (68,189 markers lie in the 17 rule classes that stock blocks break too), the clocks met their slew (47 ps) and port-skew (32 ps) limits with 465 ps of latency, and static IR drop was 1.67% on VDD and 1.36% on VSS against 2.0%, with the bumps as feed points on the M9 straps. The run wrote the top's rows of ``runs/signoff.csv``. The misses are timing, two slews, and the goals of that spine (987 ordered and 985 beats out per 1,000 cycles), which its open list carried::

    fail setup/func/SS: -0.057978 ns (at least 0), u_bank3/xdout_valid to u_xbar/g_beat[1].data_q[129]$_DFF_P_/D; 392 of 12892 endpoints miss, by 6.303 ns in all
    fail hold/func/SS: -0.008127 ns (at least 0), stop_id[3] to u_cfg/stop[3]$_DFF_P_/D; 1 of 12890 endpoints miss, by 0.008127 ns in all
    fail slew/func/SS: 2 pins over; worst place9190/Y 0.3447 ns (at most 0.32), place9200/Y 0.3237 ns (at most 0.32)

The setup path leaves bank 3's ``xdout_valid`` 507 ps after the bank's clock pin and runs through the crossbar's grant into the clockwise lane's insertion select, whose two drivers carry fanouts of 49 and 52, and back to the crossbar's beat data registers::

     1   12.5678    0.0818    0.5075    0.7314 ^ u_bank3/xdout_valid (ha_bank)
    49   51.5302    0.0965    0.0616    1.0280 ^ u_lane_cw/_3239_/Y (INVx8_ASAP7_75t_SL)
    52   49.2020    0.0778    0.0988    1.1268 ^ u_lane_cw/place9027/Y (BUFx10_ASAP7_75t_L)
     1   24.0797    0.1998    0.1658    1.2927 ^ u_lane_cw/_4425_/Y (AO21x2_ASAP7_75t_R)
     2   30.7481    0.1432    0.1002    1.3928 ^ u_lane_cw/place8387/Y (BUFx3_ASAP7_75t_L)

The AO21x2 drives 24 fF at a 200 ps slew, a long wire for a lane-select net. The flow had timed these paths as met at global route. Sizing on the routed top could win part of the 58 ps, but the select's reach across the spine is the cause, so the path goes to the next top build, with the spine's placement or its RTL looked at. The hold miss is the static strap ``stop_id[3]``, which reaches ``u_cfg/stop[3]`` through one buffer while that register's clock arrives 44 ps after the mean from which the port budgets count. The first run, with the bank's views from its first ECO, had also failed shift-mode setup on the reset bypass (−166 ps on 426 endpoints against a bound of 1,111 ps), which now uses one period of the mode's clock, and the ``macros`` check, since that ECO's abstract began its obstructions 36 nm further east than the one the top was built with; the final ECO's abstract matches.

The spine's tree spreads its registers' clock arrivals from about 280 to 390 ps at FF (a hold report on the global-route database), and hold repair put in 8,232 buffers. Their chains end at about 2,700 scan inputs in the snoop queues, response tables, crossbar and lanes, and at about 700 ring input registers of the lanes. That skew, not the logic, sets the spine's hold work, and the tree needs balancing before the next build.

Own checks on the same databases:

============================  ============================================================  ======
check                         result                                                        status
============================  ============================================================  ======
flat timing, func SS          setup −41 ps (TNS −2.9 ns), hold −17 ps                       fail
flat timing, func FF          setup +258 ps, hold a fraction of a ps under 0                fail
flat timing, shift SS         setup +8.66 ns, hold −4 ps                                    fail
flat timing, shift FF         setup +9.15 ns, hold +1 ps                                    pass
across a bank edge            hold +81 ps at SS, +25 ps at FF; setup as the worst path      \-
scan flush                    10 chains, 20,875 scan flops, all on a chain                  pass
layout, top                   aspect 1.026, channels 10.368 µm, SLVT 15.1% of 39,902 cells  pass
idle power                    5.5 mW idle against 70.7 mW (7.8%)                            pass
IR split                      VDD 0.70% + 1.67% = 2.37%, VSS 0.57% + 1.36% = 1.93%          pass
============================  ============================================================  ======

The flat worst setup path is the one sign-off found, 17 ps better because flat timing reads the bank's own netlist and parasitics instead of its Liberty view. The flat run first counted 1,404 drivers without parasitics: the clock tree's dummy loads, which drive no net, and the header SRAMs' unused read bits, whose nets reach no other pin. The script now leaves such drivers out and still fails on any other.
