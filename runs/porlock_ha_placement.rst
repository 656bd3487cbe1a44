porlock_ha placement
====================

The top was taken through timing-driven global and detailed placement on the spine's RTL, with ``ha_bank`` as a black box and the scratch bank's abstract in its place (see *porlock_ha flow bring-up*). Every figure that uses the bank's timing therefore rests on that abstract and is an estimate. Figures are setup at SS with ideal clocks and placement parasitics, read from ``build/porlock_ha/place_timing_*.rpt``.

Result
------

The last run took the committed flow from a clean build directory on the RTL as it stood after the fix below.

=====================================  =====================
figure                                 value
=====================================  =====================
synthesized cells (spine)              22,949 (3,176 µm²)
placed cells, taps and banks aside     24,153 (3,697 µm²)
utilization of the spine and channels  28.8% of 12,824 µm²
Vt mix of placed cells                 LVT 38.9%, RVT 35.8%, SLVT 25.4%
scan flops                             5,157, in chains 8 and 9 of 2,578 and 2,579
func mode, WNS and TNS                 +23.2 ps, 0 ps
shift mode, WNS and TNS                +388.1 ps, 0 ps
flow constraints, WNS and TNS          −255.2 ps, −40,089 ps (2,360 endpoints)
run time, synthesis to placement       19.5 minutes on 4 threads (global placement 10)
=====================================  =====================

The outline is 222.264 × 212.22 µm (aspect 1.047), with 10.262 µm channels between the banks of each pair and the spine from y = 81.0 to 131.22 µm. The placer put the units where the plan wants them without guides, because the ring pins and the bank pins are fixed. The lanes' output registers sit at their exit edges (``u_lane_cw/out_data`` at x = 172 to 218 µm, ``u_lane_ccw/out_data`` at x = 3 to 53 µm), and the sequencer, snoop queues, response tables, configuration and idle logic have their medians between x = 80 and 152 µm. The reset synchronizer sits in the south channel, 48 µm above ``rst_n``.

The flow's own constraints leave ``scan_en`` and ``scan_mode`` free, so that scan shift gets hold repair. Every one of its failing endpoints starts at one of them: ``scan_mode`` through the reset bypass in reset_ctl (``scan_mode -> u_bank3/bank_rst``, −255.2 ps) and ``scan_en`` through the scan enable tree to 5,157 flops. Both inputs are constant in every sign-off mode.

Decisions
---------

Scan insertion. The spine's chains 8 and 9 are swapped and stitched by the project's odb script (5,157 flops in the last run). With the scratch bank's first views the func WNS fell from +13.8 ps to −16.2 ps (TNS −84.7 ps, 17 endpoints). The flow keeps the insertion, because sign-off times the scan flops.

Threshold voltages. Synthesis maps to LVT, RVT and SLVT. A run with LVT and RVT alone gave SLVT 0% and a func WNS of −85.3 ps (TNS −20,290 ps, 675 endpoints), against −16.2 ps and 26.3% SLVT with all three on the same RTL. The flow keeps all three. The SLVT share (25.4% in the last run) is close to the specification's 28% and must be watched at every stage.

==============================  =========  =========  =========  =====
run (func mode)                 WNS (ps)   TNS (ps)   endpoints  SLVT
==============================  =========  =========  =========  =====
no scan                         +13.8      0          0          n/a
scan, three Vt                  −16.2      −84.7      17         26.3%
scan, LVT and RVT               −85.3      −20,290    675        0%
scan, bank views without gate   +45.8      0          0          22.7%
scan, all four banks inserting  +23.2      0          0          25.4%
==============================  =========  =========  =========  =====

The RTL changed between these runs, so the rows compare settings and not a single netlist.

Lost logic in the lanes
-----------------------

In two runs nothing loaded ``xdout_data`` and ``xdout_valid`` of ``u_bank1`` and ``u_bank2``, and their ``xdout_ready`` came from tie cells::

    xdout_ready\[1\] <- u_xbar/_7571_ (OR2x2_ASAP7_75t_SL)
      net21 <- u_lane_cw/_4341__22 (TIELOx1_ASAP7_75t_L)

