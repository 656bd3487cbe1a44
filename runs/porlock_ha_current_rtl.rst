porlock_ha builds on the RTL after the review fixes
===================================================

The top was built twice from synthesis to GDS on the RTL of this commit (DR-23 to DR-29 and the Icarus rewrite of ``seq_order`` and ``xbar_ctl``), on the views of the bank signed off in *ha_bank sign-off on the RTL after the review fixes*. Both builds ran on 8 threads with the setup margin of 60 ps, the chains stitched by leaf and the stock tree builder. They differ only at the tree stage, and the second started from the first one's ``place.odb``.

Third top build: ring input gates moved
---------------------------------------

With ``TOP_RING_EARLY = 30`` the tree stage moved the lanes' data input gates up 3 and 2 levels (84.6 and 60.9 ps at FF) and the request input gates one level each, and hold repair added 2,686 buffers. Global routing ended with no overflow and the flow at +54.3 ps, and detailed routing ended clean in its eighth pass after 67 minutes. The flow's final report read +37.8 ps of setup and 5 hold misses, all on ``stop_id`` inputs.

Sign-off on that database, before any ECO (``signoff run signoff/porlock_ha.toml -j 3``, 77 minutes), passed setup at SS (+37.8 ps, equal to the flow's figure), DRC, LVS, routing, equivalence, the bench, coverage, mutants and IR, and failed two checks besides the pending rows that no longer matched anything::

    fail hold/func/FF: -0.007434 ns (at least 0), stop_id[1] to u_cfg/stop[1]$_DFF_P_/D; 4 of 12950 endpoints miss
    fail port_skew/func/SS/clk: 0.091596 ns (at most 0.05555), u_lane_cw/west_data[243]$_DFF_P_/CLK at 0.3988, mean 0.4904; 556 of 1584 port registers over
    fail port_skew/func/TT/clk: 0.068304 ns (at most 0.05555), u_lane_cw/west_data[243]$_DFF_P_/CLK at 0.3012, mean 0.3695; 368 of 1584 port registers over

The port skew check measures the registers on paths from and to the top's ports against their mean arrival. The moved gates put the ring input registers up to 92 ps ahead of that mean at SS, so the move that saved hold buffers breaks the check. ``make clock-skew`` read 89.3 ps at FF (265.8 to 355.1 ps) and 141.8 ps at SS over the spine's registers and the banks' port registers.

Fix: the ring input gates stay where the builder puts them (``TOP_RING_EARLY = -1``), and the hold at the ring inputs is repaired with buffers.

Fourth top build: ring input gates in place
-------------------------------------------

The second build ran the tree stage again from the same placement with ``TOP_RING_EARLY = -1``. Hold repair then added 4,142 buffers at the tree stage (581 ring input endpoints missed before repair, against 200 with the gates moved) and 7 at global route, which ended with no overflow and the flow at +53.1 ps. Detailed routing ended clean in its fifth pass after 71 minutes. The flow's final report read +52.2 ps of setup and 14 hold misses, the worst −10.6 ps on ``stop_id[4]``.

Sign-off's timing on that database (``--only slack,clocks,electrical``) passed the port skew, and failed only what the ECO stage is for::

    fail hold/func/FF: -0.002218 ns (at least 0), stop_id[1] to u_cfg/stop[1]$_DFF_P_/D; 2 of 12950 endpoints miss, by 0.004093 ns in all
    fail slew/func/SS: 1 pins over; worst place7752/Y 0.3268 ns (at most 0.32)

``make clock-skew`` read 53.4 ps at FF (298.4 to 351.8 ps) and 82.6 ps at SS over the spine's registers and the banks' port registers, and ``make flat-timing`` read func setup +52 ps at SS, hold −6 ps at SS and −2 ps at FF, with +58 ps of setup and +22 ps of hold across the bank edges.

ECO stage
---------

The stage first ran in its route mode (``flow/common/eco.tcl``, every wire removed and routed again from the guides, 10 threads). Repair took 1.3 minutes and inserted 67 hold buffers, and routing ended clean after 58.6 minutes, but the new route and a 174 ps ``HB4xp67`` hold cell on the input ``ring_ccw_in_dhdr[22]`` left setup far off::

    eco before: worst setup 52.2 ps, worst hold -5.6 ps
    eco: 110 cells new, resized or moved; wires of 37788 nets removed
    eco: detailed routing left 0 violations
    eco after: worst setup -64.6 ps, worst hold 7.1 ps

The stage ran outside the flow's steps, each of which sets the dont-use list itself, so hold repair took the platform's HB delay cells (71 in that result, and 60 in the signed-off bank's ECO). ``eco.tcl`` now sets the list.

The top's stage now swaps threshold voltages only (``flow/common/eco_swap.tcl``, ``TOP_ECO_MODE = swap``). A swap keeps the cell's outline and pins, so the routed wires stay as they are and the flow's final report extracts the same layout again. Cells on hold paths within 10 ps of the limit go one step slower (SL to L to R) where the swapped cell's setup slack stays positive, and drivers over their slew limit go one step faster::

    eco before: worst setup 52.2 ps, worst hold -2.3 ps
    eco: hold, input824 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    eco: hold, input827 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    eco: slew, place7752 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    eco: 3 cells swapped in place
    eco after: worst setup 52.2 ps, worst hold 0.4 ps

The remaining hold paths within 10 ps have no slower cell to swap, so the stage stopped there.

Sign-off
--------

A whole ``signoff run signoff/porlock_ha.toml -j 6 --record`` on the ECO's result (43 minutes, DRC on 130 of 650 windows the longest part) gave::

    PASS  slack        30 of 30 items passed, 131 s
    PASS  clocks
    PASS  drc          3 of 3 items passed, 2171 s
    SIGNOFF PASS porlock_ha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and wrote the top's rows of ``runs/signoff.csv``. The project's own checks ran on the same databases.

=============================================  ==================  ==================  ==================
figure                                         third build         fourth, before ECO  fourth, after ECO
=============================================  ==================  ==================  ==================
hold buffers, tree stage                       2,686               4,142               4,142
setup, func SS (sign-off)                      +37.8 ps            +52.2 ps            +52.2 ps
hold, worst of SS and FF (sign-off)            −7.4 ps             −2.2 ps             +0.4 ps (FF)
port skew at SS (limit 55.6 ps)                91.6 ps             passed              32.8 ps
slew over the limit                            0                   1 pin (326.8 ps)    0
clock skew, spine and bank ports, FF / SS      89.3 / 141.8 ps     53.4 / 82.6 ps      53.4 / 82.6 ps
flat timing, func SS hold                      not run             −6 ps               −1 ps
IR drop, top VDD / VSS                         not recorded        not run             1.12% / 0.91%
=============================================  ==================  ==================  ==================

Other figures of the final run: clock latency 495 ps at SS and 306 ps at FF, clock slew 32.2 ps, 0 DRC markers outside the 16 rule classes that stock blocks break too (64,622 there), standard-cell power of the spine 13.6 mW in the workload at TT, coverage 99.8% of lines and 99.5% of branches, mutants 29 of 30 and 20 of 20 (survivor 15, the bank clock gate's enable). Own checks: ``check-layout`` passed (top aspect 1.026, channels 10.368 µm, SLVT 15.2%), ``check-ir-split`` passed (1.81% VDD and 1.48% VSS together), idle power 8.0% of full load, all ten chains flush, four-state reset passes on the netlists, ``+test=latency`` gives 7 and 2 cycles in each bank on the final netlists, and ``check-ring-pins`` finds all 1,556 ring pins of the built LEF in their places.

Open: flat timing misses hold by 1 ps on one endpoint at func SS, the only failure of ``make flat-timing``; clock skew stays 3.4 ps over its aim at FF; the sign-off hold margin at FF is 0.4 ps. The database was built step by step from one placement, not by ``make signoff`` from a clean checkout.
