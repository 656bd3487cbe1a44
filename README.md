# Porlock-HA

Porlock-HA is the home agent of one stop of a 24-slice ring server processor. It takes the requests for its own address range off two counter-rotating rings, orders one per cycle, snoops every other stop, tracks each request in one of four tracker banks and returns the line. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `porlock_ha` (the spine) holding four copies of the hardened partition `ha_bank`.

![Routed top level](doc/images/top_route.png)

The picture shows the routed `porlock_ha` (255.528 x 248.94 um) without its supply mesh: the four banks as hardened blocks in the corners, the 62.1 um spine across the middle with the two ring lanes on its horizontal layers, and the south channel that carries the clock trunk and the south-edge signals. The routed bank itself is shown in `doc/images/bank_route.png`.

**Status: not signed off.** Both levels have been routed to GDS and through a whole `signoff run`, but the RTL has changed since at both levels for the review rows DR-23 to DR-29, so neither routed database matches the RTL of this commit and both must be built again. On the RTL before those changes the bank was signed off after its ECO stage (`SIGNOFF PASS ha_bank`, *ha_bank ECO on the routed database*), and the top routed clean but missed setup by 58 ps, hold by 8.1 ps and the slew limit on two pins (*porlock_ha first route and sign-off run*). The top now has an ECO stage (`make top-eco`) that routes only the nets it touches, and a tree stage that stitches the spine's chains leaf by leaf and moves the ring input gates up the tree, which took the tree stage's hold buffers from 7,115 to 1,971 (*porlock_ha clock tree and hold buffers*). RTL freeze is declared below.

## RTL freeze

The RTL is frozen at commit `d6f7328`. Changes to `rtl/` after it need a reason from a report, a review row or a failing test, and the commit that makes one says which. The bank's RTL at the freeze is the one that was routed. The spine's RTL at the freeze adds the data-slot precedence, whose reason was the workload run (987 ordered and 985 beats out per 1,000 cycles against 990); the routed top and its sign-off figures are of the spine before it, at commit `fab62f4`, so the top must be built again from the frozen RTL.

Changes after the freeze, each named by its review row in *Porlock-HA design review*: the lanes pass every slot through a home in reset except its own beats (DR-23, `ring_lane`), and a write-back never waits for owner beats, which with early writer's beats are now counted as protocol errors (DR-24 and DR-25, `bank_collect` and `bank_entry`). A home that holds more response slots of a lane than its `CLAIM_LIMIT` sends no snoop whose train returns in that lane (DR-29, `rsp_assoc`). The bank count in `seq_order` and the data-slot precedence in `xbar_ctl` copy out the packed row they index, because Icarus refused the old form and `make sim-reset` could not compile; yosys proves both modules unchanged. Both levels must therefore be built again, the bank included. The bench follows the settled rules, and its cases for these rows fail on the RTL before each change (*Porlock-HA design review*).

Measured outline at the freeze: the top is 255.528 x 248.94 um (63,611 um2, aspect 1.026), and each bank is 122.580 x 93.420 um (11,451 um2).

## Targets and results

Bench, coverage and mutants come from the CI function lane (`signoff run signoff/porlock_ha.toml --only lock,design,bench,coverage,mutants`) on the RTL with the changes after the freeze and the bench that follows them. The bank's layout figures come from its ECO stage and the whole sign-off run (`SIGNOFF PASS`) on the configuration of this commit; the top's from its first route and the whole sign-off run at `fab62f4`; own checks from the same databases.

