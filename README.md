# Porlock-HA

Porlock-HA is the home agent of one stop of a 24-slice ring server processor. It takes the requests for its own address range off two counter-rotating rings, orders one per cycle, snoops every other stop, tracks each request in one of four tracker banks and returns the line. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `porlock_ha` (the spine) holding four copies of the hardened partition `ha_bank`.

![Routed tracker bank](doc/images/bank_route.png)

The picture shows the routed `ha_bank` (122.58 x 93.42 um): the line SRAM on the west edge above its 10.8 um pin channel, the header SRAM on the east edge, and the crossbar pins along the south edge. The top level has not been routed yet, so this is the latest routed layout.

**Status: not signed off.** The bank has been taken to GDS and through a whole `signoff run`, which passes every check but setup on five endpoints (-8.5 ps) and the record row. The top has been placed, its clock tree built and globally routed without overflow on the bank's routed views, but its detailed routing was not finished, so there is no top GDS and no whole sign-off run at the top. RTL freeze has not been declared, because the top's routing and timing may still call for RTL changes.

Figures come from these commits: bench, coverage and mutants from the CI run on `806166f`; the bank's layout figures from its second route (RTL of `8302f48`, sign-off at `51d2dc7`); top figures from the runs recorded in `runs/`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, bank | 900 MHz (1.111 ns), SS and FF, extracted | setup -8.5 ps (5 of 7,949 endpoints), hold +3.4 ps | ha_bank second route, sign-off |
| clock, top | 900 MHz | at global route, flow timing +0.7 ps setup and +10.0 ps hold (7,121 hold buffers); not routed | porlock_ha spine congestion |
| ordered requests | at least 990 per 1,000 cycles | 987 | bench `+test=workload`, CI on `806166f` |
| beats in / out | at least 990 per 1,000 cycles each | 1,112 / 985 | bench `+test=workload` |
| buffered read latency | at most 9 cycles | 7 | bench `+test=latency` |
| credit return | at most 4 cycles | 2 | bench `+test=latency` |
| bank cells | 24,000 estimate | 27,344 synthesized, 30,716 placed | ha_bank second route |
| spine cells | 16,000 estimate | 27,791 synthesized | porlock_ha spine congestion |
| bank utilization | 53% | 52.6% routed | `scripts/check_layout.tcl` on the routed bank |
| bank outline | plan 106 x 81 um | 122.580 x 93.420 um (11,451 um2) | *Porlock-HA design plan*, Floorplan |
| top outline | | 255.528 x 248.94 um (63,611 um2), from the routed bank and a 62.1 um spine | top flow at global route |
| top aspect | 1.0 to 1.2 | 1.026 | as above |
| channels | at most 12 um | 10.37 um | porlock_ha first tree (first bank); same channel setting now |
| SLVT share | at most 28% of cells | 16.5% (bank, routed); 19.3% (top after its first tree) | check_layout |
| static IR drop | 1.0% bank, 2.0% top, 3% together | bank 0.70%; top not measured | bank sign-off |
| idle power | at most 15% of full load | not measured on the top | |
| scan | ten chains, flushed | bank: 2 chains of 1,914 and 1,915 flops flush; top not measured | `make sim-scan-bank` |
| four-state reset | no control output unknown | pass on the RTL | `make sim-reset` |
| coverage | 90% of lines and branches | top 99.8% / 99.5%, bank 99.6% / 99.5% | CI on `806166f`, bank sign-off |
| mutants | 85% of 30, 70% of 20 control | top 28 of 30, 20 of 20; bank 30 of 30, 19 of 20 | CI on `806166f`, bank sign-off |

Figures that pass through the SRAMs rest on their typical-only views and are estimates, and so are the power and IR figures, which take the SRAMs' power from the specification.

## What is open

* The top is not routed. With a 50.22 um spine its centre overflowed in global routing on the horizontal layers (M2, M4, M6). With the spine at 62.1 um global routing has no overflow, and detailed routing went from 16,758 violations after its first pass to 2,637 and 1,908 after its second and third; that run was still routing at this commit (*porlock_ha spine congestion*).
* No whole sign-off run at the top, and so none of the checks that need the routed top: flat timing, the IR split, idle power, the top's scan flush and layout check (`signoff/pending` lists them).
* The bank misses setup by 8.5 ps on five endpoints from the static input `cfg_mem_dir`; no ECO stage has been run yet. runs/signoff.csv has no row yet.
* Workload throughput is 987 ordered and 985 beats out per 1,000 cycles against 990. A bank still holds a beat that its lane does not take in about half the cycles; one beat output per lane would need a port change. One mutant that narrows the bank's output-buffer room raised the figures to 992 and 998 on one seed, which is worth a look.
* Review rows DR-23 to DR-26 are open: response codes erased by a home in reset, a cancelled write-back that never retires when another stop answers OWNER, and wording gaps in the specification (*Porlock-HA design review*).
* The response-slot claims are checked by the bench with one home and random foreign claims, not with several homes together, and the protocol models do not include them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the spine, the bank and the wrappers; `rtl/models/` has the SRAM behavioural models |
| `tb/` | self-checking testbench, ring model and reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC of both levels; the mode comes from `SIGNOFF_MODE` (func, shift) |
| `flow/` | ORFS configuration and Tcl hooks by level, with shared scripts in `flow/common/` |
| `scripts/` | scan stitching, floorplan and layout checks, IR split, idle power, flat timing, ring pin order, layout picture, CI driver |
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
| `make bank-views` | the bank's hand-off views in `build/ha_bank/views/`: LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, GDS, SDC |
| `make top-place top-cts top-route top-final` | the top's stages, ending in `build/porlock_ha/final.{odb,gds,v,spef}` |
| `make sim-checks` | scan flush of every chain and the four-state reset simulation |
| `make own-checks` | layout, IR split, idle power and flat timing checks on the final databases |
| `make own-checks-bad`, `make bank-check-floorplan-bad` | each check run on a bad input, which it must refuse |
| `make model` | the protocol models (outside CI, 16 to 25 minutes) |
| `make signoff` | every level from a clean checkout to GDS, its whole `signoff run`, and the project's own checks; hours, outside CI |
