Release 1.2 functional ECO
==========================

Release 1.2 fixes the design review's DR-32 on release 1.1's routed top. In release 1.1 ``pwr_idle`` could rise while the home still held response slots, and a power controller that reset the slice on it would have left the home's claims on the ring. The fixed RTL counts a held slot as activity, and the change was made to release 1.1's routed database as a functional ECO, with the bank and the placement kept. Release 1.2 is commit ``731c4fb``, named from its uninterrupted clean-checkout ``make signoff`` (section Release run).

The change
----------

``rsp_assoc`` gives ``holding`` when its count of held slots (``held_count``) is not 0, and ``idle_monitor`` counts either lane's ``holding`` as activity. No register is added. In the netlist, ``pwr_idle`` and ``quiet_cycles`` of ``u_idle`` are synchronous-reset flip-flops whose D input carries their whole next state, so the fixed next state is the old one ANDed with "no slot held". ``flow/porlock_ha/feco_patch.tcl`` forms "no slot held" from the QN outputs of the twelve ``held_count`` flip-flops (two AND3 per lane and one AND4) and puts an AND2 in front of each of the nine D inputs. It finds the registers by their RTL names and fails if a count differs from 1, 8, 6 and 6.

The start
---------

``make start`` rebuilds release 1.1 from commit ``0848625`` under ``build/start/`` with its own ``make`` and the 10 threads of its recorded run, and compares both netlists, both databases and the bank's views with the checksums of that run (``flow/porlock_ha/start.sha256``). In the release run, ``make signoff`` built the start in one piece from an empty ``build/`` (02:46 to 07:01 on 27 December: bank 1 h 26 min, top 2 h 49 min), and all eight checksums matched release 1.1's run: both netlists (top ``4a332180``, bank ``238fdcc0``), both databases and the bank's LEF and Liberty views. The candidate run's start came from ``make start`` in a fresh clone of commit ``821432f``, whose start stage is the one of the release commit, with an empty ``build/`` (19:00 to 23:42 on 26 December). The bank took 1 h 22 min. The top's ECO step was killed once by the kernel's out-of-memory killer at 22:21, when a trial of the functional ECO ran beside it with about 20 GB of its own, and it was resumed with the same command from that step (22:24 to 23:42). Eight of the nine checksums then matched release 1.1's run: both netlists (top ``4a332180``, bank ``238fdcc0``), both databases and the bank's LEF and Liberty views. The bank's GDS differed, because the GDS writer puts its write date in the file, so ``start.sha256`` no longer lists it. The clone then moved to the release commit, which changes neither ``start.sh`` nor the eight checksums, and its stamp was written after those eight matched again, so ``make signoff`` took the start as it was.

The ECO stage
-------------

``make top-feco`` runs release 1.1's ECO stage (``flow/common/eco.tcl``) on the start's routed top in two steps, as release 1.1 did. The step in the variant ``feco_route`` removes the fill, extracts the start's parasitics, sources the patch, and routes the top again from release 1.1's guides, with new guides for the touched nets, on 12 threads. It runs no repair, since the patch touches no path that sign-off found short. The step in the variant ``feco`` runs release 1.1's threshold-voltage swaps against the bank budgets on that result, then the final report and the GDS.

The patch placed its 14 cells in free sites next to the registers that they join, with every other cell locked. Each AND2 lies within 1.0 um of its register and each AND3 within 1.6 um of its three registers, measured between the cells' origins (``reports/asap7/porlock_ha/feco_route/feco.rpt``):

=================  ============  ==================  =========================================================
cell               master        place (um)          joins
=================  ============  ==================  =========================================================
feco_cw_free_0/1   AND3x1 (RVT)  132.192, 109.890    ``u_rsa_cw/held_count[0:2]``, ``[3:5]`` (QN)
                                 132.948, 112.590
feco_ccw_free_0/1  AND3x1 (RVT)  109.944, 109.620    ``u_rsa_ccw/held_count[0:2]``, ``[3:5]`` (QN)
                                 109.728, 112.590
feco_slots_free    AND4x2 (RVT)  114.750, 108.270    the four AND3 outputs; drives the nine AND2
feco_idle_d0 to 8  AND2x2 (RVT)  112.590 to 119.880  D of ``u_idle/pwr_idle`` and ``u_idle/quiet_cycles[0:7]``
=================  ============  ==================  =========================================================

The patch changed the pins of 35 nets: the twelve QN nets of ``held_count``, which gained a load each, the nine old D nets of the ``u_idle`` registers, which now end at an AND2, and the 14 new nets. No start cell moved, and the stage's own count of changed cells gives the 14 new cells alone. The routing step removed the wires of all 37,792 signal and clock nets and routed them again, so every net's wire may differ from release 1.1's, though the guides of all but the 35 touched nets are release 1.1's own.

Routing
-------

