# Porlock-HA

Porlock-HA is the home agent of one stop of a 24-slice ring server processor. It takes the requests for its own address range off two counter-rotating rings, orders up to one per cycle, snoops every other stop, tracks each request in one of four tracker banks and returns the line. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `porlock_ha` (the spine) holding four copies of the hardened partition `ha_bank`.

![Routed top level](doc/images/top_route.png)

The picture shows the routed `porlock_ha` of release 1.2's run (255.528 x 248.94 um) without its supply mesh: the four banks in the corners, the 62.1 um spine across the middle with the two ring lanes, and the south channel with the clock trunk and the south-edge signals. `scripts/layout_picture.tcl` writes it from the functional ECO's database (`PICTURE_NETS=1 PICTURE_SUPPLY=0`, 0.25 um a pixel). The routed bank is in `doc/images/bank_route.png`.

**Status.** Release 1.2 (`731c4fb`) is the current release. It fixes DR-32 by a functional ECO on release 1.1's routed top and keeps release 1.1's bank, and its clean-checkout `make signoff` gave `SIGNOFF PASS` at both levels (*Release 1.2 functional ECO*, section Release run). The RTL of this commit mends three faults of release 1.2: a read behind a write-back cancelled as a protocol error could be answered from rows that held no beat, a lane that refused beats stopped the bank's transfers in the other direction, and nearly full banks at the two taps of a lane did not take turns. Its sign-off shift mode times `rst_n` and `scan_en` as south-edge inputs at both levels. That RTL is not in a release yet. `make signoff` now builds both levels from it, and its trial builds and first clean-checkout run are in *Bank and crossbar mends: trial and candidate builds*. Under requests that arrive at random the slice ordered 250 per 1,000 cycles on release 1.2's RTL against the specification's 990, a listed miss.

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.2 | `731c4fb` | release 1.1's routed top with a functional ECO for DR-32; the bank unchanged | *Release 1.2 functional ECO* |
| 1.1 | `0848625` | the top's flow and ECO timed against the bank budgets, a denser M8 and M9 mesh, corrected views | *Release 1.1 clean-checkout make signoff* |
| 1.0 | `ad9844c` | first release | *Release 1.0 clean-checkout make signoff* |

Each release builds from its own commit with `make signoff`. Release 1.2's `make signoff` first rebuilds release 1.1 from commit `0848625` under `build/start/` (`make start`, 4 h 15 min on 10 threads in release 1.2's run) and checks its netlists, databases and bank views against release 1.1's run, so it needs a full clone that holds that commit.

What changed in release 1.2, and why. In release 1.1 `pwr_idle` could rise while the home still held response slots, up to 95 cycles after its last waiting snoop, and a power controller that reset the slice on it would have left those claims on the ring, where other homes would wait for them (*Porlock-HA design review*, DR-32). Since release 1.2 the home is idle only when it also holds no response slot in either lane, and `pwr_idle` is 1 at the latest in cycle max(a + 1, s + 96) + max(`IDLE_DELAY`, 1) after the last activity a and the last waiting snoop s (*Porlock-HA interface*, section Idle status). The RTL change adds no register. It went into release 1.1's routed top as a functional ECO (`make top-feco`): 14 new cells in free sites beside the `u_idle` and `held_count` registers, with no start cell moved, the top routed again from release 1.1's guides, and release 1.1's threshold-voltage swaps, which changed one cell. Pins, pin order, outline, clock tree and placement are release 1.1's, and the bank is release 1.1's. Release 1.x has no spare cells, so the ECO changes base layers (*Porlock-HA integration notes*, section Functional ECOs and spare cells).

## Targets and results

