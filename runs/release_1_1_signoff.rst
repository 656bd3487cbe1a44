Release 1.1 clean-checkout make signoff
=======================================

Release 1.1 is to be the commit whose clean-checkout ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` gives ``SIGNOFF PASS`` at both levels with the project's checks passing or listed. Four runs were started, each from a clone of the repository with ``build/`` linked to an empty cache folder. The fourth, from ``0848625``, gives release 1.1: ``SIGNOFF PASS`` at both levels, and every project check passing but ``make clock-skew``, whose miss is listed with four attempts in ``signoff/pending``.

First run, stopped
------------------

The first run started from ``3c430e9``. While its bank was being routed, its checkout was moved forward to ``5c7039f`` (the views' slew tables) and then to ``07a6d36`` (``scan_in`` back to 350 ps in func mode), on the reasoning that neither commit changed a file that the bank's flow had read in its own mode. The second commit changed ``constraints/ha_bank.sdc``, on which the bank's ECO route step depends, after that step had written its result. The top's build then found the step out of date and ran it again at 4 threads in place of 10, while the bank's sign-off, started in the background, read the same results. That sign-off gave ``SIGNOFF PASS ha_bank`` with the new SDC (setup +3.2 ps, hold +8.4 ps), but the run no longer came from one checkout, and it was stopped in the bank's second ECO route step. A checkout must not change while its run lasts.

The bank of both runs reproduced the bank of release 1.0 exactly up to routing: ``base/6_final.v`` and ``base/5_route.odb`` have the same checksums as those of the release 1.0 rebuild at 10 threads.

Second run, ended in routing
----------------------------

The second run started from a clean clone of ``144fbd4`` at 05:04 and shared the machine with the trial top's ECO stage at 4 threads from 05:32 to 07:17. Its bank signed off (``SIGNOFF PASS ha_bank``, setup +3.2 ps, hold +8.4 ps, power 23.301 mW), and its top's tree stage (3,871 hold buffers) and global route (no overflow, 176 hold buffers) ran. It ended in the top's detailed routing, at 90% of the first pass, when every process on the machine was stopped.

Third run, from ``c9d86fb``
---------------------------

The third run started from a clean clone of ``c9d86fb`` at 07:32 and ran alone. ``c9d86fb`` differs from ``144fbd4`` only in documents and ``signoff/pending``. It ended at 11:33, after 4 h 1 min, with exit status 2. The bank's ``base/6_final.v`` and every bank view except the SPEF and GDS, whose headers carry a date, have the same checksums as those of the second run, and the top's tree stage and global route inserted the same 3,871 and 176 hold buffers.

Thread count 10 for every flow step, 4 for the top's swap step. The bank's sign-off ran at ``-j 4`` beside the top's build, and the top's at ``-j 6`` beside the simulations and the project's checks.

=================================  ==========================================================
step                               result
=================================  ==========================================================
bank, synthesis to GDS             07:32 to 08:05, 33 min; detailed route clean
bank, ECO route step               21.5 min; 60 hold buffers; -6.6 ps setup, +8.4 ps hold (flow)
bank, ECO swap step                2 swaps (``_41881_``, ``_41935_`` to LVT), +3.2 ps setup,
                                   +8.4 ps hold (flow), as in release 1.0
bank views                         08:36, the clock-tree paths as tables over the slew at ``clk``
bank sign-off                      **SIGNOFF PASS ha_bank**, 16 min: setup +3.2 ps (func SS),
                                   hold +8.4 ps (func FF), port skew 19.2 ps, IR 0.69% VDD and
                                   0.57% VSS, power 23.301 mW
top, synthesis to placement        08:36 to 08:42, 6 min, timed by the budget view
top, tree stage                    4 min; 3,871 hold buffers; repair ended at +4.2 ps, short
                                   of its 60 ps margin (``u_bank0/xdout_ready``)
top, global route                  6 min; no overflow; 176 hold buffers; repair ended at
                                   +28.7 ps, short of its margin (``u_bank0/xdout_ready``)
top, detailed route                44 min, clean
top, final report                  setup +48.4 ps, hold -0.6 ps (flow, the bank's own arcs)
top, ECO route step                49.9 min, of which 48.4 min detailed routing; a clock buffer
                                   beside ``u_lane_ccw/out_beat_header[2]`` (133.0 µm from its
                                   leaf driver); 45 hold buffers, 4 slew buffers; detailed
                                   route clean; setup +38.5 ps, hold +6.4 ps (flow)
top, ECO swap step                 no swap; setup +42.7 ps, hold +5.6 ps (flow)
top sign-off                       **SIGNOFF FAIL porlock_ha**, 32 min: 30 checks passed, among
                                   them ``levels`` and ``ir``; ``record`` failed on a row of
                                   ``signoff/pending`` under which nothing failed
=================================  ==========================================================

By the flow's logs the top added 4,092 hold buffers (3,871 at the tree stage, 176 at global route, 45 in the ECO). ``make cell-counts`` run on each stage's database finds 3,871 after the tree stage, 4,242 after global route and 4,287 after the ECO's route step: the resizer's hold repair at global route started a second pass after 195 buffers and its closing line (RSZ-0032) counts the second pass alone, as it did in release 1.0's run after 504 buffers. The databases' 4,287 is the count, against 5,133 for release 1.0. The swap step's closing line printed the worst path's slack, +42.7 ps, which the final report of the ECO stage also gives (+43.9 ps in its own session).

Sign-off
--------

The bank passed with 28 checks. The top failed on ``record`` alone::

    SIGNOFF PASS ha_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL porlock_ha (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

``signoff/pending`` of ``c9d86fb`` held a row ``porlock_ha:record:power_mw``, written for runs that compare the top's power with the 13.736 mW that release 1.0 recorded. With ``--record`` the figures are written and not compared, so nothing failed under the row, and sign-off fails a row under which nothing fails. The row ``porlock_ha:ir`` was also left with nothing under it, since the top's ``ir`` passed (1.69% on VDD, 1.74% on VSS); sign-off notes that case without failing. Both rows are removed, with ``check-views``, ``check-ir-split`` and ``ir-spread``, which passed in this run. Every other check of the top passed. ``levels`` found the bank's own run under ``build/signoff/ha_bank`` to say PASS on the same GDS and RTL, and ``all_levels_cells`` is 128,146.

=============================  ==============================  ==================================
item                           ha_bank                         porlock_ha
=============================  ==============================  ==================================
setup, func SS                 +3.2 ps, ``xdout_ready`` to     +42.8 ps, ``ring_cw_in_dhdr[18]``
                               ``u_data.skid_data[0][253]``    to ``u_lane_cw/second_free``
hold, func and shift FF        +8.4 ps (scan path)             +5.9 ps, ``stop_id[4]`` to
                                                               ``u_cfg/stop[4]``
port skew, SS                  19.2 ps (limit 55.6)            47.7 ps (limit 55.6)
clock slew at registers, TT    22.1 ps (limit 60)              30.4 ps (limit 60)
static IR drop, VDD and VSS    0.69% and 0.57% (limit 1%)      1.69% and 1.74% (limit 2%), each
                                                               bank's 23.3 mW counted
coverage, lines and branches   99.6% and 99.5%                 99.8% and 99.5%
mutants, all and control       30 of 30, 19 of 20              29 of 30, 20 of 20
power under the workload, TT   23.3 mW                         106.96 mW (banks counted)
DRC                            0 beyond a stock block's        0 beyond a stock block's
                               classes (11,941 markers)        classes (115,582 markers)
=============================  ==============================  ==================================

The top's DRC markers rose from 64,552 on release 1.0 to 115,582, all in the 17 classes that stock blocks break too, on the same 130 of the die's 650 windows. Counted by rule in the marker files of this run and of the release 1.0 rebuild at ``7e21194`` (also 64,552), the rise lies in one rule: V7.M8.AUX.2, which asks a V7 cut to be exactly as wide as the M8 wire above it, went from 6,973 to 58,585 markers, and no other rule moved by more than 431. The new markers are 32 nm squares in columns about 1.95 µm tall at the 7.143 µm pitch of the M8 straps: the cuts of the V7 arrays under the 2 µm M8 straps of the denser mesh, which has more crossings with the M7 straps than the old one.

Own checks
----------

``make signoff`` ended with an error, because ``make clock-skew`` failed against its aim and ``make bank-arrivals`` found one row over budget. Every other check passed.

=============================  =====================================================================
check                          result
=============================  =====================================================================
scan flush                     pass: bank 3,829 flops, slice 20,905 on ten chains; the broken and
                               bypassed chains fail as they must
four-state reset               pass on the RTL and the final netlists; the planted fault fails
layout                         pass: bank utilization 52.9%, SLVT 17.1% (bank) and 18.9% (top),
                               aspect 1.026, channels 10.368 µm
idle power                     pass: 5.481 mW idle against 68.913 mW under the workload (8.0%)
flat timing                    pass in all four sessions: hold +7 ps func SS, +3 ps func FF,
                               +26 ps shift SS, +5 ps shift FF; setup +49 ps func SS; across a
                               bank edge setup +81 ps and hold +30 ps
clock skew                     fail: 55.0 ps at FF (289.3 to 344.3 ps) against the aim of 50;
                               85.2 ps at SS
bank arrivals                  fail in func mode: ``xdout_control`` 765.4 ps at
                               ``u_bank2/xdout_valid`` against 761; every other row of 32 within
                               budget; shift mode: 31 rows, none over budget
views against flat timing      pass at SS, TT and FF: ring arcs within 0.6 ps, clock-tree paths
                               within 1.5 ps (the shortest at SS, falling edge)
ring joint                     pass at skew 0 and at the limits: the next slice's clock may come
                               up to 54 ps later or 63 ps earlier, both set by hold at FF
IR split                       pass: 2.386% VDD and 2.309% VSS together (limit 3%)
IR with the banks' current     pass: 1.322% VDD and 0.664% VSS at the top, 2.016% and 1.229%
spread                         with the bank's own drop
=============================  =====================================================================

Run afterwards in the clone on the same databases, ``make check-ring-pins scan-chains latency-netlist`` passed (7 cycles of buffered read and 2 of credit return in each bank of the final netlists), and ``make ring-joint-bad`` failed as it must, on cw hold with −0.9 ps at a skew of +55 ps and on ccw hold with −0.3 ps at −64 ps. ``make cell-counts`` gave the counts of *Porlock-HA design plan*, section Cell counts, and, run on each stage's database, the hold buffers below.

The row over budget
-------------------

The path runs from ``u_bank2/xdout_valid`` through the crossbar's grant and the counter-clockwise lane's insertion select to ``u_xbar/g_beat[0].data_q[1]``. Its slack against the bank's own arc is +79 ps, so sign-off, which times that arc, passes it. Against the budget, which lets the bank's output come 761 ps before the end of the cycle after the bank's mean clock arrival, the path takes 4.4 ps too many. The flow's routed top (``final.v`` and ``final.spef``, before the ECO stage) read 777.2 ps at the same pin, 16.2 ps over, and the ECO stage's routing brought it back by 12 ps. The flow times the banks by the budget view up to routing, and at global route no path had less than +28.7 ps by the flow's estimates (the worst at ``u_bank0/xdout_ready``), so this path lost at least 45 ps between those estimates and the extracted wires of detailed routing. The ECO stage timed the bank's own arcs, against which the path had 68 ps of slack, and had nothing to repair there. The trial top of *porlock_ha with the bank budgets in the flow*, which had no ECO stage, read 731 ps at ``xdout_control``.

The ECO stage against the budgets
---------------------------------

The ECO stage's repair and swap steps now time the banks by the same budget view as the flow up to routing, and the route step's setup repair keeps 10 ps of margin (``flow/porlock_ha/top.mk``); the final reports, the views and sign-off still time the bank's own arcs. It was tried on this run's routed top: a copy of the run's ``porlock_ha`` folder, with the run's bank views, through ``make top-eco top-views`` at the same thread counts.

==================================  ==============================  ==============================
figure                              the run's ECO (own arcs)        ECO against the budgets
==================================  ==============================  ==============================
setup repair                        nothing to repair               21 cells resized (18 up, 3 to
                                                                    a faster Vt), 1 pin swap, on
                                                                    12 endpoints
hold buffers, clock buffer          45, 1                           45, 1
detailed route in the route step    48.4 min, clean                 51 min, clean
closing line of the route step      setup +38.5 ps, hold +6.4 ps    setup −3.0 ps against the
                                    (own arcs)                      budgets, hold +6.0 ps
swap step                           no swap                         no swap
final report, own arcs              setup +43.9 ps                  setup +42.8 ps
``xdout_control``, bank arrivals    765.4 ps, 4.4 ps over           750 ps, 11 ps to spare
bank arrivals, rows over            1 of 32 func, 0 of 31 shift     none in either mode
==================================  ==============================  ==============================

At ``u_bank2/xdout_valid`` the flow's timing with the budget view reads about 14 ps more pessimistic than ``make bank-arrivals``: −29.9 ps against −16.2 ps over budget before the ECO, and −3.0 ps against +11 ps after it. The worst path through that pin, timed in ``sta`` with the budget view on the trial's ECO result, shows why. The view's clock-to-output arc is the budget's, 567.3 ps, and the path starts it from the late arrival of the clock at ``u_bank2/clk``, 225.1 ps, while the budget and ``make bank-arrivals`` count from the mean of the early and late arrivals there, 211.1 ps (197.1 ps early). Both read the same required time at the pin, 789.4 ps, pessimism removal included. The budget view is thus 14.0 ps more pessimistic on an output than the budget itself, half the spread that the derates give the top's tree at the bank's ``clk`` pin, and errs on the safe side. On the trial's ECO result, ``signoff run signoff/porlock_ha.toml`` (with ``signoff/pending`` of ``6821431``, and the bank's sign-off of this run as the ``levels`` report) gave ``SIGNOFF PASS porlock_ha`` with 31 checks passed: setup +40.2 ps at SS, hold +4.6 ps at FF (``stop_id[4]``), port skew 47.7 ps, IR 1.69% and 1.74%. Flat timing passed in all four sessions (hold +3 ps at worst, setup +47 ps, across a bank edge +81 and +30 ps), ``make check-views`` passed at all three corners, and ``make clock-skew`` read 55.4 ps at FF. The trial is not a clean-checkout run: its flow stages before the ECO are the run's own.

Fourth run, from ``0848625``: release 1.1
-----------------------------------------

The fourth run started from a clean clone of ``0848625`` at 13:30 and ran alone. ``0848625`` differs from ``c9d86fb`` in the ECO stage's repair and swap steps, which time the banks by the budget view with 10 ps of setup margin (``3cb273c``), in ``signoff/pending`` and in documents. It ended at 18:02, after 4 h 2 min, with exit status 2, from ``make clock-skew`` alone. Thread counts were those of the third run.

The bank and the top's flow up to its final report repeated the third run exactly: the bank's ``eco/6_final.v`` and the top's ``final.v`` have the third run's checksums, and the bank's sign-off gave the same figures. The top's ECO stage repeated the trial of section The ECO stage against the budgets exactly: its ``eco/6_final.v`` has the trial's checksum.

=================================  ==========================================================
step                               result
=================================  ==========================================================
bank, synthesis to GDS             13:30 to 14:02, 32 min; detailed route clean
bank, ECO route and swap steps     to 14:31; 2 swaps to LVT; +3.2 ps setup, +8.4 ps hold
bank views                         14:38
bank sign-off                      **SIGNOFF PASS ha_bank**, 14:57: setup +3.2 ps (func SS),
                                   hold +8.4 ps (func FF), port skew 19.2 ps, IR 0.69% VDD and
                                   0.57% VSS, power 23.301 mW
top, synthesis to global route     14:38 to 14:58; 3,871 and 176 hold buffers by the logs, as
                                   in the third run
top, detailed route and final      to 15:51; setup +48.4 ps (flow, the bank's own arcs)
top, ECO route step                55.8 min, of which 54.7 min detailed routing; the clock
                                   buffer beside ``u_lane_ccw/out_beat_header[2]``; setup
                                   repair against the budgets from −29.9 to −3.0 ps, 45 hold
                                   buffers, 4 slew buffers, 79 cells new, resized or moved;
                                   detailed route clean
top, ECO swap step                 no swap; −3.0 ps against the budgets, hold +5.0 ps (flow)
top, final report                  setup +42.8 ps (the bank's own arcs)
top views                          17:04
top sign-off                       **SIGNOFF PASS porlock_ha**, 17:45, 30 checks passed
=================================  ==========================================================

Sign-off::

    SIGNOFF PASS ha_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS porlock_ha: 30 passed; not applicable: frozen, antenna, rebuilt, record

=============================  ==============================  ==================================
item                           ha_bank                         porlock_ha
=============================  ==============================  ==================================
setup, func SS                 +3.2 ps, ``xdout_ready`` to     +40.2 ps, ``ring_cw_in_dhdr[18]``
                               ``u_data.skid_data[0][253]``    to ``u_lane_cw/second_free``
hold, func and shift FF        +8.4 ps (scan path)             +4.6 ps, ``ring_cw_in_req[78]``
                                                               to ``u_lane_cw/req_payload[77]``
port skew, SS                  19.2 ps (limit 55.6)            47.7 ps (limit 55.6)
clock slew at registers, TT    22.1 ps (limit 60)              30.4 ps (limit 60)
static IR drop, VDD and VSS    0.69% and 0.57% (limit 1%)      1.69% and 1.74% (limit 2%), each
                                                               bank's 23.3 mW counted
coverage, lines and branches   99.6% and 99.5%                 99.8% and 99.5%
mutants, all and control       30 of 30, 19 of 20              29 of 30, 20 of 20
power under the workload, TT   23.3 mW                         106.96 mW (banks counted)
cells over both levels         -                               128,146 (``levels`` passes)
DRC                            0 beyond a stock block's        0 beyond a stock block's
                               classes (11,941 markers)        classes (115,355 markers)
=============================  ==============================  ==================================

``signoff run`` with ``--record`` wrote the figures to ``runs/signoff.csv`` and compared none, so ``record`` does not apply in this run. ``signoff/pending`` of ``0848625`` held two rows, both for the project's checks (``clock-skew`` and ``bank-arrivals``), which sign-off does not read.

Own checks of the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended with an error because ``make clock-skew`` failed against its aim. Every other check passed, ``make bank-arrivals`` among them.

=============================  =====================================================================
check                          result
=============================  =====================================================================
scan flush                     pass: bank 3,829 flops, slice 20,905 on ten chains; the broken and
                               bypassed chains fail as they must
four-state reset               pass on the RTL and the final netlists; the planted fault fails
layout                         pass: bank utilization 52.9%, SLVT 17.1% (bank) and 18.9% (top),
                               aspect 1.026, channels 10.368 µm
idle power                     pass: 5.480 mW idle against 68.917 mW under the workload (8.0%)
flat timing                    pass in all four sessions: hold +5 ps func SS, +3 ps func FF,
                               +25 ps shift SS, +5 ps shift FF; setup +47 ps func SS; across a
                               bank edge setup +81 ps and hold +30 ps
clock skew                     fail: 55.4 ps at FF (289.5 to 345.0 ps) against the aim of 50;
                               85.9 ps at SS
bank arrivals                  pass: 32 rows in func mode and 31 in shift mode, none over budget;
                               ``xdout_control`` 750 ps at ``u_bank2/xdout_valid`` against 761
views against flat timing      pass at SS, TT and FF: ring arcs within 0.8 ps, clock-tree paths
                               within 1.5 ps (the shortest at SS, falling edge)
ring joint                     pass at skew 0 (setup +304.0 ps, hold +54.1 ps) and at the
                               limits: the next slice's clock may come up to 54 ps later or
                               64 ps earlier, both set by hold at FF
IR split                       pass: 2.386% VDD and 2.309% VSS together (limit 3%)
IR with the banks' current     pass: 1.322% VDD and 0.663% VSS at the top, 2.016% and 1.228%
spread                         with the bank's own drop
=============================  =====================================================================

Run afterwards in the clone on the same databases, ``make check-ring-pins scan-chains latency-netlist cell-counts`` passed: all 1,556 ring pins in the abstract in their committed order, every scan flop on a chain at both levels, and 7 cycles of buffered read and 2 of credit return in each bank of the final netlists. ``make cell-counts`` gave the counts of the third run, with six fill cells fewer at the top (68,957); the top's final database holds 4,287 hold buffers (3,871 after the tree stage, 4,242 after global route, counted in each stage's database), 3,677 repair buffers and the ECO's clock buffer ``eco_clk_112847``. ``make ring-joint-bad`` failed as it must, on cw hold with −0.9 ps at a skew of +55 ps and on ccw hold with −0.8 ps at −65 ps.

The README's layout picture is written from this run's ``eco/6_final.odb``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``ad9844c``)
     - run of ``c9d86fb``
     - release 1.1 (``0848625``)
   * - bank sign-off
     - PASS, +3.2 / +8.4 ps
     - PASS, +3.2 / +8.4 ps
     - PASS, +3.2 / +8.4 ps
   * - top sign-off
     - PASS, ``levels`` not run
     - FAIL on ``record`` alone, ``levels`` PASS
     - PASS, ``levels`` PASS
   * - top setup, func SS
     - +13.5 ps
     - +42.8 ps
     - +40.2 ps
   * - top hold, FF
     - +8.2 ps
     - +5.9 ps
     - +4.6 ps
   * - port skew at the top, SS
     - 40.6 ps
     - 47.7 ps
     - 47.7 ps
   * - clock skew, FF and SS
     - 56.5 and 82.0 ps
     - 55.0 and 85.2 ps
     - 55.4 and 85.9 ps
   * - top hold buffers, databases
     - 4,503 + 518 + 112 = 5,133
     - 3,871 + 371 + 45 = 4,287
     - 3,871 + 371 + 45 = 4,287
   * - top IR drop, banks counted
     - 4.47% and 3.82% (rebuilt release top; 1.16% and 0.91% with the banks at 0 mW)
     - 1.69% and 1.74%
     - 1.69% and 1.74%
   * - IR with the current spread
     - 6.42% and 2.30% (rebuilt)
     - 1.32% and 0.66%
     - 1.32% and 0.66%
   * - bank arrivals, rows over
     - 8 of 32 func, 7 of 31 shift
     - 1 of 32 func, 0 of 31 shift
     - none of 32 func, none of 31 shift
   * - slice views against flat timing
     - wrong clock-tree paths
     - pass at SS, TT and FF
     - pass at SS, TT and FF
   * - ring joint, tolerated skew
     - not timed at release; 44 ps later, 82 ps earlier on the rebuilt release top
     - 54 ps later, 63 ps earlier
     - 54 ps later, 64 ps earlier
   * - flat timing, worst hold
     - +4 ps func SS
     - +3 ps func FF
     - +3 ps func FF
   * - top detailed route, flow and ECO
     - 66 min (with global route) and 47 min
     - 6 + 44 min, and 48.4 min in the ECO
     - 6 + 49 min, and 54.7 min in the ECO
   * - whole run
     - 4 h 14 min, shared machine
     - 4 h 1 min, alone
     - 4 h 2 min, alone

The mesh of seven 2 µm straps of each rail every 50 µm on M8 and M9 took the top's drop with the banks' current from 4.47% to 1.69% on VDD and the spread figure from 6.42% to 1.32%. The budget view took the bank arrivals from 8 rows over to 1 in func mode, and the shift-mode budget of ``scan_in`` (900 ps, 757 ps used) and the bank's output minimum of -35 ps closed the scan and hold rows. The ECO stage's repair against the budgets closed the last row, ``xdout_control``, for 2.6 ps of top setup and 1.3 ps of top hold at sign-off against the run of ``c9d86fb``.

What stays open
---------------

* Clock skew at FF is 55.4 ps against the aim of 50 ps, and the top holds 4,287 hold buffers against the aim of fewer than 1,000 (``signoff/pending``, four attempts). Release 1.1 keeps the stock tree.
* The budget view reads an output 14.0 ps more pessimistic than the budget, since its arc starts from the late clock arrival at the bank's ``clk`` pin (section The ECO stage against the budgets). It errs on the safe side and cost the ECO stage's repair about that much margin.