The stage was first built to route only the touched nets. Every pass of the detailed router reads and may move every routed net, which took 12.6 minutes a pass on 4 threads and left 98 violations after the first, so the touched nets were routed in a session of their own, read from a DEF, in which every other net was held as special wiring with the shapes of its own wires. That routed the 35 nets in 2.5 minutes with no violation that the router reported. Sign-off's ``routing`` check on a trial of that result found six corners of the new wires within 20 nm of kept wires on M2 and M3 (rule ``CORNERSPACING CONVEXCORNER SPACING 0.02``), because the router does not apply the corner spacing rule against wiring that it holds fixed. Routing both nets of each marker again, in a fresh session for each round, moved the corners elsewhere: eight markers after the first round and eight after the second. Leaving the nets within 5 um of the touched nets as they were, with their guides, made the router move those nets too, with 183 violations a third of the way through its first pass. The stage therefore runs as release 1.1's ECO stage did, routing the whole top again from release 1.1's guides, with new guides for the touched nets only, and without repair.

Candidate run
-------------

The candidate run is ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` of commit ``c10650e`` in that clone, started at 01:12 on 27 December. Its sign-off runs ended at 01:33 (bank) and 02:28 (top). Its own checks had finished the scan flush, the four-state reset simulation, ``check-layout`` and ``check-idle-power`` and had begun flat timing when the machine's session ended at about 02:30 and stopped the run; ``check-ir-split`` and ``ir-spread``, which come last, were then run in the same clone with ``make check-ir-split ir-spread`` on 27 December from 02:55, on the run's two sign-off reports. A first run of the release commit's parent was stopped after 1 h 13 min, when make began to build the bank's ECO stage again through the link ``build/ha_bank``, because the ECO script that the bank shares with the top was newer than the start's bank. The start's bank files were not changed, and the release commit reads the bank by the start's own paths. The functional ECO of the candidate run is the one of the stopped run, which make took as it was: the routing step ran from 23:47 to 00:53 (detailed routing 59.4 minutes, 0 violations), and the swap step, which the stopped run had not reached, swapped one cell in the candidate run (``output1102`` from BUFx2 L to SL for slew).

=========================  ===================================  ===================================
figure                     release 1.2 candidate (``c10650e``)  release 1.1 (``0848625``)
=========================  ===================================  ===================================
ha_bank                    SIGNOFF PASS, setup +3.2, hold +8.4  the same
porlock_ha                 SIGNOFF PASS, 31 checks              SIGNOFF PASS, 30 checks
setup, top (ps)            +44.5                                +40.2
hold, top (ps)             +5.9 at FF                           +4.6 at FF
port skew (ps)             47.6                                 47.7
clock slew (ps)            30.5                                 30.4
IR drop, top               1.74%                                1.74%
power (mW)                 106.96                               106.96
cells, both levels         128,102                              128,146
DRC stock-class markers    115,481                              115,355
frozen                     14 added, 1 resized, 0 moved,        not applicable
                           0 removed; 20,668 nets rerouted
=========================  ===================================  ===================================

Setup and hold moved by more than 2 ps against release 1.1 (+4.3 ps and +1.3 ps), because the whole top was routed again. Both moved toward more slack, and neither path passes through a cell or net of the patch. The paths, from sign-off's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of both runs:

=================================================================  =============  =============
path (ps of slack)                                                 release 1.2    release 1.1
=================================================================  =============  =============
setup, SS: ``ring_cw_in_dhdr[18]`` to ``u_lane_cw/second_free``    +44.5 (worst)  +40.2 (worst)
hold, FF: ``stop_id[4]`` to ``u_cfg/stop[4]``                      +5.9 (worst)   +5.8
hold, FF: ``ring_cw_in_req[78]`` to ``u_lane_cw/req_payload[77]``  +8.4 or more   +4.6 (worst)
=================================================================  =============  =============

The setup path is the worst in both runs and gained 4.3 ps from its new wires. The hold path that was worst in release 1.1 is not among the five endpoints that release 1.2's report lists, the last of them at +8.4 ps; release 1.2's worst was +5.8 ps in release 1.1. The one resized cell is the swap step's ``output1102``. ``frozen`` counts 20,668 nets whose wires changed, out of the 37,792 that were routed again.

Project checks on the candidate run's databases, from ``make signoff``'s own log (``check-layout``, the scan flush) and from a second ``make`` of the timing and hand-off checks started beside it in the same clone at 01:50, with the same inputs:

=====================  =========================================================================
check                  result
=====================  =========================================================================
flat timing            pass: hold +6 ps func SS, +3 ps func FF, +25 ps shift SS, +5 ps shift FF;
                       setup +48 ps; across a bank edge setup +80 ps, hold +30 ps
clock skew             fails as in release 1.1: 54.6 ps at FF (289.6 to 344.2 ps), 84.9 ps at SS;
                       bank port registers 37.1 ps at FF
bank arrivals          pass: none of 32 rows over budget in func mode, none of 31 in shift mode
slice views            pass at SS, TT and FF
ring joint             pass; the next slice may come 52 ps later or 64 ps earlier (release 1.1:
                       54 and 64); ``ring-joint-bad`` fails as it must
ring pins              pass: 1,556 pins in the committed order
scan chains, flush     pass on both levels
layout                 pass: SLVT 18.9% top, 17.1% bank; aspect 1.026; channels 10.368 um
latency, netlists      pass: 7 and 2 cycles
cell counts            spine 28,992 synthesized, 36,381 placed (release 1.1: 29,025 and 36,367)
reset, four-state      pass on the RTL and the final netlists; the RTL with a reset removed fails
idle power             pass: 5.479 mW idle against 68.920 mW, 8.0% (at most 15%); estimate
IR split               pass: VDD 0.694% + 1.692% = 2.386%, VSS 0.565% + 1.744% = 2.309% (3%)
IR spread              pass: VDD top 1.322%, with the bank 2.016%; VSS 0.663%, 1.228%; estimate
=====================  =========================================================================

The functional ECO took 1 h 18 min: 1 h 11 min for the routing step and its report (23:47 to 00:58, in the stopped run) and 7 minutes for the swap step, final report and GDS (01:12 to 01:19, in the candidate run), against 3 h 22 min for release 1.1's bank and top to the top's ECO stage, or 2 h 14 min for the top alone (*Release 1.1 clean-checkout make signoff*).

Release run
-----------

Release 1.2 is commit ``731c4fb``. Its RTL, flow, scripts and sign-off configuration are the candidate's: against ``c10650e`` it changes only the README, the layout picture, this record, the run table, ``runs/signoff.csv``, the integration notes, the design review and ``signoff/pending``. The release run is one ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` in a fresh full clone of that commit with an empty ``build/``, started at 02:46 and ended at 09:34 on 27 December (6 h 48 min), with exit status 2, from ``make clock-skew`` alone, as in release 1.1's run. No step was resumed or stamped by hand. Beside it, only ``make check-ir-split ir-spread`` of the candidate ran, from 02:55 to 03:05 on 2 threads.

