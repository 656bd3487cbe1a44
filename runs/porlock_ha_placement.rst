porlock_ha placement
====================

The top was taken through timing-driven global and detailed placement on the spine's RTL, with ``ha_bank`` as a black box and the scratch bank's abstract in its place (see *porlock_ha flow bring-up*). Every figure that uses the bank's timing therefore rests on that abstract and is an estimate. Figures are setup at SS with ideal clocks and placement parasitics, read from ``build/porlock_ha/place_timing_*.rpt``.

Result
------

=====================================  =====================
figure                                 value
=====================================  =====================
synthesized cells (spine)              22,283 (3,076 µm²)
placed cells, taps and banks aside     23,763 (3,577 µm²)
utilization of the spine and channels  27.9% of 12,824 µm²
Vt mix of placed cells                 LVT 38.7%, RVT 38.6%, SLVT 22.7%
func mode, WNS and TNS                 +38.1 ps, 0 ps
shift mode, WNS and TNS                +413.6 ps, 0 ps
flow constraints, WNS and TNS          −230.5 ps, −3,270.8 ps (90 endpoints)
run time, synthesis to placement       16.5 minutes on 4 threads
=====================================  =====================

The outline is 222.264 × 212.22 µm (aspect 1.047), with 10.262 µm channels between the banks of each pair and the spine from y = 81.0 to 131.22 µm. The placer put the units where the plan wants them without guides, because the ring pins and the bank pins are fixed. The lanes' output registers sit at their exit edges (``u_lane_cw/out_data`` at x = 180 to 219 µm, ``u_lane_ccw/out_data`` at x = 6 to 55 µm), and the sequencer, snoop queues, response tables, configuration and idle logic sit between x = 60 and 165 µm.

The flow's own constraints leave ``scan_en`` and ``scan_mode`` free, so that scan shift gets hold repair. Every one of its failing endpoints starts at one of them: ``scan_mode`` through the reset bypass in reset_ctl (``scan_mode -> u_bank0/bank_rst``, −230.5 ps) and ``scan_en`` through the scan enable tree. Both inputs are constant in every sign-off mode.

Decisions
---------

Scan insertion. The spine's chains 8 and 9 are swapped and stitched by the project's odb script (5,131 flops, 2 chains of about 2,565). With the scratch bank's first views the func WNS fell from +13.8 ps to −16.2 ps (TNS −84.7 ps, 17 endpoints). The flow keeps the insertion, because sign-off times the scan flops.

Threshold voltages. Synthesis maps to LVT, RVT and SLVT. A run with LVT and RVT alone gave SLVT 0% and a func WNS of −85.3 ps (TNS −20,290 ps, 675 endpoints), against −16.2 ps and 26.3% SLVT with all three on the same RTL. The flow keeps all three. The SLVT share (22.7% now, 26.3% then) is close to the specification's 28% and must be watched at every stage.

======================  =========  =========  =========  =====
run                     WNS (ps)   TNS (ps)   endpoints  SLVT
======================  =========  =========  =========  =====
no scan                 +13.8      0          0          n/a
scan, three Vt          −16.2      −84.7      17         26.3%
scan, LVT and RVT       −85.3      −20,290    675        0%
scan, fixed bank views  +38.1      0          0          22.7%
======================  =========  =========  =========  =====

The RTL changed between these runs, so the rows compare settings and not a single netlist.

Lost logic in the lanes
-----------------------

In the last run nothing loaded ``xdout_data`` and ``xdout_valid`` of ``u_bank1`` and ``u_bank2``, and their ``xdout_ready`` came from tie cells::

    xdout_ready\[1\] <- u_xbar/_7571_ (OR2x2_ASAP7_75t_SL)
      net21 <- u_lane_cw/_4341__22 (TIELOx1_ASAP7_75t_L)

Yosys with slang elaborates ``round_robin`` in ring_lane with ``bank_grant[1]`` and ``bank_grant[2]`` stuck at 0, for both values of ``DIRECTION``. A SAT proof on ring_lane alone (``sat -prove bank_grant[1] 0``) succeeds, Icarus evaluates those bits as unknown, and Verilator evaluates them as intended. The indices cast from ``int`` (``wanted[2'(b + 3)]``) are read differently by the three tools. The RTL is left to its owner. A scratch copy of ring_lane with 2-bit index variables restored all four banks, and placement then gave a func WNS of +13.3 ps with 24,104 cells (SLVT 25.6%). The bank port budgets below come from that run.

Longest paths
-------------

The worst func paths all start at ``u_cfg/stop[*]`` (the registered ``stop_id``) and end at the lane output registers or at the beat registers in u_xbar, 18 to 20 cells deep (10 to 13 of them logic). The path runs through the cw lane's match of the data header's destination against ``stop`` (XOR2, AND4, AND3, AND3, 230 ps), the take of the beat in u_xbar, the other lane's free and grant logic, a three-buffer tree to the 256 select inputs of its data multiplexer, and the multiplexer itself. Registering the destination match in the lane's input register, from ``in_dhdr`` and ``stop``, takes the 230 ps compare off every such path.

Bank port budgets
-----------------

Each figure is the share of the 1,111 ps cycle that the spine uses outside a bank port group, the worst of the four banks, in the func mode. For an input it is the latest arrival at the bank pin, and for an output the cycle less the earliest required time at the pin, both against the ideal clock edge and with the 35 ps uncertainty inside the output figure. The bank's SDC must give at least these as input and output delays, and its present figures are beside them.

=================  =========  ===============  ==================
group              direction  spine's share    bank's SDC now
=================  =========  ===============  ==================
``xreq_``          in         335 ps (30%)     350
``xwake``          in         137 ps (12%)     350
``xrsp_cw_``       in         205 ps (18%)     350
``xrsp_ccw_``      in         202 ps (18%)     350
``xdin_data``      in         182 ps (16%)     350
other ``xdin_``    in         154 ps (14%)     350
``xdout_ready``    in         649 ps (58%)     700
``cfg_`` inputs    in         312 ps (28%)     700
``bank_rst``       in         257 ps (23%)     350
``scan_en``        in         constant         350
``scan_in``        in         727 ps (65%)     350
``xdout_data``     out        370 ps (33%)     761
other ``xdout_``   out        812 ps (73%)     761
``xcred_``         out        645 ps (58%)     761
``cfg_error``      out        436 ps (39%)     761
``bank_idle``      out        363 ps (33%)     761
``scan_out``       out        832 ps (75%)     761
=================  =========  ===============  ==================

Three groups are short in the bank's SDC. ``xdout_valid``, ``_dest``, ``_tag``, ``_kind``, ``_beat`` and ``_dir`` feed the lanes' insertion choice and the data multiplexers within the cycle, so the spine needs 812 ps after them, and the bank has about 260 ps from its clock to the pin. ``scan_in`` and ``scan_out`` run straight to the south edge's 610 ps budget. ``xreq_`` leaves 15 ps between the spine's use and the bank's 350 ps. The ``xwake`` figure comes from the first scratch bank, whose root gate timed it (the later one had no gate). All figures are before the clock tree, and the bank's root gate will add its latency to every output.

Not checked
-----------

Hold, clock tree, routing, congestion and IR were not run. The bank's own views, pins and clock latency will move every figure that crosses the bank edge.
