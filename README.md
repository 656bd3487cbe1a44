# Porlock-HA

Porlock-HA is the home agent of one stop of a 24-slice ring server processor. It takes the requests for its own address range off two counter-rotating rings, orders one per cycle, snoops every other stop, tracks each request in one of four tracker banks and returns the line. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `porlock_ha` (the spine) holding four copies of the hardened partition `ha_bank`.

![Routed top level](doc/images/top_route.png)

The picture shows the routed `porlock_ha` of release 1.1's clean-checkout run (255.528 x 248.94 um) without its supply mesh: the four banks as hardened blocks in the corners, the 62.1 um spine across the middle with the two ring lanes on its horizontal layers, and the south channel that carries the clock trunk and the south-edge signals. It is written by `scripts/layout_picture.tcl` (`PICTURE_NETS=1 PICTURE_SUPPLY=0`, 0.25 um a pixel) from the ECO stage's database of that run. The routed bank itself is shown in `doc/images/bank_route.png`.

**Status.** Release 1.1 is commit `0848625`. One `make signoff THREADS=10 SIGNOFF_RECORD=--record` from a clean checkout of it (4 h 2 min, alone on the machine; record *Release 1.1 clean-checkout make signoff*, section Fourth run) gave `SIGNOFF PASS ha_bank` and `SIGNOFF PASS porlock_ha`, with `levels` passing at the top over 128,146 cells of both levels. Every project check passed, `make bank-arrivals` with none of its 63 rows over budget among them, except `make clock-skew`, which misses its aim of 50 ps at FF (55.4 ps) and is listed in `signoff/pending` with four attempts; so `make signoff` exits with an error on that check alone. Every figure in the table below comes from that run, and `runs/signoff.csv` holds its sign-off figures. Release 1.0 is commit `ad9844c`, and it stays buildable from that commit (*Release 1.0 clean-checkout make signoff*). Between the two releases the RTL is unchanged. The constraints and the flow changed where the hand-off needed it: the top's flow and its ECO stage time the banks by their budgets, so that the routed top keeps every bank budget row; the bank promises an output minimum of −35 ps and a shift-mode `scan_in` budget of 900 ps; the top's M8 and M9 mesh is denser, for the drop with the banks' current counted; the views' clock-tree paths carry each bank's own tree, as tables over the slew at `clk`. The top's `levels` check runs, `make bank-arrivals` fails on any row over budget, the ECO steps' closing figures and the hold-buffer counts are corrected, and new checks compare the slice's views with flat timing (`make check-views`), time the ring joint between two slices (`make ring-joint`) and spread the banks' current over their supply pins (`make ir-spread`). The commits after `0848625` change documents and `signoff/pending` only.

## RTL freeze

The RTL was frozen at commit `d6f7328`. Changes to `rtl/` after it need a reason from a report, a review row or a failing test, and the commit that makes one says which. Those made since, each named by its review row in *Porlock-HA design review*: the lanes pass every slot through a home in reset except its own beats (DR-23, `ring_lane`); a write-back never waits for owner beats, which with early writer's beats are now counted as protocol errors (DR-24 and DR-25, `bank_collect` and `bank_entry`); a home that holds more response slots of a lane than its `CLAIM_LIMIT` sends no snoop whose train returns in that lane (DR-29, `rsp_assoc`). The bank count in `seq_order` and the data-slot precedence in `xbar_ctl` copy out the packed row they index, because Icarus refused the old form; yosys proves both modules unchanged.

Measured outline: the top is 255.528 x 248.94 um (63,611 um2, aspect 1.026), and each bank is 122.580 x 93.420 um (11,451 um2).

## Targets and results

Every figure in the column of release 1.1 comes from the clean-checkout `make signoff` of `0848625` and the project's checks run on its databases (*Release 1.1 clean-checkout make signoff*, section Fourth run). Release 1.0's figures come from its release run (*Release 1.0 clean-checkout make signoff*), and its hold-buffer count and IR figure with the banks' current from its rebuild at `7e21194` (*Release 1.0 rebuilt with the levels check*).