==================================================  ==================  =======================================
step                                                time (27 December)  result
==================================================  ==================  =======================================
start: release 1.1's bank                           02:46 to 04:12      1 h 26 min
start: release 1.1's top to its ECO stage           04:12 to 07:01      2 h 49 min; all eight checksums match
bank sign-off, beside the steps below               07:01 to 07:28      SIGNOFF PASS ha_bank, 28 checks
synthesis of the fixed RTL                          07:01 to 07:02
functional ECO, routing step and report             07:02 to 08:10      detailed routing 59.1 min, 0 violations
functional ECO, swap step, report, GDS              08:10 to 08:16      one cell swapped (``output1102``)
top sign-off, beside the views and own checks       08:20 to 09:05      SIGNOFF PASS porlock_ha, 31 checks
views and project checks, then IR split and spread  08:16 to 09:34      all pass except clock skew
==================================================  ==================  =======================================

The top's final netlist, its final database and the routing step's database have the same SHA-256 checksums as the candidate run's (netlist ``2b9a1bcc``, database ``22cc48bd``), so the layout picture and every figure of the candidate's tables hold for release 1.2. Only the SPEF, which carries its write date, and the synthesized netlist, whose source attributes carry the clone's path, differ. Both sign-off reports give the same checks, results and figures as the candidate's; ``runs/signoff.csv`` of the release run equals the candidate's line for line. The project checks in ``make signoff``'s own log gave the same results as the candidate's table below, all passing except ``clock-skew`` (54.6 ps at FF, 84.9 ps at SS): the scan flush on both levels, the four-state reset simulation on the RTL and the final netlists, ``check-layout``, ``check-idle-power`` (8.0%), flat timing (hold +6, +3, +25 and +5 ps; setup +48 ps), ``bank-arrivals``, ``check-views``, ``ring-joint``, ``check-ir-split`` (2.386% and 2.309%) and ``ir-spread`` (2.016% and 1.228%). ``make check-ring-pins scan-chains latency-netlist cell-counts`` ran beside its last checks in the same clone, from 09:08 on the same final files, and passed as on the candidate (1,556 ring pins; spine 28,992 cells synthesized, 36,381 placed). ``make ring-joint-bad`` ran at 09:30, after ``ring-joint`` had written its limits (a first call beside it stopped for want of them), and failed its bad input as it must (hold -0.7 ps).

The functional ECO took 1 h 14 min in the release run (07:02 to 08:16), against 4 h 15 min for the start in the same run, which is release 1.1's bank and top built again to the top's ECO stage, or 2 h 49 min for release 1.1's top alone.

What was not done
-----------------

* The candidate run was not one uninterrupted ``make signoff`` from an empty ``build/`` (its start resumed and stamped by hand, its last checks in second ``make`` calls). Release 1.2 is named from the release run alone, which built everything in one piece.
* Clock skew stays over its aim, as in release 1.1 (``signoff/pending``).
* The ECO routes the whole top again instead of the touched nets alone, for the reason given under Routing. Its setup and hold at sign-off are therefore a new route's, not release 1.1's wires with a patch.
* DR-34, found by the review of the change, is open.
