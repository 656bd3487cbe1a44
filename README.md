# Porlock-HA

Porlock-HA is the home agent of one stop of a 24-slice ring server processor. It takes the requests for its own address range off two counter-rotating rings, orders up to one per cycle, snoops every other stop, tracks each request in one of four tracker banks and returns the line. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `porlock_ha` (the spine) holding four copies of the hardened partition `ha_bank`.

![Routed top level](doc/images/top_route.png)

The picture shows the routed `porlock_ha` of release 1.3's run (255.528 x 248.94 um) without its supply mesh: the four banks in the corners, the 62.1 um spine across the middle with the two ring lanes, and the south channel with the clock trunk and the south-edge signals. `scripts/layout_picture.tcl` writes it from the ECO stage's database (`PICTURE_NETS=1 PICTURE_SUPPLY=0`, 0.25 um a pixel). The routed bank of the same run is in `doc/images/bank_route.png` (0.12 um a pixel).

**Status.** Release 1.3 (`f004d03`) is the current release. Both levels were built again from the RTL, and its clean-checkout `make signoff` gave `SIGNOFF PASS` at both levels (*Release 1.3 clean-checkout make signoff*). It mends three faults of release 1.2's RTL and times `rst_n` and `scan_en` as south-edge inputs in the sign-off shift mode at both levels. Of the project's own checks on its databases, `make bank-arrivals` fails on one shift-mode row (`bank_rst` reaches the banks at 973 ps against their 900 ps) and `make ordering-arrival` on its listed miss, and every other check passes, the clock skew among them for the first time (41.7 ps at FF). Under requests that arrive at random the slice orders 250 per 1,000 cycles against the specification's 990, a listed miss. On the workload's planned traffic with the memory at 128 cycles it orders 992 to 1,000 per 1,000 cycles where the requests go to the banks in turn, and 953 to 963 where each goes to a bank at random, also a listed miss (`make ordering-planned` on release 1.3's RTL). After the release the bench gained two cases, with which no bank-level mutant survives, and a longer workload run at either memory latency, which `make ordering-planned` holds to the target.

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.3 | `f004d03` | both levels built again from mended RTL: reads behind a cancelled write-back, a refused lane, nearly full banks in turn; `rst_n` and `scan_en` timed in shift mode | *Release 1.3 clean-checkout make signoff* |
| 1.2 | `731c4fb` | release 1.1's routed top with a functional ECO for DR-32; the bank unchanged | *Release 1.2 functional ECO* |
| 1.1 | `0848625` | the top's flow and ECO timed against the bank budgets, a denser M8 and M9 mesh, corrected views | *Release 1.1 clean-checkout make signoff* |
| 1.0 | `ad9844c` | first release | *Release 1.0 clean-checkout make signoff* |

Each release builds from its own commit with `make signoff`. Release 1.2's `make signoff` first rebuilds release 1.1 from commit `0848625` under `build/start/` and so needs a full clone that holds that commit. Release 1.2's functional ECO files stay in `flow/porlock_ha/` (`feco.mk`, outside this build) and run at `731c4fb`.

What changed in release 1.3, and why. Three faults of release 1.2's RTL are mended (*Porlock-HA interface*, sections Chain search and Data paths and sharing). A read behind a write-back that was cancelled as a protocol error could be answered from rows of the line SRAM that held no beat, because the bank loaded a pick whose entry no longer wanted, and because a read that had taken the writer's line could lose its holder before reading both beats. A read now counts as having replied with the writer's line once its first beat is read, and the bank keeps the holder until the second beat is read. A lane that refused beats stopped the bank's transfers in the other direction, because the output buffer and the reply slot filled with beats of the refused lane. A direction now holds at most two of the buffer's three places, and a started reply of a full direction waits in a register of its own. Nearly full banks at a lane's two taps did not take turns, because the crossbar ordered them by tap before the rotation. In the constraints, the shift mode at both levels now times `rst_n` with its 610 ps and hold check, and `scan_en` with its 610 ps, where neither was timed in any mode. The RTL change reaches both levels, so both were built again from the RTL. The outlines and the ring pin order are those of release 1.2.

## Targets and results

| target | specification | release 1.3 (`f004d03`) | release 1.2 (`731c4fb`) | source |
|---|---|---|---|---|
| clock, bank | 900 MHz (1.111 ns), SS and FF, extracted | setup +17.0 ps, hold +7.5 ps; port skew 20.8 ps; SIGNOFF PASS | setup +3.2 ps, hold +8.4 ps; port skew 19.2 ps; SIGNOFF PASS (release 1.1's bank) | bank sign-off |
| clock, top | 900 MHz | setup +4.6 ps, hold +2.6 ps; port skew 26.3 ps of 55.6; SIGNOFF PASS | setup +44.5 ps, hold +5.9 ps; port skew 47.6 ps; SIGNOFF PASS | top sign-off |
| hardened bank at the top | the bank's own run passes on the same GDS and RTL | `levels` passes; 126,712 cells over both levels | `levels` passes; 128,102 cells | top sign-off |
| clock slew at registers | 60 ps at TT | bank 22.1 ps, top 32.0 ps | bank 22.1 ps, top 30.5 ps | sign-off |
| flat timing, both levels | SS and FF, func and shift | pass: hold +15 ps func SS, +4 ps func FF, +15 ps shift SS, +4 ps shift FF; setup +5 ps; bank edge setup +44 ps, hold +26 ps | pass: hold +3 ps at worst, setup +48 ps | `make flat-timing` |
| clock skew, spine and bank port registers | aim of 50 ps at FF | 41.7 ps at FF (287.0 to 328.7 ps), 54.6 ps at SS; passes | **54.6 ps** at FF, 84.9 ps at SS | `make clock-skew` |
| bank port budgets | every row within budget, func and shift | **fails** in shift mode: `bank_rst` 973 ps at `u_bank1` against 900; the other 35 rows of shift mode and all 34 of func mode within budget | none over in either mode | `make bank-arrivals` |
| slice views | agree with flat timing | pass at SS, TT and FF: ring arcs within 0.5 ps, clock-tree paths within 0.8 ps | pass at SS, TT and FF | `make check-views` |
| ring joint | timed, with the tolerated skew | passes; the next slice's clock may come up to 60 ps later or 67 ps earlier | passes; 52 ps late, 64 ps early tolerated | `make ring-joint` |
| ordered requests | at least 990 per 1,000 cycles | **250** under random arrival (all 8 runs); 995 on the workload's planned traffic; at memory 128 on planned traffic 992 to 1,000 with banks in turn, **953 to 963** with banks at random (`ce56288`'s bench) | **250** under random arrival; 1,000 on planned traffic | `make ordering-arrival`; bench `+test=workload`, sign-off; `make ordering-planned` |
| beats in / out | at least 990 per 1,000 cycles each | 1,123 / 1,000 | 1,129 / 1,005 | bench `+test=workload` |
| buffered read latency | at most 9 cycles | 7 in each bank, RTL (`make latency-netlist` not run) | 7 in each bank, RTL and final netlists | sign-off |
| credit return | at most 4 cycles | 2 in each bank, RTL (`make latency-netlist` not run) | 2 in each bank, RTL and final netlists | sign-off |
| a lane refused for 2,000 cycles | the other direction keeps moving | 401 cw replies during the refusal against 401 before | 6 against 401 | bench `+test=errors` |
| bank cells | 24,000 estimate | 27,348 synthesized, 30,725 placed | 27,922 synthesized, 31,069 placed | bank sign-off |
| spine cells | 16,000 estimate | 29,166 synthesized, 36,304 placed at the top | 28,992 synthesized, 36,381 placed | sign-off, `make check-layout` |
| hold buffers at the top | aim of fewer than 1,000 | **3,774** by the flow's logs (3,680 at the tree stage, 2 at global route, 92 in the ECO) | **4,287** in the databases | flow logs |
| bank utilization | 53% | 52.8% | 52.9% | `make check-layout` |
| top aspect, channels | 1.0 to 1.2, at most 12 um | 1.026, 10.368 um | 1.026, 10.368 um | `make check-layout` |
| SLVT share | at most 28% of cells | bank 14.4%, top 15.9% | bank 17.1%, top 18.9% | `make check-layout` |
| static IR drop | 1.0% bank, 2.0% top, 3% together | bank 0.69% VDD, 0.56% VSS; top 1.71% and 1.76%; together 2.40% and 2.33%; spread 1.34% and 1.11% | top 1.69% VDD, 1.74% VSS; together 2.39% and 2.31% | sign-off, `make check-ir-split`, `make ir-spread` |
| idle power | at most 15% of full load | 5.57 mW against 73.43 mW (7.6%) | 5.48 mW against 68.92 mW (8.0%) | `make check-idle-power` |
| scan | ten chains, flushed | all chains flush, bank and top | all chains flush | `make sim-scan` |
| four-state reset | no control output unknown | pass on the RTL and the final netlists | pass | `make sim-reset sim-reset-netlist` |
| idle status (DR-32) | `pwr_idle` 0 while any response slot is held | passes on the RTL and in sign-off's gate-level runs (all 24) | passes | bench, gate-level bench |
| coverage | 90% of lines and branches | top 99.8% / 99.5%, bank 99.6% / 99.5% | top 99.8% / 99.5% | sign-off |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30, 20 of 20; bank 29 of 30, 19 of 20 | top 29 of 30, 20 of 20 | sign-off |

Figures through the SRAMs rest on their typical-only views and are estimates, and so are the power and IR figures, which take the SRAMs' power from the specification. The workload's planned traffic puts the home at stop 7 and the memory 12 stops away, so the home's memory writes leave counter-clockwise. The cw requesters sit 12 to 23 stops clockwise of the home and the ccw requesters 1 to 11, and the bench plans one request for every slot other than an rsv slot that reaches the home in its lane's half of the cycles (cw slots in odd cycles, ccw slots in even ones), so the two lanes never offer a candidate in the same cycle. The ring's rsv slots lie in the other lane's half of the cycles, so every cycle has a planned slot. The ccw requesters send all the reads (half of their requests, with 30% upgrades and 20% write-backs), and the cw requesters, whose replies share the memory writes' lane, send upgrades (70%) and write-backs (30%) alone: 25% reads, 25% write-backs and 50% upgrades in all, and neither output lane has a data slot to fill in every cycle. The requests go to the four banks in turn, so each bank receives every fourth request of a lane; `make ordering-planned` runs the same traffic for 1,000 cycles of warm-up and 3,000 measured, with the banks in turn and, with `+random_banks`, each request to a bank at random. The random-arrival run lets every other stop request at random in any cycle, in the lane of its shorter way, 1.05 requests per cycle in all (25% reads, 25% write-backs, 50% upgrades).

## After the release

Two commits after release 1.3 change only the bench and the project's checks, and this commit keeps their RTL and bench. `3a00cbc` adds two cases: each bank's write-back bursts run once more with no passing beat, and the refused-lane section runs again with write-backs whose memory writes go out in the refused lane. Its mutant, bench and coverage runs were made on `3a00cbc` with `signoff run` and `--only`. `ce56288` lets the workload run take its memory latency, warm-up and window, sizes its line pools to the run, sends each request to a bank at random under `+random_banks`, and adds `make ordering-planned`, which was run on `ce56288`. With no plusargs the workload run is the same as before, and sign-off's bench runs are unchanged.

| target | specification | result | source |
|---|---|---|---|
| mutants, bank | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | `signoff run signoff/ha_bank.toml --only mutants` on `3a00cbc` |
| mutants, top | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | `signoff run signoff/porlock_ha.toml --only bench,coverage,mutants` on `3a00cbc` |
| bench, coverage | every run passes; 90% | 12 runs pass in 12.6 s; 99.8% / 99.5% | the same run |
| ordered requests, planned traffic, 3,000 cycles | at least 990 per 1,000 cycles | banks in turn: 994 to 1,000 at memory 54, 992 to 1,000 at 128; banks at random: 984 to 998 at 54 (seed 4 below), **953 to 963** at 128 | `make ordering-planned` on `ce56288`, seeds 1 to 8 |

## Open items

* Under requests that arrive at random in both lanes the home orders 250 per 1,000 cycles against the specification's 990: when both lanes offer a candidate in one cycle, one passes and keeps its slot, the snoop queues fill and the home falls to two orders per rotation for each rsv position of a lane (`signoff/pending`, *Porlock-HA interface*, section Deadlock freedom).
* On the workload's planned traffic with the memory at 128 cycles and each request sent to a bank at random, the home orders 953 to 963 per 1,000 cycles against the specification's 990 (984 to 998 at 54 cycles). An entry lives a mean of 197 cycles for a read, 71 for an upgrade and 81 for a write-back to its earliest retire, so about 26 entries of a bank are live, and a bank that receives several requests close together is full. With the banks in turn the same traffic gives 992 to 1,000 (`signoff/pending`, *Porlock-HA design plan*, section Entry count).
* In shift mode `bank_rst` reaches the banks up to 973 ps after their mean clock arrival against the 900 ps of the bank's SDC, so `make bank-arrivals` fails on that row. The bank's own arcs leave the input 8.4 ns of slack in the 10 ns shift cycle and flat timing passes (`signoff/pending`, *Porlock-HA integration notes*, section Arrivals at the bank pins).
* The top has 3,774 hold buffers against the aim of fewer than 1,000, and closes with +4.6 ps of setup and +2.6 ps of hold at sign-off. `make latency-netlist` and `make cell-counts` were not run on release 1.3 (*Release 1.3 clean-checkout make signoff*, section What was not done).
* A second reset within 33 cycles of the first can leave the home's old claims on the ring while `pwr_idle` is 1 (*Porlock-HA design review*, DR-34, open).
* On a ring full of requests a home can starve behind another busy home (*Porlock-HA design review*, DR-30 and DR-31, open).
* One mutant survives at the top, the bank clock gate's enable, which no port shows; the bench's retire bound, its read-rate bound in bursts, its placement of directed cases and its idle allowance are its own assumptions (*Porlock-HA integration notes*, section Verification notes).
* Release 1.0's Liberty views of both levels are wrong and must not be used (*Porlock-HA integration notes*, section Hand-off views).

## Tools and tests

The project needs the tools installed on this machine: `signoff` (the sign-off command), Yosys with slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator, Icarus Verilog and the ASAP7 kit; `make model` also needs rumur. `build/` holds every result and may be a link to a cache folder.

The test command is `make ci` (run by `.ci/run`): `signoff lock`, the bench, coverage and mutants through `signoff run`, the bank's flow through placement with its floorplan and scan checks, and `signoff run --early` on the placed bank and on the top's synthesized netlist. `make signoff` builds both levels from the RTL in a clean checkout, with both sign-off runs and every project check, and logs under `build/logs/`. Release 1.2's functional ECO (`make start`, `make top-feco`) runs at `731c4fb`, and its files stay in `flow/porlock_ha/` outside this build. *Porlock-HA integration notes*, section Building, lists every target.
