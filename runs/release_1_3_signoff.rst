Release 1.3 clean-checkout make signoff
=======================================

Release 1.3 carries the RTL and constraints of *Bank and crossbar mends: trial and candidate builds* through a new build of both levels from the RTL. Its run is ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` in a fresh clone of ``f004d03`` with ``build/`` linked to an empty cache folder, started at 23:40 on 27 December. The checkout did not change while the run lasted. The bench of that commit ran in both sign-off runs; the bench of ``3a00cbc``, which follows the release and changes only the bench and its notes, is given under Bench after the release.

Run
---

Thread count 10 for every flow step. The bank's sign-off ran at ``-j 4`` beside the top's build, and the top's at ``-j 6`` beside the simulations and the project's checks. From 01:03 to 01:28 a CI run of ``3a00cbc`` shared the machine at the lowest priority.

=================================  ==========================================================
step                               result
=================================  ==========================================================
bank, synthesis to GDS             23:40 to 00:08, 28 min; detailed route clean
bank, ECO route step               23.2 min; 68 hold buffers; from −10.2 to +11.4 ps setup,
                                   +7.5 ps hold (flow)
bank, ECO swap step                no swap; +17.0 ps setup (flow)
bank views                         00:39 to 00:42, one session a corner
bank sign-off                      **SIGNOFF PASS ha_bank**, 39 min beside the top's build
top, synthesis to placement        00:42 to 00:49, timed by the budget view
top, tree stage                    5 min; 3,680 hold buffers; repair ended at +12.6 ps, short
                                   of its 60 ps margin (``u_bank3/xdout_ready``)
top, global route                  7 min; no overflow; 2 hold buffers; repair ended at +47.2 ps
                                   (``u_bank1/xdout_ready``)
top, detailed route                01:01 to 02:07, 66 min beside the bank's sign-off, clean
top, ECO route step                59.7 min, of which 58.9 min detailed routing; 92 hold
                                   buffers, 5 slew buffers; clean; from −7.2 to +4.6 ps setup,
                                   from −7.2 to +3.0 ps hold (flow)
top, ECO swap step                 no swap; setup +4.6 ps, hold +3.1 ps (flow)
top views                          03:17 to 03:23, one session a corner
top sign-off                       **SIGNOFF PASS porlock_ha**, 03:23 to 04:07, 43 min
=================================  ==========================================================

The bank reproduced the candidate bank of ``b915850`` (*Bank and crossbar mends*, section Candidate run): the same 27,348 synthesized and 30,725 placed cells, the same ECO figures and the same sign-off figures.

Sign-off
--------

Both levels passed, the bank with 28 checks and the top with 30::

    SIGNOFF PASS ha_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS porlock_ha: 30 passed; not applicable: frozen, antenna, rebuilt, record

``levels`` found the bank's own run under ``build/signoff/ha_bank`` to say PASS on the same GDS and RTL, and ``record`` wrote both runs' figures to ``runs/signoff.csv``.

=============================  ==============================  ==================================
item                           ha_bank                         porlock_ha
=============================  ==============================  ==================================
setup, func SS                 +17.0 ps                        +4.6 ps, ``u_rst/bank_rst_q[0]`` to
                                                               ``u_xbar/g_beat[2].data_q[12]``
hold, func and shift FF        +7.5 ps                         +2.6 ps, ``ring_cw_in_req[79]`` to
                                                               ``u_lane_cw/req_valid``
port skew, SS                  20.8 ps (limit 55.6)            26.3 ps (limit 55.6)
clock slew at registers, TT    22.1 ps (limit 60)              32.0 ps (limit 60)
static IR drop, VDD and VSS    0.69% and 0.56% (limit 1%)      1.71% and 1.76% (limit 2%), each
                                                               bank's current counted
coverage, lines and branches   99.6% and 99.5%                 99.8% and 99.5%
mutants, all and control       29 of 30, 19 of 20              29 of 30, 20 of 20
power under the workload, TT   23.5 mW                         109.0 mW (banks counted)
cells                          27,348 synthesized, 30,725      29,166 synthesized, 36,304 placed;
                               placed                          126,712 over both levels
DRC                            0 beyond a stock block's        0 beyond a stock block's
                               classes (12,338 markers)        classes (115,683 markers)
=============================  ==============================  ==================================

The bank's survivors were ``held[18]`` of ``bank_data`` stuck at 0 and the MEM_WRITE compare of ``work_direction``, and the top's the clock gate's enable of ``u_bank3``, which no port shows. The top's equivalence check rests four of its 19,133 compare points (``u_seq.nearly_full``) on 20,000 random cycles, as sign-off notes. The SRAM paths, power and IR drop are estimates, since the SRAMs' views are typical only and their power is the specification's.

Own checks
----------

The simulations and the project's checks run one after another beside the top's sign-off. The scan flush, the four-state reset simulations, ``make ordering-arrival``, ``make check-layout`` and ``make check-idle-power`` ran within the run. ``make flat-timing clock-skew bank-arrivals check-views ring-joint check-ir-split ir-spread`` followed there one after another. The same targets, with ``make check-ring-pins scan-chains``, were also run on the run's final databases in a second clone of ``f004d03`` whose ``build/`` held hard links to the run's files, before the run's own had ended, and gave the same figures. The run ended at 04:58, after 5 h 18 min, with ``make signoff`` failing as it must while a project check fails: ``make bank-arrivals`` and ``make ordering-arrival`` failed, and every other check passed.

=============================  =====================================================================
check                          result
=============================  =====================================================================
scan flush                     pass: bank 3,847 flops on 2 chains, slice on ten chains; the broken and
                               bypassed chains fail as they must
four-state reset               pass on the RTL and the final netlists; the planted fault fails
ordered requests, random       **miss**: 250 per 1,000 cycles on all 8 runs (seeds 1 to 4, memory at
arrival                        54 and 128 cycles) against 990, listed in ``signoff/pending``
layout                         pass: bank utilization 52.8%, SLVT 14.4% (bank) and 15.9% (top),
                               aspect 1.026, channels 10.368 µm
idle power                     pass: 5.565 mW idle against 73.428 mW under the workload (7.6%); a
                               bank 0.089 mW and 12.641 mW, the spine 5.208 mW and 22.865 mW
flat timing                    pass in all four sessions: hold +15 ps func SS, +4 ps func FF,
                               +15 ps shift SS, +4 ps shift FF; setup +5 ps func SS; across a bank
                               edge setup +44 ps and hold +26 ps
clock skew                     pass: 41.7 ps at FF (287.0 to 328.7 ps) against the aim of 50, bank
                               port registers 33.9 ps; 54.6 ps at SS
bank arrivals                  **fail** in shift mode: ``bank_rst`` 949 to 973 ps against 900 in
                               all four banks; the other 35 rows of shift mode and all 34 of func
                               mode within budget, ``xdout_grant`` the tightest (23 ps to spare)
views against flat timing      pass at SS, TT and FF: ring arcs within 0.5 ps, clock-tree paths
                               within 0.8 ps
ring joint                     pass in func and shift mode: the next slice's clock may come up to
                               60 ps later or 67 ps earlier, both set by hold at FF
IR split                       pass: 2.399% VDD and 2.325% VSS together (limit 3%)
IR with the banks' current     pass: 1.339% VDD and 1.109% VSS at the top, 2.032% and 1.673%
spread                         with the bank's own drop
ring pins, scan chains         pass: 1,556 ring pins in order; 3,847 bank and 5,589 spine flops on
                               chains
=============================  =====================================================================

``bank_rst`` comes in shift mode from ``rst_n`` through ``reset_ctl``'s reset mux in the spine, and its 900 ps in the bank's SDC count the 610 ps south-edge budget and the route of ``scan_in``, which holds with 136 ps to spare. The reset's way through the spine is longer. The bank's own arcs leave the input 8,397 ps of setup slack in the 10 ns shift cycle, and flat timing of both levels passes in shift mode, so the miss is one of budget, not of timing. It is listed in ``signoff/pending``. The hold rows of ``u_bank1`` that the trial top had read past the bank's promise hold on this top, with 25 ps to spare at ``cfg_error[0]`` in shift mode.

The clock skew, over its aim since release 1.0, passes on this top, and port skew at sign-off fell from 47.6 to 26.3 ps. The tree stage inserted 3,680 hold buffers, global route 2 and the ECO stage 92, by the flow's logs, still over the aim of fewer than 1,000.

Bench after the release
-----------------------

``3a00cbc`` adds two cases to the bench and changes nothing else (*Porlock-HA integration notes*, section Verification notes). ``+test=contention`` runs each bank's write-back bursts once more with no passing beat, so a bank that skips a cycle of reads leaves a data slot empty, and ``+test=errors`` runs its refused-lane section a second time with write-backs from the cw side held in entries 0 to 11 of bank 0, whose memory writes go out in the refused ccw lane. ``signoff run signoff/ha_bank.toml --only mutants`` on that commit catches 30 of 30 and 20 of 20 control mutants, where the release run's bench left ``held[18]`` of ``bank_data`` stuck at 0 and the MEM_WRITE compare of ``work_direction`` (entry 8) alive. ``signoff run signoff/porlock_ha.toml --only bench,coverage,mutants`` on it passes all 12 runs (12.6 s together) with 99.8% of lines and 99.5% of branches, and catches 29 of 30 and 20 of 20, the bank clock gate's enable of ``u_bank3`` still surviving. A CI run of that commit on a clean clone passed in 882 s.

What was not done
-----------------

``make latency-netlist`` and ``make cell-counts`` were not run on this release, so the buffered read and credit return latencies are the RTL's (7 and 2 cycles in sign-off's bench) and the hold buffers are counted from the flow's logs, not from the databases. Of the ECO route step's bank log in the run's folder only the figures above survive: the second clone's ``make`` found its own checkout newer than the run's results and started the bank's ECO route step again, whose log replaced the run's through the hard link before it was stopped, and it also rewrote that step's ``eco_before.spef``. No result that sign-off or the checks read was touched. The top closes with +4.6 ps of setup and +2.6 ps of hold at sign-off, thinner than release 1.2's, and no ECO beyond the flow's own stage was tried.
