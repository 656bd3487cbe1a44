# Porlock-HA

Porlock-HA is the home agent of one stop of a 24-slice ring server processor. It takes the requests for its own address range off two counter-rotating rings, orders one per cycle, snoops every other stop, tracks each request in one of four tracker banks and returns the line. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `porlock_ha` (the spine) holding four copies of the hardened partition `ha_bank`.

![First placement of the top level](doc/images/top_place.png)

The picture shows the first placement of the top (spine cells between the four bank abstracts, which carry their M6 supply straps). It was made with the planned 106 by 81 um bank abstract, before the bank grew to 115.7 by 88.6 um.

**Status: not signed off.** The RTL, testbench, constraints and both levels through placement exist. Routing, GDS, the hand-off views and a whole sign-off run have not been made yet. The bench and mutant figures below come from commit `851c6fd`; the placement figures come from the runs recorded in `runs/` on the RTL of that commit.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS | placed WNS +32.6 ps (bank), +38.1 ps (top, func) | runs: ha_bank placement run 8, porlock_ha placement; ideal clocks, no tree |
| ordered requests | at least 990 per 1,000 cycles | 928 | bench `+test=workload` |
| beats in / out | at least 990 per 1,000 cycles each | 1,036 / 912 | bench `+test=workload` |
| buffered read latency | at most 9 cycles | 7 | bench `+test=latency` |
| credit return | at most 4 cycles | 2 | bench `+test=latency` |
| bank cells | 24,000 estimate | 23,701 synthesized | bank flow, latest synthesis |
| spine cells | 16,000 estimate | 22,949 synthesized, 24,153 placed (estimate to be corrected in the plan) | porlock_ha placement, current RTL |
| bank utilization | 53% | 50.0% placed, 53.3% projected after tree and repair | bank floorplan check |
| bank outline | plan 106 x 81 um | 115.668 x 88.560 um | ha_bank first synthesis record |
| top aspect | 1.0 to 1.2 | 1.047 with the planned bank (222.3 x 212.2 um); 1.06 expected with the real bank | porlock_ha placement |
| channels | at most 12 um | 10.26 um | porlock_ha placement |
| SLVT share | at most 28% of cells | 11.9% (bank), 25.4% (top) placed | placement reports |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | not measured | |
| idle power | at most 15% of full load | not measured | |
| mutants | 26 of 30, 14 of 20 control | passed (8 survivors listed) | `signoff --only mutants` |

Figures resting on the SRAMs' typical-only views are estimates. Placed timing is at SS with 5% derates and 35 ps uncertainty, with ideal clocks and placement parasitics.

## What is open

* Workload throughput misses its goal: ordered 928 and beats out 912 per 1,000 cycles against 990. Replies wait 50 to 62 cycles after their last train or beat, against about 37 for a home timed to the specification, so all 32 entries of each bank fill. The bank's output side (line reads behind incoming writes, a two-place output buffer, one held beat for both lanes) is the cause; a home timed to the specification with one held beat per bank still reaches only 966, so the interface needs a change too.
* The protocol models found three faults in the specification (*Design review*, DR-20 to DR-22): an UPGRADE that lost its copy, a buffered RD_OWN that replies before its trains, and a retire during an open chain search. The RTL holds the third; the first two are not yet changed in the specification, RTL or bench.
* The response trains of two homes can land in the same response slot. The home cannot prevent this alone; it needs a reservation rule for the whole ring (*Porlock-HA integration notes*, section Response-slot reservation).
* Clock trees, routing, GDS, hand-off views, scan flush simulation, four-state reset simulation, flat timing, IR drop, idle power and a whole `signoff run` at both levels.
* Coverage has not been measured and is not yet in CI.
* The top level has not been placed with the real bank abstract.

Open sign-off items stand in `signoff/pending` with their figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the spine, the bank and the wrappers; `rtl/models/` has the SRAM behavioural models |
| `tb/` | self-checking testbench, ring model and reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC of both levels; the mode comes from `SIGNOFF_MODE` (func, shift) |
| `flow/` | ORFS configuration and Tcl hooks by level, with shared scripts in `flow/common/` |
| `scripts/` | scan stitching, floorplan check, ring pin order, layout picture, CI driver |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | plan, interface, design review, protocol models, integration notes |
| `runs/` | run table and records |

## Tools and tests

The project needs the tools installed on this machine: `signoff` (the sign-off command), Yosys with slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog and the ASAP7 kit; `make model` also needs rumur. `build/` holds every result and may be a link to a cache folder.

The test command is `make ci` (run by `.ci/run`). It runs, in two lanes side by side:

* `signoff lock` and `signoff run signoff/porlock_ha.toml --only lock,design,bench,mutants`;
* the bank's flow through placement (`make bank-ci`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
* the floorplan and scan check on the placed bank (`make bank-check-floorplan`; `make bank-check-floorplan-bad` shows it failing on a damaged database);
* `signoff run --early` on the placed bank and on the top's synthesized netlist.

Other targets: `make bank-synth bank-floorplan bank-place`, `make top-synth top-floorplan top-place`, `make model`.