| target | specification | measured | source |
|---|---|---|---|
| clock, bank | 900 MHz (1.111 ns), SS and FF, extracted | setup +22.6 ps, hold +8.2 ps | ha_bank ECO, sign-off |
| clock, top | 900 MHz | setup -58.0 ps (392 of 12,892 endpoints, bank output `xdout_valid` to the crossbar's beat registers), hold -8.1 ps (`stop_id[3]` to `u_cfg/stop[3]`) | porlock_ha first route, sign-off |
| flat timing, both levels | SS and FF, func and shift | func SS setup -41 ps, hold -17 ps; func FF hold under 0 by less than 0.5 ps; shift SS hold -4 ps; shift FF pass; across a bank edge hold +25 ps or more | `make flat-timing` |
| ordered requests | at least 990 per 1,000 cycles | 1,000 | bench `+test=workload`, CI |
| beats in / out | at least 990 per 1,000 cycles each | 1,129 / 1,005 | bench `+test=workload` |
| buffered read latency | at most 9 cycles | 7 | bench `+test=latency` |
| credit return | at most 4 cycles | 2 | bench `+test=latency` |
| bank cells | 24,000 estimate | 27,344 synthesized, 30,790 placed | ha_bank ECO, sign-off |
| spine cells | 16,000 estimate | 27,787 synthesized; 39,902 placed at the top level with the tree, repair and hold buffers (spine RTL of `fab62f4`) | porlock_ha first route |
| bank utilization | 53% | 52.7% | `make check-layout` |
| top aspect | 1.0 to 1.2 | 1.026 | `make check-layout` |
| channels | at most 12 um | 10.368 um | `make check-layout` |
| SLVT share | at most 28% of cells | bank 16.8%, top 15.1% | `make check-layout` |
| static IR drop | 1.0% bank, 2.0% top, 3% together | bank 0.70%, top 1.67% (VDD); together 2.37% VDD, 1.93% VSS | sign-off, `make check-ir-split` |
| idle power | at most 15% of full load | 5.5 mW idle against 70.7 mW under the workload (7.8%), standard cells of the spine and four banks | `make power-idle check-idle-power` |
| scan | ten chains, flushed | 10 chains (1,914 and 1,915 flops in each bank, 2,779 and 2,780 in the spine) flush; all 20,875 scan flops on a chain | `make sim-scan` |
| four-state reset | no control output unknown | pass on the RTL | `make sim-reset` |
| coverage | 90% of lines and branches | top 99.8% / 99.5%, bank 99.6% / 99.5% | CI, bank sign-off |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30, 20 of 20; bank 30 of 30, 19 of 20 | CI, bank sign-off |

Figures that pass through the SRAMs rest on their typical-only views and are estimates, and so are the power and IR figures, which take the SRAMs' power from the specification.

## What is open

* Both levels must be built again from this commit's RTL and signed off. The figures in the table above for the bank's and the top's layout, timing, power and checks are of the RTL before DR-23 to DR-29. The bank was built again from this RTL through its ECO stage (`make bank-views`, 6 threads), where the flow's own timing after the ECO read setup +5.3 ps and hold +8.6 ps with detailed routing left clean; no `signoff run` has been made on it yet.
* Top setup missed by 58 ps on 392 endpoints in the first route, on the path from a bank's `xdout_valid` through the crossbar's grant and the clockwise lane's insertion select (fanouts of 49 and 52) to the crossbar's beat data registers, which the flow had read as met at global route. The top's flow now repairs setup with a 60 ps margin; a top built on the RTL of DR-23 to DR-26 reached global route with no overflow and +65 ps in the flow's timing, and has not been extracted yet. The select's reach across the spine is unchanged.
* The first route's hold miss (8.1 ps at SS on `stop_id[3]` to `u_cfg/stop[3]`) and its two slews (345 and 324 ps on repair buffers) are what `make top-eco` is for. Its trial on a copy of the first routed top had not finished when this README was written, and the stage has not run on a top of the current RTL.
* The top's clock tree is still the stock builder's, edited after it is built. `make clock-skew` finds 61.3 ps of skew at FF on the first route across the spine's 5,559 registers and the banks' 8,248 port registers (282.6 to 343.9 ps) against an aim of 50 ps, and the tree-stage edits raise the spread on purpose for the ring input registers. Hold repair still adds about 2,000 buffers at the tree stage against an aim of fewer than 1,000. A trunk and distribution of placed drivers has not been built.
* The bank's ECO stage routes the whole bank again from its guides; the incremental mode written for the top (`ECO_INCREMENTAL`) has not been tried on the bank.
* The specification gives an entry's earliest retire but no latest. The bench takes a bank to retire an entry within 6 cycles of its last own condition or 3 cycles of its predecessor's retire, 4 more for a cancelled or completed UPGRADE or a cancelled write-back, after the younger requests of its line that may still need it, and one cycle later for every other entry of the bank that may retire first and every request that reaches the bank meanwhile. An ordering into an entry before its earliest retire, an ordering with every entry of the bank held, a refused candidate with an entry free past that bound, and a higher entry taken over such a free one all fail; the window between is not judged. In the twelve runs 1,230 of 130,038 lower entries passed over by an ordering, and 254 of 13,195 refused candidates, fell in that window (a refusal is also left unjudged while a snoop queue is nearly full, 7,323 times). The bound is the bench's own assumption about the bank's retire pipeline, and a slower but correct pipeline would fail it. Two planted faults, which `signoff run signoff/porlock_ha.toml --only faults` applies to a copy, show both sides: credits that reach the sequencer 10 cycles late fail `+test=reach` with refused candidates, and a credit loaded a cycle before the retiring edge fails `+test=workload` with entries reused before their retire. The bench before this check caught the first only through the credit measurement of `+test=latency` and passed the second.
* The directed cases are placed for their own home stop. With another home (`+home=N`), `+test=conflict` misses its planned beat orders and `+test=latency` finds 5 of 8 buffered reads, as the bench's own `bench:` messages say.
* The refused-beat burst in `+test=contention` covers memory writes, not reply bursts.
* One mutant survives at the top: the bank clock gate's enable with `bank_idle` stuck at 0, which keeps an idle bank's clock running. No port of `porlock_ha` can show it. While a bank is idle (no live entry, no valid port register, no credit or error pulse and `xwake` low), an extra edge changes only registers that are read beside a valid bit that stays 0 (the data fields of the port registers and the entry numbers of the retire, credit and reply pickers), and `bank_idle`, which feeds `pwr_idle`, loads the value it already holds. A copy of the RTL with the enable held at 1 in all four banks gave the same value on every output of `porlock_ha` in every cycle of all twelve bench runs. The check that sees it is `make power-idle check-idle-power`. Under the workload a bank's standard cells draw 12.2 mW, 4.5 mW of it in the clock network, against 0.1 mW idle, so banks clocked through idle would lift the slice's idle share well past 15%. That is an estimate from the figures above; the check was not run on such a netlist.
* The bench reaches the retire rule of DR-26 (a line holder stays until the write-back or UPGRADE just younger than it has both trains in, with or without a read behind) only through reads behind open write-backs and the allocation check; no run reuses a holder's entry while the younger one's trains are out.
* One control mutant survives at the bank level: `pick_blocked` in `bank_data` held at 0, so that a forwarded read picked while a cancelled entry's redirect is pending is not dropped. Reaching it needs a read waiting on a write-back whose writer's beats become complete a cycle or two before the train that cancels it, which only a writer that breaks rule S3 can cause, and the reference model would then have to accept either line for a reply that leaves within the bank's pipeline delay of the cancel. No bench case does this yet.
* The response-slot claims are checked by the bench with one home and random foreign claims. The claims model checks two adjacent homes on a reduced ring of 3 stops (*Protocol models*, section Response-slot claims model); the other 22 homes, the counter-clockwise lane and chip-scale wait bounds are left out.
* Review rows DR-30 and DR-31 are open: on a ring full of requests a home can starve when another busy home needs the same return slots, or when a busy home upstream fills the rsv slots. The claims model reaches the second (finding F5). Both need a change of the ring protocol (*Porlock-HA design review*). `CLAIM_LIMIT` is lowered at full rate only at the end of `+test=workload`, outside its measured window (DR-29).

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
| `make bank-eco` | the ECO stage on the routed bank, its final report and GDS (`.../ha_bank/eco/6_final.*`) |
| `make bank-views` | the bank's hand-off views from the ECO's result in `build/ha_bank/views/`: LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, GDS, SDC |
| `make top-place top-cts top-route top-final` | the top's stages, ending in `build/porlock_ha/final.{odb,gds,v,spef}` |
| `make top-views` | the slice's hand-off views in `build/porlock_ha/views/`: LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, GDS, SDC |
| `make sim-checks` | scan flush of every chain and the four-state reset simulation |
| `make own-checks` | layout, IR split, idle power, flat timing and clock skew checks on the final databases |
| `make bank-arrivals check-ring-pins scan-chains` | hand-off checks in `build/handoff/`: arrivals at the bank pins of the routed top against the bank's budgets, every ring pin of the top's abstract against the committed order, and the chains' lengths in the routed databases (*Porlock-HA integration notes*) |
| `make own-checks-bad`, `make bank-check-floorplan-bad`, `make bank-arrivals-bad check-ring-pins-bad scan-chains-bad` | each check run on a bad input, which it must refuse |
| `make cell-counts` | cells by unit of the bank and the spine, synthesized and placed, in `build/counts/` (`make cell-counts-bad` shows it refusing a bad input) |
| `make model` | the protocol models (outside CI, 16 to 25 minutes) |
| `make signoff` | every level from a clean checkout to GDS, its whole `signoff run`, and the project's own checks; hours, outside CI |