| target | specification | release 1.2 (`731c4fb`) | release 1.1 (`0848625`) | source |
|---|---|---|---|---|
| clock, bank | 900 MHz (1.111 ns), SS and FF, extracted | setup +3.2 ps, hold +8.4 ps; port skew 19.2 ps; SIGNOFF PASS (release 1.1's bank) | setup +3.2 ps, hold +8.4 ps; port skew 19.2 ps; SIGNOFF PASS | bank sign-off |
| clock, top | 900 MHz | setup +44.5 ps, hold +5.9 ps; port skew 47.6 ps of 55.6; SIGNOFF PASS | setup +40.2 ps, hold +4.6 ps; port skew 47.7 ps; SIGNOFF PASS | top sign-off |
| functional ECO | release 1.1 kept: ports, pins, pin order, outline, clock tree, placement | `frozen` passes: 14 cells added, 1 resized, none moved or removed; 20,668 nets routed again | not applicable | top sign-off (`frozen`), ECO report |
| hardened bank at the top | the bank's own run passes on the same GDS and RTL | `levels` passes; 128,102 cells over both levels | `levels` passes; 128,146 cells over both levels | top sign-off |
| clock slew at registers | 60 ps at TT | bank 22.1 ps, top 30.5 ps | bank 22.1 ps, top 30.4 ps | sign-off |
| flat timing, both levels | SS and FF, func and shift | pass: hold +6 ps func SS, +3 ps func FF, +25 ps shift SS, +5 ps shift FF; setup +48 ps; bank edge setup +80 ps, hold +30 ps | pass: hold +3 ps at worst, setup +47 ps | `make flat-timing` |
| clock skew, spine and bank port registers | aim of 50 ps at FF | **54.6 ps** at FF (289.6 to 344.2 ps), 84.9 ps at SS | **55.4 ps** at FF, 85.9 ps at SS | `make clock-skew` |
| bank port budgets | every row within budget, func and shift | none of 32 rows over in func mode, none of 31 in shift mode | none over in either mode | `make bank-arrivals` |
| slice views | agree with flat timing | pass at SS, TT and FF | within 0.8 ps (ring arcs) and 1.5 ps (tree paths) | `make check-views` |
| ring joint | timed, with the tolerated skew | passes; the next slice's clock may come up to 52 ps later or 64 ps earlier | passes; 54 ps late, 64 ps early tolerated | `make ring-joint` |
| ordered requests | at least 990 per 1,000 cycles | 1,000 on the workload's planned traffic, in which the two lanes never offer a candidate in the same cycle | 1,000 on the same traffic | bench `+test=workload`, sign-off |
| beats in / out | at least 990 per 1,000 cycles each | 1,129 / 1,005 | 1,129 / 1,005 | bench `+test=workload` |
| buffered read latency | at most 9 cycles | 7 in each bank, RTL and final netlists | 7 in each bank, RTL and final netlists | sign-off, `make latency-netlist` |
| credit return | at most 4 cycles | 2 in each bank, RTL and final netlists | 2 in each bank, RTL and final netlists | sign-off, `make latency-netlist` |
| bank cells | 24,000 estimate | the same bank | 27,922 synthesized, 31,069 placed | bank sign-off, `make check-layout` |
| spine cells | 16,000 estimate | 28,992 synthesized, 36,381 placed | 29,025 synthesized, 36,367 placed | sign-off, `make cell-counts` |
| hold buffers at the top | aim of fewer than 1,000 | the same 4,287 (no repair in the ECO) | **4,287** in the databases | flow logs, `make cell-counts` |
| bank utilization | 53% | 52.9% | 52.9% | `make check-layout` |
| top aspect | 1.0 to 1.2 | 1.026 | 1.026 | `make check-layout` |
| channels | at most 12 um | 10.368 um | 10.368 um | `make check-layout` |
| SLVT share | at most 28% of cells | bank 17.1%, top 18.9% | bank 17.1%, top 18.9% | `make check-layout` |
| static IR drop | 1.0% bank, 2.0% top, 3% together | top 1.69% VDD, 1.74% VSS; together 2.39% and 2.31%; spread 1.32% and 0.66% | top 1.69% VDD, 1.74% VSS; together 2.39% and 2.31%; spread 1.32% and 0.66%; bank 0.69% and 0.57% | sign-off, `make check-ir-split`, `make ir-spread` |
| idle power | at most 15% of full load | 5.48 mW against 68.92 mW (8.0%) | 5.48 mW against 68.92 mW (8.0%) | `make check-idle-power` |
| scan | ten chains, flushed | all chains flush, bank and top | all 20,905 scan flops on 10 chains flush | `make sim-scan` |
| four-state reset | no control output unknown | pass on the RTL and the final netlists | pass on the RTL and the final netlists | `make sim-reset sim-reset-netlist` |
| idle status (DR-32) | `pwr_idle` 0 while any response slot is held, 1 by the Idle status bound | passes on the RTL and in sign-off's gate-level runs of the final netlist (all 24 runs) | **fails** `+test=idle` (`pwr_idle` high with 48 slots of each lane held) | bench, gate-level bench |
| coverage | 90% of lines and branches | top 99.8% / 99.5% | top 99.8% / 99.5%, bank 99.6% / 99.5% | sign-off |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30, 20 of 20 | top 29 of 30, 20 of 20; bank 30 of 30, 19 of 20 | sign-off |

Figures through the SRAMs rest on their typical-only views and are estimates, and so are the power and IR figures, which take the SRAMs' power from the specification.

## This commit

The RTL and bench of this commit, from sign-off's bench runs, the bench's random-arrival run and the trial builds:

| target | specification | this commit | source |
|---|---|---|---|
| ordered requests, planned traffic | at least 990 per 1,000 cycles | 995 | bench `+test=workload`, sign-off's bench |
| ordered requests, random arrival | at least 990 per 1,000 cycles | **250** on all 8 runs (seeds 1 to 4, memory at 54 and 128 cycles) on release 1.2's RTL, not yet run on this commit's: every other stop requests at random, 1.05 requests per cycle in all, each in the lane of its shorter way | `make ordering-arrival` |
| beats in / out | at least 990 per 1,000 cycles each | 1,123 / 1,000 | bench `+test=workload` |
| buffered read latency, credit return | at most 9 and 4 cycles | 7 and 2 | bench `+test=latency` |
| a lane refused for 2,000 cycles | the other direction keeps moving | 401 cw replies during the refusal against 401 before (release 1.2: 6) | bench `+test=errors` |
| bank utilization | 53% | 52.8% in the candidate run of `b915850` (a trial bank with a third skid place had 55.7%) | *Bank and crossbar mends*, sections Trial bank and Candidate run |

## Open items

* Under requests that arrive at random in both lanes the home orders 250 per 1,000 cycles against the specification's 990: when both lanes offer a candidate in one cycle, one passes and keeps its slot, the snoop queues fill and the home falls to two orders per rotation for each rsv position of a lane (`signoff/pending`, *Porlock-HA interface*, section Deadlock freedom).
* The mends are not yet in a signed-off layout (*Bank and crossbar mends*, section What was not done).
* On the trial top the arrivals report read two bank output hold rows of `u_bank1` past the bank's promise of 35 ps, by 1.0 and 9.0 ps (*Bank and crossbar mends*, section Trial top).
* Clock skew over the spine and bank port registers is 54.6 ps at FF against the aim of 50 ps, with 4,287 hold buffers at the top against the aim of fewer than 1,000; four attempts missed both (release 1.2, `signoff/pending`, *Porlock-HA integration notes*, section Clock).
* Release 1.2's functional ECO routes the whole top again from release 1.1's guides, because routing only the touched nets left corners within 20 nm of kept wires (*Release 1.2 functional ECO*, section Routing), and its bank closes with +3.2 ps of setup after threshold-voltage swaps (*ha_bank ECO on the routed database*).
* A second reset within 33 cycles of the first can leave the home's old claims on the ring while `pwr_idle` is 1 (*Porlock-HA design review*, DR-34, open).
* On a ring full of requests a home can starve behind another busy home (*Porlock-HA design review*, DR-30 and DR-31, open).
* One mutant survives at the top and two at the bank level, on this commit's bench; the bench's retire bound, its placement of directed cases and its idle allowance are its own assumptions (*Porlock-HA integration notes*, section Verification notes).
* Release 1.0's Liberty views of both levels are wrong and must not be used (*Porlock-HA integration notes*, section Hand-off views).

## Tools and tests

The project needs the tools installed on this machine: `signoff` (the sign-off command), Yosys with slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator, Icarus Verilog and the ASAP7 kit; `make model` also needs rumur. `build/` holds every result and may be a link to a cache folder.

The test command is `make ci` (run by `.ci/run`): `signoff lock`, the bench, coverage and mutants through `signoff run`, the bank's flow through placement with its floorplan and scan checks, and `signoff run --early` on the placed bank and on the top's synthesized netlist. `make signoff` builds both levels from the RTL in a clean checkout, with both sign-off runs and every project check, and logs under `build/logs/`. Release 1.2's functional ECO (`make start`, `make top-feco`) runs at `731c4fb`, and its files stay in `flow/porlock_ha/` outside this build. *Porlock-HA integration notes*, section Building, lists every target.