| target | specification | release 1.1 (`0848625`) | release 1.0 | source |
|---|---|---|---|---|
| clock, bank | 900 MHz (1.111 ns), SS and FF, extracted | setup +3.2 ps, hold +8.4 ps; port skew 19.2 ps; SIGNOFF PASS | the same | bank sign-off |
| clock, top | 900 MHz | setup +40.2 ps at SS, hold +4.6 ps at FF; port skew 47.7 ps of 55.6; SIGNOFF PASS | setup +13.5 ps, hold +8.2 ps; port skew 40.6 ps; SIGNOFF PASS | top sign-off |
| hardened bank at the top | the bank's own run passes on the same GDS and RTL | `levels` passes; 128,146 cells over both levels | `levels` not run | top sign-off |
| clock slew at registers | 60 ps at TT | bank 22.1 ps, top 30.4 ps | bank 22.1 ps, top 30.7 ps | sign-off |
| flat timing, both levels | SS and FF, func and shift | pass: hold +5 ps func SS, +3 ps func FF, +25 ps shift SS, +5 ps shift FF; setup +47 ps; bank edge setup +81 ps, hold +30 ps | pass: hold +4 ps at worst; setup +18 ps | `make flat-timing` |
| clock skew, spine and bank port registers | aim of 50 ps at FF | **55.4 ps** at FF (289.5 to 345.0 ps), 85.9 ps at SS | **56.5 ps** at FF, 82.0 ps at SS | `make clock-skew` |
| bank port budgets | every row within budget, func and shift | none of 32 rows over in func mode (`xdout_control` 750 ps against 761), none of 31 in shift mode | 8 of 32 and 7 of 31 over | `make bank-arrivals` |
| slice views | agree with flat timing | within 0.8 ps on the ring arcs and 1.5 ps on the clock-tree paths at SS, TT and FF | clock-tree paths wrong | `make check-views` |
| ring joint | timed, with the tolerated skew | passes; the next slice's clock may come up to 54 ps later or 64 ps earlier | not timed | `make ring-joint` |
| ordered requests | at least 990 per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload`, sign-off |
| beats in / out | at least 990 per 1,000 cycles each | 1,129 / 1,005 | the same | bench `+test=workload` |
| buffered read latency | at most 9 cycles | 7 in each bank, RTL and final netlists | the same | sign-off, `make latency-netlist` |
| credit return | at most 4 cycles | 2 in each bank, RTL and final netlists | the same | sign-off, `make latency-netlist` |
| bank cells | 24,000 estimate | 27,922 synthesized, 31,069 placed | the same | bank sign-off, `make check-layout` |
| spine cells | 16,000 estimate | 29,025 synthesized, 36,367 placed | 29,025 and 37,065 | sign-off, `make cell-counts` |
| hold buffers at the top | aim of fewer than 1,000 | **4,287** in the databases (3,871 at the tree stage, 371 at global route, 45 in the ECO); the flow's logs give 4,092, since the resizer's count at global route began again after 195 | **5,133** in the databases (4,629 by the logs) | flow logs, `make cell-counts` |
| bank utilization | 53% | 52.9% | 52.9% | `make check-layout` |
| top aspect | 1.0 to 1.2 | 1.026 | 1.026 | `make check-layout` |
| channels | at most 12 um | 10.368 um | 10.368 um | `make check-layout` |
| SLVT share | at most 28% of cells | bank 17.1%, top 18.9% | bank 17.1%, top 15.7% | `make check-layout` |
| static IR drop | 1.0% bank, 2.0% top, 3% together | bank 0.69% VDD, 0.57% VSS; top, with each bank's 23.3 mW, 1.69% VDD and 1.74% VSS; together 2.39% and 2.31%; with the banks' current spread over their pins, top 1.32% and 0.66% | top 1.16% and 0.91% with the banks at 0 mW; **4.47%** and **3.82%** with them (rebuild) | sign-off, `make check-ir-split`, `make ir-spread` |
| idle power | at most 15% of full load | 5.48 mW against 68.92 mW (8.0%) | 5.52 mW against 68.86 mW (8.0%) | `make check-idle-power` |
| scan | ten chains, flushed | all 20,905 scan flops on 10 chains flush | the same | `make sim-scan` |
| four-state reset | no control output unknown | pass on the RTL and the final netlists | the same | `make sim-reset sim-reset-netlist` |
| coverage | 90% of lines and branches | top 99.8% / 99.5%, bank 99.6% / 99.5% | the same | sign-off |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30, 20 of 20; bank 30 of 30, 19 of 20 | the same | sign-off |

Figures that pass through the SRAMs rest on their typical-only views and are estimates, and so are the power and IR figures, which take the SRAMs' power from the specification.

## What is open

* The bank closes from a clean checkout with +3.2 ps of setup, thinner than the +6.7 ps of the bank built step by step. Its ECO stage ends with threshold-voltage swaps, because its route step alone ended at -6.6 ps once the HB delay cells were barred.
* The top's ECO stage routes the whole top again from its guides (54.7 minutes of detailed routing on release 1.1's run, 47 on release 1.0's), because its incremental mode did not converge after a pin without access (*porlock_ha ECO on the routed top*). Its swap step's closing line used to print a worst setup of -1155.6 ps: the timer's worst-slack call read required times that the swaps had invalidated. Both ECO steps now search the required times again before that call. Since release 1.1 the ECO steps time the banks by the budget view, so their closing lines give the worst slack against the budgets (−3.0 ps on release 1.1's run), and the stage's final report the worst slack against the bank's own arcs (+42.8 ps).
* Top setup at sign-off is +40.2 ps on release 1.1 (+13.5 ps on release 1.0), but the flow's repair ended short of its 60 ps margin at the tree stage (+4.2 ps) and at global route (+28.7 ps), both on `u_bank0/xdout_ready`, which the budget view asks to arrive within 600 ps of the bank's mean clock. Top hold at sign-off is +4.6 ps at FF, from the ring input `ring_cw_in_req[78]`.
* Clock skew over the spine's registers and the banks' port registers is 55.4 ps at FF on release 1.1 (56.5 ps on release 1.0) against the aim of 50 ps, and hold repair at the top adds 4,287 buffers (4,092 by the flow's logs) against the aim of fewer than 1,000 (`signoff/pending`). Four attempts missed both aims: the stock tree with the banks balanced against their views (53.4 to 58.3 ps on the builds so far), the ring input gates moved up the tree, which saved hold buffers but broke sign-off's port skew at SS (*porlock_ha builds on the RTL after the review fixes*), the designed tree (`TOP_CLOCK_TREE=designed`) on a re-extracted copy, which read 43.2 ps at FF after routing but missed sign-off's hold and one slew (*porlock_ha designed clock tree*), and the designed tree built through the route-mode ECO, which met sign-off's timing (setup +2.7 ps, hold +7.6 ps) but read 59.7 ps at FF with 4,516 hold buffers, because the gates' own trees ended up to 26.8 ps off their target, and missed flat timing by 4.0 ps (*porlock_ha designed tree with the route-mode ECO*). The stock tree stays the default. Most hold buffers serve the ring inputs, whose minimum input delay of 0 ps against the registers' own mean arrival costs about a tenth of the insertion at every ring input register through the derates, whatever the tree.
* The slice's Liberty views of release 1.0 are wrong and must not be used: the Liberty writer leaves a bank's own tree out of the clock-tree paths (142.3 ps at FF, where the longest path is 322.8 ps), and its clock-to-output tables leave out the wire between an output buffer and its pin (off by -59.0 to +26.9 ps at SS). The views script corrects both and writes each clock-tree path as a table over the slew at `clk`, and `make check-views` compares each view with flat timing. The views of release 1.1 pass at SS, TT and FF, within 0.8 ps on the ring arcs and 1.5 ps on the clock-tree paths. The bank's views of release 1.0 had the same clock-to-output fault, up to 12.4 ps at FF, which flat timing does not read (*Porlock-HA integration notes*, section Hand-off views).
* `make bank-arrivals` passes on release 1.1, with none of 32 rows over budget in func mode and none of 31 in shift mode; the tightest row is `xdout_control`, 750 ps at `u_bank2/xdout_valid` against 761 (8 rows over in func mode and 7 in shift mode on the rebuilt release 1.0 top). The top's flow and its ECO stage's repair and swap steps time the banks by a copy of their slow view that carries the budgets, the bank holds its outputs 35 ps past its mean clock arrival, and `scan_in` has a shift-mode budget of 900 ps (*Porlock-HA integration notes*, section Bank port budgets). That view reads an output 14.0 ps more pessimistic than the budget, because its arc starts from the late clock arrival at the bank's `clk` pin where the budget counts from the mean of the early and late arrivals; it errs on the safe side (*Release 1.1 clean-checkout make signoff*, section The ECO stage against the budgets). The loop through `xdout_ready` stays combinational.
* The specification gives an entry's earliest retire but no latest. The bench takes a bank to retire an entry within 6 cycles of its last own condition or 3 cycles of its predecessor's retire, 4 more for a cancelled or completed UPGRADE or a cancelled write-back, after the younger requests of its line that may still need it, and one cycle later for every other entry of the bank that may retire first and every request that reaches the bank meanwhile. The window between that bound and the earliest retire is not judged. The bound is the bench's own assumption about the bank's retire pipeline.
* The directed cases are placed for their own home stop. With another home (`+home=N`), `+test=conflict` misses its planned beat orders and `+test=latency` finds 5 of 8 buffered reads, as the bench's own `bench:` messages say. The refused-beat burst in `+test=contention` covers memory writes, not reply bursts.
* The top's `levels` check runs since the bank's `[[macro]]` lost its `netlist` key, which made the bank a plain macro, and it passes on release 1.1, with 128,146 cells over both levels (`all_levels_cells`). With it the top's power analysis counts each bank's 23.3 mW (106.96 mW for the slice), which release 1.0's top left out. Sign-off's `ir` puts each bank's current on one node tied to the middle of each of the bank's M6 supply pins, where the bank takes it through every crossing of those pins with the top's M7 straps; `make ir-spread` spreads it over those crossings. With the mesh of seven 2 um straps of each rail every 50 um on M8 and M9, release 1.1 reads 1.69% on VDD and 1.74% on VSS at sign-off and 1.32% and 0.66% spread, against 4.47% and 3.82%, and 6.42% and 2.30%, on the rebuilt release top (*porlock_ha static drop with the banks' current spread*).
* The ring joint between two slices is timed by `make ring-joint`. On release 1.1 it passes with +304.0 ps of setup and +54.1 ps of hold at skew 0, and it tolerates the next slice's clock up to 54 ps later or 64 ps earlier, both limits set by hold at FF (*Porlock-HA integration notes*, section Ring timing between slices). The chip's clock distribution must keep within them.
* One mutant survives at the top: the bank clock gate's enable with `bank_idle` stuck at 0, which no port of `porlock_ha` can show; `make power-idle check-idle-power` is the check that sees it. One control mutant survives at the bank level: `pick_blocked` in `bank_data` held at 0, which needs a writer that breaks rule S3 to reach.
* The bench reaches the retire rule of DR-26 only through reads behind open write-backs and the allocation check.
* The response-slot claims are checked by the bench with one home and random foreign claims, and by the claims model with two adjacent homes on a ring of 3 stops (*Protocol models*). Review rows DR-30 and DR-31 are open: on a ring full of requests a home can starve when another busy home needs the same return slots, or when a busy home upstream fills the rsv slots; both need a change of the ring protocol (*Porlock-HA design review*).

## Hand-off views

`make bank-views` and `make top-views` write each level's views from the result of its ECO stage, under `build/ha_bank/views/` and `build/porlock_ha/views/`. *Porlock-HA integration notes* give the budgets, the ring pin order and the figures that go with them.

| view | what it was checked against | not checked |
|---|---|---|
| GDS | each level's `signoff run` (DRC on sampled windows, LVS by tracing metal to pins; the SRAMs are empty cells) | the SRAMs' layout |
| LEF | the bank's by sign-off's `macros` check at the top (pins against Liberty and model); the top's ring pins against the committed order (`make check-ring-pins`) | the top's LEF beyond its ring pins |
| Liberty (SS, TT, FF) | the bank's views carry the top's sign-off timing, and flat timing with both levels' parasitics passes across the bank edge (setup +81 ps, hold +30 ps on release 1.1); the slice's views against flat timing at each corner (`make check-views`): within 0.8 ps on every ring arc and 1.5 ps on every clock-tree path on release 1.1 | release 1.0's views of both levels, written before the views script's corrections |
| netlist | sign-off's equivalence, RTL comparison and gate-level bench at each level; scan flush, four-state reset and `+test=latency` on the final netlists | |
| SPEF | read by sign-off's timing at each level and by flat timing | against another extractor |
| SDC | sign-off's `sdc` check at each level (periods, uncertainty, derates, budgets, drivers, loads) | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the spine, the bank and the wrappers; `rtl/models/` has the SRAM behavioural models |
| `tb/` | self-checking testbench, ring model and reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC of both levels; the mode comes from `SIGNOFF_MODE` (func, shift) |
| `flow/` | ORFS configuration and Tcl hooks by level, with shared scripts in `flow/common/` |
| `scripts/` | scan stitching, floorplan and layout checks, IR split, idle power, flat timing, clock skew, ring pin order, hand-off checks, layout picture, CI driver |
| `tests/` | the scan flush and four-state reset benches (`tests/sim/`) and the bad inputs of the project's checks (`tests/cases/`) |
| `signoff/`, `designs/` | sign-off configuration, open items and design descriptions |
| `doc/` | plan, interface, design review, protocol models, integration notes |
| `runs/` | run table and records |

## Tools and tests

The project needs the tools installed on this machine: `signoff` (the sign-off command), Yosys with slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator, Icarus Verilog and the ASAP7 kit; `make model` also needs rumur. `build/` holds every result and may be a link to a cache folder.

The test command is `make ci` (run by `.ci/run`). It runs, in two lanes side by side:

* `signoff lock` and `signoff run signoff/porlock_ha.toml --only lock,design,bench,coverage,mutants`;
* the bank's flow through placement (`make bank-ci`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
* the floorplan and scan check on the placed bank (`make bank-check-floorplan`);
* `signoff run --early` on the placed bank and on the top's synthesized netlist.

Build targets, each rebuilding what it needs from committed files:

| target | result |
|---|---|
| `make bank-final` | the bank to GDS (`build/ha_bank/results/asap7/ha_bank/base/6_final.*`) |
| `make bank-eco` | the ECO stage on the routed bank: repair and routing again from the guides (`.../ha_bank/eco_route/`), then threshold-voltage swaps that keep every wire, its final report and GDS (`.../ha_bank/eco/6_final.*`) |
| `make bank-views` | the bank's hand-off views from the ECO's result in `build/ha_bank/views/`: LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, GDS, SDC |
| `make top-place top-cts top-route top-final` | the top's stages, ending in `build/porlock_ha/final.{odb,gds,v,spef}`; `TOP_CLOCK_TREE=designed` builds the designed tree in place of the stock one |
| `make top-eco` | the ECO stage on the routed top: repair, a clock buffer for each far register and routing again from the guides in `.../porlock_ha/eco_route/` (`TOP_ECO_MODE=route`, the default), then threshold-voltage swaps that keep every wire (`TOP_ECO_MODE=swap` runs these alone on the flow's result), its final report and GDS (`.../porlock_ha/eco/6_final.*`) |
| `make top-views` | the slice's hand-off views from the ECO's result in `build/porlock_ha/views/`: LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, GDS, SDC |
| `make sim-checks` | scan flush of every chain and the four-state reset simulation |
| `make own-checks` | layout, IR split, idle power, flat timing and clock skew checks on the final databases |
| `make ir-spread` | the top's static drop with each bank's current spread over the crossings of its M6 supply pins with the top's M7 straps, from the top's sign-off folder, against 2% for the top and 3% with the bank's own drop |
| `make bank-arrivals check-ring-pins scan-chains` | hand-off checks in `build/handoff/`: arrivals at the bank pins of the routed top against the bank's budgets (failing on any row over budget), every ring pin of the top's abstract against the committed order, and the chains' lengths in the routed databases (*Porlock-HA integration notes*) |
| `make check-views`, `make ring-joint` | the slice's Liberty views against flat timing of both levels at SS, TT and FF, and two slices joined by their ring pins, timed at SS and FF in func and shift mode with the skew between them at zero and at the tolerated limits |
| `make own-checks-bad`, `make ir-spread-bad`, `make bank-check-floorplan-bad`, `make bank-arrivals-bad check-ring-pins-bad scan-chains-bad check-views-bad ring-joint-bad` | each check run on a bad input, which it must refuse |
| `make latency`, `make latency-netlist` | buffered read and credit return of each bank from `+test=latency`, on the RTL and on the final netlists (zero-delay gate simulation); `latency-bad`, `latency-netlist-bad` show them refusing bad inputs |
| `make cell-counts` | cells by unit of the bank and the spine, synthesized and placed, in `build/counts/` (`make cell-counts-bad` shows it refusing a bad input) |
| `make model` | the protocol models (outside CI, 16 to 25 minutes) |
| `make signoff` | every level from a clean checkout to GDS, its whole `signoff run`, and the project's own checks with the bank arrivals, the views check and the ring joint, with logs in `build/logs/`; `THREADS` pins the flow's thread count (8 by default) and `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`; 4 h 2 min at 10 threads on this machine for release 1.1's clean-checkout run, which ran alone (4 h 14 min for release 1.0's run, which shared the machine for its first 1 h 40 min), outside CI |