Yosys with slang elaborates ``round_robin`` in ring_lane with ``bank_grant[1]`` and ``bank_grant[2]`` stuck at 0, for both values of ``DIRECTION``. A SAT proof on ring_lane alone (``sat -prove bank_grant[1] 0``) succeeds, Icarus evaluates those bits as unknown, and Verilator evaluates them as intended. The indices cast from ``int`` (``wanted[2'(b + 3)]``) are read differently by the three tools. A scratch copy of ring_lane with 2-bit index variables restored all four banks (func WNS +13.3 ps). The RTL has since been changed, the same proof now fails as it should, and the last run has all four banks' insertion logic. The figures above with banks 1 and 2 missing are therefore optimistic by about 20 ps.

Longest paths
-------------

The worst func paths all start at ``u_cfg/stop[*]`` (the registered ``stop_id``) and end at the beat registers in u_xbar (``u_xbar/g_beat[2].data_q[180]``, +23.2 ps, 17 cells of which 12 are logic) or at the lane output registers (``u_lane_cw/out_data[18]``, +24.5 ps, 17 cells, 10 logic), and at ``xdout_ready`` of the banks. The path runs through the cw lane's match of the data header's destination against ``stop`` (XOR2, AND4, AND3, AND3, 250 ps from the register), the take of the beat in u_xbar (AO21, INV), the ccw lane's free and grant logic (NOR3, AOI221, OA211), a two-buffer tree to the 256 select inputs of its data multiplexer (180 ps), the multiplexer (AO222) and the beat select in u_xbar (OA211, AO21). Registering the destination match in the lane's input register, from ``in_dhdr`` and ``stop``, takes that 250 ps off every such path.

Bank port budgets
-----------------

Each figure is the share of the 1,111 ps cycle that the spine uses outside a bank port group, the worst of the four banks, in the func mode. For an input it is the latest arrival at the bank pin, and for an output the cycle less the earliest required time at the pin, both against the ideal clock edge and with the 35 ps uncertainty inside the output figure. The bank's SDC must give at least these as input and output delays, and its present figures are beside them.

=================  =========  ===============  ==================
group              direction  spine's share    bank's SDC now
=================  =========  ===============  ==================
``xreq_``          in         320 ps (29%)     350
``xwake``          in         137 ps (12%)     350
``xrsp_cw_``       in         228 ps (21%)     350
``xrsp_ccw_``      in         205 ps (18%)     350
``xdin_data``      in         202 ps (18%)     350
other ``xdin_``    in         120 ps (11%)     350
``xdout_ready``    in         649 ps (58%)     700
``cfg_`` inputs    in         314 ps (28%)     700
``bank_rst``       in         284 ps (26%)     350
``scan_en``        in         constant         350
``scan_in``        in         728 ps (66%)     350
``xdout_data``     out        361 ps (32%)     761
other ``xdout_``   out        806 ps (73%)     761
``xcred_``         out        639 ps (57%)     761
``cfg_error``      out        427 ps (38%)     761
``bank_idle``      out        357 ps (32%)     761
``scan_out``       out        825 ps (74%)     761
=================  =========  ===============  ==================

Three groups are short in the bank's SDC. ``xdout_valid``, ``_dest``, ``_tag``, ``_kind``, ``_beat`` and ``_dir`` feed the lanes' insertion choice and the data multiplexers within the cycle, so the spine needs 806 ps after them, and the bank has about 270 ps from its clock to the pin. ``scan_in`` and ``scan_out`` run straight to the south edge's 610 ps budget. ``xreq_`` leaves 30 ps between the spine's use and the bank's 350 ps, and moved between 312 and 414 ps over the last runs as the RTL changed. The ``xwake`` figure comes from the first scratch bank, whose root gate timed it (the later one had no gate). All figures are before the clock tree, and the bank's root gate will add its latency to every output.

Not checked
-----------

Hold, clock tree, routing and congestion were not run. IR was estimated once at placement with the spine's power alone (0.94% on VDD at SS), which says nothing of the banks. The bank's own views, pins and clock latency will move every figure that crosses the bank edge.
