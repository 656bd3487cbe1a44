Porlock-HA integration notes
============================

A Porlock-HA slice is one stop of the chip's ring, and the chip places 24 of them, one per stop, joined by abutment on their west and east edges. Its ports and their behaviour are specified in *Porlock-HA interface*, and its structure, floorplan and clocking in *Porlock-HA design plan*. These notes give what the chip must provide and what it receives, and the budgets on which the hardened bank was closed.

Release 1.3 is commit ``f004d03``. Both levels were built again from its RTL and constraints, and the table gives its clean-checkout ``make signoff`` (*Release 1.3 clean-checkout make signoff*). Release 1.2 is commit ``731c4fb``, release 1.1 ``0848625`` and release 1.0 ``ad9844c``. The figures in the sections below come from release 1.1's clean-checkout ``make signoff`` (*Release 1.1 clean-checkout make signoff*, section Fourth run) unless the text names release 1.3, and they describe the method and the margins of a build of the same floorplan and budgets. Release 1.3's own figures for every hand-off target are in its record.

============  =============================  ==========  =========  ====================================
check         result                         setup (ps)  hold (ps)  other
============  =============================  ==========  =========  ====================================
ha_bank       SIGNOFF PASS                   +17.0       +7.5       port skew 20.8 ps at SS
porlock_ha    SIGNOFF PASS                   +4.6        +2.6       port skew 26.3 ps at SS; ``levels``
                                                                    and ``ir`` pass
flat timing   pass                           +5          +4         across a bank edge setup +44, hold +26
============  =============================  ==========  =========  ====================================

Release 1.0's run gave SIGNOFF PASS on both levels, with setup +13.5 ps and hold +8.2 ps at the top, whose ``levels`` check did not run then.

Figures of older builds are given only for comparison, most of them from the fourth top build, which passed sign-off step by step (*porlock_ha builds on the RTL after the review fixes*).

Hand-off views
--------------

``make bank-views`` and ``make top-views`` write each level's views under ``build/`` from the result of its ECO stage, and build that result first if it is missing.

==============  =====================  ===========================================================
view            levels                 content
==============  =====================  ===========================================================
GDS             porlock_ha, ha_bank    routed layout, with the SRAMs as empty cells (see Estimated figures)
LEF abstract    porlock_ha, ha_bank    pins, routing obstructions and supply pins (M9 straps at the top, M6 in the bank)
Liberty         porlock_ha, ha_bank    one file per corner (SS, TT, FF), each written with that corner alone loaded
netlist         porlock_ha, ha_bank    final Verilog, the top instantiating ``ha_bank`` four times
SPEF            porlock_ha, ha_bank    extracted parasitics, the bank's read once per instance for flat timing
SDC             porlock_ha, ha_bank    clocks and port budgets for the func and shift modes
ring pin order  porlock_ha             every ring bit with its layer and height above the south edge (``scripts/ring_pin_order.txt``)
==============  =====================  ===========================================================

Five targets check the hand-off and print the figures of these notes. None builds anything, and each fails when one of its inputs is missing. Each input can be set on the command line to read another run's files.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - inputs
   * - ``make bank-arrivals``
     - arrivals and required times at the bank pins of the routed top at SS, against the bank's budgets, in func and shift mode
     - top netlist and SPEF, the bank's slow Liberty view, both SDCs
   * - ``make check-ring-pins``
     - the committed ring pin order against its generator, and every ring pin of the top's abstract on its edge, layer and height
     - ``build/porlock_ha/views/porlock_ha.lef`` (``RING_PINS_LEF``)
   * - ``make scan-chains``
     - the ten scan chains, traced from their ports in the routed databases
     - routed databases of both levels
   * - ``make check-views``
     - the slice's Liberty views against flat timing of both levels at each view's corner
     - the slice's views, final netlists and SPEF of both levels
   * - ``make ring-joint``
     - two slices joined by their ring pins, at SS and FF in func and shift mode (section Ring timing between slices)
     - the slice's final netlist and SPEF, the bank's views

``make ring-pins-abstract`` writes an abstract of any routed top (``RING_PINS_ODB``) for the pin check. Each target has a bad-input twin (``make bank-arrivals-bad``, ``check-ring-pins-bad``, ``scan-chains-bad``, ``check-views-bad``, ``ring-joint-bad``) that must fail.

The slice's Liberty views come from ``write_timing_model`` at each corner, with three corrections. The clock-tree paths are taken from the clock latency with each bank's own tree added, because the writer leaves that tree out when a bank's ``clk`` pin has the shortest or the longest latency. Each path is a table over the slew at ``clk`` (0, 40, 80, 160 and 320 ps), measured at each slew, because the writer gives one value for an ideal edge, while a parent's tree reaches a ``clk`` pin with a slew of its own (30 to 160 ps at the banks' pins at SS). The clock tree builder reads a block's insertion delay at 0 ps of slew. The clock-to-output tables are timed again at every load of the table, because the writer's tables leave out the wire between an output buffer and its pin (on the rebuilt release top they were off by -59.0 to +26.9 ps at SS). The slice views of release 1.0 were written without either correction and must not be used. ``make check-views`` compares each view with flat timing of both levels at its corner (slow with SS, typ with TT, fast with FF) in func mode, with derates, uncertainty and reconvergence pessimism off as in the views. It compares the setup and hold arcs of the 778 ring inputs, the clock-to-output delay of the 778 ring outputs at 10 fF, and the clock-tree paths with the earliest and latest arrival at any register or SRAM clock pin. A pin fails when the view and flat timing differ by more than 5 ps, which is less than the 8 ps of hold uncertainty that the chip's timing of a ring joint carries. On release 1.1's run the check passed at SS, TT and FF: the ring arcs agree within 0.8 ps and the clock-tree paths within 1.5 ps (the shortest at SS, falling edge, 426.9 ps in the view against 425.4 flat). On the rebuilt release top, with views written before the paths became tables, every arc agreed within 0.8 ps, and the check failed at SS and TT on the shortest clock-tree path, 13.1 ps and 6.9 ps early, because the bank's view then gave its tree for an ideal edge. The bank's views are written by the same script. Their clock-to-output tables agree with the bank alone within 0.2 ps at FF, and at SS their shortest clock-tree path grows from 223.8 ps at an ideal edge to 239.3 ps at 160 ps of slew. The bank views of release 1.0 were written without the correction, and 317 of their 572 clock-to-output arcs at FF lie more than 5 ps from the bank alone (-4.9 to +12.4 ps). The top was built and signed off on those views, and flat timing of both levels, which does not read them, passed.

The hand-off also carries the buffered-read and credit-return latencies and the idle power against full load, from the testbench's latency, idle and workload runs (sections Latency and Idle power).

Abutment
--------

Stop numbers rise in the clockwise direction, so the east edge of stop s abuts the west edge of stop s + 1. Bit b of ``ring_cw_out_*`` leaves the east edge at the same height and on the same layer as bit b of ``ring_cw_in_*`` enters the west edge, and the same holds for ``ring_ccw_in_*`` on the east edge and ``ring_ccw_out_*`` on the west edge. Abutted slices therefore connect without routing. Where the chip folds the ring, it routes the fold itself within the ring budgets below.

Ring pin order
--------------

The 1,556 ring pins lie on M4 and M6 within the spine, 93.42 to 155.52 µm above the south edge. Each bit takes two rows, first ``ring_cw_in`` on the west edge with ``ring_cw_out`` on the east edge, then ``ring_ccw_out`` on the west edge with ``ring_ccw_in`` on the east edge. The fields follow from south to north as listed below, with the data in the middle of the spine. The rows are spread evenly over the free tracks, which are every second M4 track and every second M6 track clear of the spine's M6 supply straps, at least 1 µm inside the spine. Pins are 0.3 µm long, 24 nm wide on M4 and 32 nm on M6, and each height is the pin's centre line.

``scripts/ring_pin_order.tcl`` writes the order from the bank's height, the spine's top and the spine's M6 strap width, pitch and offset (``make top-ring-pins``), and the result is committed as ``scripts/ring_pin_order.txt``. Its first line names the generator and its arguments (``93.42 155.52 0.288 2.7 1.35``). The floorplan places the pins from that file, and the file lists every pin with its layer and height.

The bands below are printed by ``make check-ring-pins`` from the committed order. Pin counts are over both edges.

=========  ======  ============  =========  ====  ====
field      bits    bottom (µm)   top (µm)   M4    M6
=========  ======  ============  =========  ====  ====
req        0-39    94.476        100.496    92    68
rsp        0-23    100.524       104.268    64    32
rsp_claim  0-5     104.336       105.132    14    10
data       0-255   105.228       144.780    626   398
dhdr       0-22    144.784       148.332    56    36
req        40-79   148.368       154.476    98    62
=========  ======  ============  =========  ====  ====

``make check-ring-pins`` first writes the order again with the arguments that the committed file names and requires the same text, then requires every pin of the order in the abstract, as a single shape on its layer, at its height within 0.5 nm and on its edge, and no other ring pin. On the abstract of release 1.1's clean-checkout run (``build/porlock_ha/views/porlock_ha.lef``, 255.528 × 248.94 µm), as on release 1.0's, it found all 1,556 pins in place and passed. A copy of the order with the west pins of ``ring_cw_in_data[0]`` and ``ring_cw_in_data[1]`` swapped (``make check-ring-pins-bad``) fails with both pins named.

The 30 south-edge pins are on M5 in the channel between ``u_bank2`` and ``u_bank3``, 0.192 µm apart. ``clk`` is at the centre, and the others follow outward in this order (from release 1.0's abstract).

=============  =====================================================================================================
side           pins, from the centre outward
=============  =====================================================================================================
centre         ``clk`` at 127.788 µm from the west corner
west of clk    ``rst_n``, ``scan_en``, ``scan_mode``, then ``scan_in`` and ``scan_out`` of chains 0, 1, 4, 5, 8 and 9 (in before out), ending at 124.716 µm
east of clk    ``pwr_idle``, then ``scan_in`` and ``scan_out`` of chains 2, 3, 6 and 7, then ``stop_id[0]`` to ``stop_id[4]``, ending at 130.668 µm
=============  =====================================================================================================

One place is left empty on each side of ``clk``.

Ring timing between slices
--------------------------

Each ring port leaves 576 ps to the path inside the slice (*Porlock-HA design plan*, section Port budgets). Between two abutted slices the output path of one and the input path of the next share a single period, 1,111 − 35 = 1,076 ps, while the two budgets together allow 2 × 576 = 1,152 ps. The budgets alone therefore do not close the joint, and ``make ring-joint`` times it directly.

The target joins two copies of the final slice, A and B, with A's east edge against B's west edge. A's ``ring_cw_out_*`` drive B's ``ring_cw_in_*`` (the cw joint), and B's ``ring_ccw_out_*`` drive A's ``ring_ccw_in_*`` (the ccw joint), 389 bits each way. Both copies are read from the top's final netlist and SPEF, and the banks from their Liberty views, the slow view at SS and the fast view at FF. No path across the joint and no clock path to its registers enters a bank, and the target fails if a path across the joint does. A flat load of both slices (322,708 instances) gave the same joint slacks to 0.1 ps in func mode at SS and FF, but took 169 to 177 s and 4.6 GB a session against 47 to 64 s and 1.3 GB, each with 4 threads. Abutted pins meet without a wire, so each joint is the driving slice's extracted net joined to the receiving slice's by 1 mΩ, with no capacitance added.

Both slices are constrained as the slice's SDC constrains one: ``clk`` at 1,111 ps in func mode and 10 ns in shift mode, 35 ps of setup and 8 ps of hold uncertainty, and 5% OCV derates on cells and wires, early and late. The clock starts at both ``clk`` pins, and B's edge is moved by the skew s (``JOINT_SKEW_PS``, 0 ps by default), which is positive when B's edge is later than A's. The two slices' clock paths share no pin, so no reconvergence credit is taken across the joint. The outer ring ports keep their 500 ps budgets and the south-edge ports their 610 ps. The target fails on a negative slack anywhere in the joined design, on a driver with loads but without parasitics, and on a missing input or an unread report.

The worst slacks across the joint at s = 0 are listed below. Setup is checked at SS and hold at SS and FF. In every session each joint reaches 407 endpoints in the receiving slice.

=====  ======  ==============  =============  ===============  ==============
mode   corner  cw setup (ps)   cw hold (ps)   ccw setup (ps)   ccw hold (ps)
=====  ======  ==============  =============  ===============  ==============
func   SS      334.6           124.9          304.0            150.9
func   FF                      54.1                            64.2
shift  SS      9,223.6         124.9          9,193.0          150.9
shift  FF                      54.1                            64.2
=====  ======  ==============  =============  ===============  ==============

The setup paths run from the sending lane's ``out_beat_valid`` or ``out_beat_header`` registers through the receiving slice's free-slot logic to ``second_free``, so not every ring input is registered at its pin. The hold paths run from the sending lane's ``out_data`` or ``out_beat_header`` registers to the receiving lane's ``west_data``, ``east_data`` or ``beat_header`` registers. At FF the cw pair launches at 265.0 ps (``u_lane_cw/out_data[3]``) and captures at 333.9 ps (``u_lane_cw/west_data[3]``), while the ccw pair launches at 281.5 ps and captures at 320.8 ps (``out_data[228]`` and ``east_data[228]``). On the rebuilt release top, with the earlier mesh and without the budget view, the joint read 44.4 ps of cw hold and 82.3 ps of ccw hold at FF.

Skew between slices
~~~~~~~~~~~~~~~~~~~

Every path across the joint starts in one slice and ends in the other, so a skew moves all of their slacks one for one. When B's edge is later, cw setup and ccw hold gain the skew, and cw hold and ccw setup lose it. The joint therefore holds while B's edge comes at most 54.1 ps after A's, a limit set by cw hold at FF, and at most 64.2 ps before it, set by ccw hold at FF. ``make ring-joint`` finds both limits from its sessions at s = 0, takes them down to whole ps, and times every mode and corner again at s = +54 ps and s = −64 ps. Both pass, with 0.1 ps of cw hold slack and 0.2 ps of ccw hold slack at FF. ``make ring-joint-bad`` runs the limiting session 1 ps beyond each limit, and it fails on cw hold with −0.9 ps at +55 ps and on ccw hold with −0.8 ps at −65 ps.

The chip's clock must therefore reach the ``clk`` pin of each slice no more than 54 ps after, and no more than 64 ps before, the edge at the ``clk`` pin of the slice on its west edge (stop s − 1, and stop 23 for stop 0), at both corners. The slices' own trees with their derates and the clock uncertainty are already in these limits, so the chip counts against them only its own distribution up to the ``clk`` pins, with that distribution's variation. This replaces the bound that was to be read from the ring outputs' minimum clock-to-output delay in the FF Liberty view.

The figures come from ``make ring-joint`` in release 1.1's clean-checkout run, on its final top (``eco/6_final.v`` and ``6_final.spef``) and bank views, and from ``make ring-joint-bad`` run afterwards in the same clone. The flat comparison ran on the final top of a rebuild of release 1.0 with that rebuild's bank views (the flat load with the bank's ``eco/6_final.v`` and ``6_final.spef``).

Bank port budgets
-----------------

Each bank was closed against delays at its own pins, counted from the mean clock arrival at its registers. The spine launches every functional bank input from a register except ``xdout_ready``, and captures every bank output except ``scan_out`` in a register. Of the 1,076 ps left of a cycle after uncertainty, 350 ps go to the spine's launching register and its wires up to a bank input, and the bank keeps 350 ps from its registers to an output pin. The spine then has 726 ps from a bank output to its own register, for the wires to its taps and its insertion logic.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - delay, max / min (ps)
     - reason
   * - ``xreq_*``, ``xwake``, ``xrsp_cw_*``, ``xrsp_ccw_*``, ``xdin_*``
     - in
     - 350 / 0
     - launched by the crossbar's and the lanes' registers one tile away
   * - ``cfg_stop_id``, ``cfg_mem_stop``, ``cfg_mem_dir``
     - in
     - 350 / 0
     - static, from the configuration registers (``stop_id`` is registered in the spine)
   * - ``bank_rst``
     - in
     - 350 / 0, shift 900 / 0
     - registered in reset_ctl in func mode. In shift mode it comes from ``rst_n`` through the reset mux, with ``scan_in``'s budget.
   * - ``scan_en``
     - in
     - 350 / 0, shift 3,000 / 0
     - from the south-edge pin through the top's buffers to every scan flop of the slice. It is 0 in func mode and changes only at the 10 ns test cycle, so the top buffers it for slew and hold alone, and a trial top delivered it to the banks 1.5 to 2.3 ns after their mean clock arrival.
   * - ``scan_in``
     - in
     - 900 / 0
     - from the south-edge pins through a buffer: the slice's south-edge budget of 610 ps, 190 ps for up to 170 µm of route to the farthest bank, and 70 ps by which the banks' mean clock arrival may lead the spine's. The bank's own flow keeps 350 ps, which its chain inputs meet with 774 ps to spare in func mode.
   * - ``xdout_ready``
     - in
     - 600 / 0
     - combinational in the spine, which grants from registered lane state and the banks' ``xdout_valid``. The placed top reached the bank pins 569 ps after the clock.
   * - ``xdout_valid``, ``xdout_dir``
     - out
     - period − 300 / −35
     - as the other outputs, and they start the crossbar's grant, which returns as ``xdout_ready`` in the same cycle, so the bank keeps 300 ps for them and the spine has 300 ps for the grant
   * - ``xdout_*``, ``xcred_*``, ``cfg_error``, ``bank_idle``
     - out
     - period − 350 / −35
     - captured by spine registers; 761 ps in func mode and 9,650 ps in shift mode. The lanes capture some outputs in registers beside the bank's pins, behind clock gates whose branches reach them after the bank's mean clock arrival, and the rebuilt release top needed ``xdout_data[3]`` held 15 ps and ``xdout_tag[3]`` 7 ps past it, so the bank holds every output for 35 ps. Release 1.0's bank met that with 12.2 ps at FF. The bank's own flow repairs against 0 ps.
   * - ``scan_out``
     - out
     - period − 350 / −35
     - leaves the slice on the south edge and matters only in shift mode

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The hand-off timing views are written without that driver, which ``write_timing_model`` would add to every arc. The bank's sign-off configuration states the budgets as limits: ``xdout_ready`` input 0.0 and 0.6 ns, every other port input 0.0 and 0.35 ns and output −0.035 and 0.761 ns, each with the same driver and load. The shift-mode delays of ``scan_in`` and ``bank_rst`` (900 ps), of ``scan_en`` (3,000 ps) and of the outputs (9,650 and 9,700 ps) meet those limits, which ask for at least 350 and 761 ps.

The top's flow keeps the spine's side of each budget. Up to routing, and in the ECO stage's repair and swap steps, it times the banks by a copy of the bank's slow view (``flow/porlock_ha/budget_view.tcl``) in which each budgeted input's setup arc asks for the pin within its budget after the bank's mean clock arrival, and each budgeted output's clock-to-output arc gives the latest arrival that its budget allows, wherever the budget is later than the bank's own arc. The mean clock arrival is the view's mid clock-tree path, as in the arrivals report below. The scan ports keep the bank's own arcs. The final reports of the flow and of the ECO stage, the views and sign-off time the bank's own arcs.

Arrivals at the bank pins
~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-arrivals`` times the routed top with its SPEF at SS, with the four banks by the bank's slow Liberty view and the top's SDC in func and shift mode. For each bank pin it gives the outside delay as the bank's SDC would state it from this layout. For an input this is the latest (setup) or earliest (hold) arrival after the bank's mean clock arrival. For an output it is the period less the bank's setup uncertainty and the earliest required time (setup), or the bank's hold uncertainty less the latest hold required time (hold), since the top's required times already hold the uncertainty that the bank's own check applies again. The bank's mean clock arrival is taken as the mid of the early and late arrival at its ``clk`` pin plus the mid of the view's shortest and longest clock-tree paths (223.8 and 280.8 ps at SS in the release view). The bank's own mean lies between those two paths, so the reference can be off by up to 29 ps. The report also gives the setup slack at each pin against the bank view's own arcs, which is the timing that the top sees, and each group's latest arrival or earliest required time in ps from the edge at the ``clk`` port.

The figures below come from ``make bank-arrivals`` in release 1.1's clean-checkout run, on its final top (``eco/6_final.v`` and ``6_final.spef``) with its ``ha_bank_slow.lib``. Setup at SS in func mode, with the scan groups from shift mode, in ps after the bank's mean clock arrival, and in the last column the rebuilt release 1.0 top's worst figure for comparison:

==================  ======  =======  =======  =======  =======  ==============  ===========
group               budget  u_bank0  u_bank1  u_bank2  u_bank3  slack at pins   release 1.0
==================  ======  =======  =======  =======  =======  ==============  ===========
xreq                350     279      273      279      275      608             441
xwake               350     196      214      198      225      410             240
xrsp_cw             350     265      256      219      244      632             409
xrsp_ccw            350     253      242      235      244      639             344
xdin_data           350     235      266      250      214      616             258
xdin_control        350     203      173      160      188      684             206
xdout_ready         600     475      456      476      479      196             629
xdout_data          761     401      392      408      394      405             429
xdout_control       761     744      695      750      704      95              812
xcred               761     431      430      435      453      439             446
cfg_in              350     253      260      252      254      232             403
cfg_error           761     326      348      331      355      436             351
bank_rst            350     223      258      268      271      312             328
bank_idle           761     182      202      179      188      677             212
scan_in (shift)     900     756      740      749      744      8,994           792 (of 350)
scan_out (shift)    9,650   670      691      659      653      9,083           695
==================  ======  =======  =======  =======  =======  ==============  ===========

That run held ``scan_en`` constant in both modes, so it has no figure, and timed ``bank_rst`` in shift mode from its register. Its ``xdout_control`` row held ``xdout_valid`` and ``xdout_dir`` as well. The bank now keeps 300 ps for those two, and the report gives them as the group ``xdout_grant`` with a budget of 811 ps. The bank's mean clock arrival is 458.0 to 463.4 ps after the edge at ``clk`` (494.3 ps for ``u_bank0`` on the rebuilt release top).

Every row holds in both modes: 32 in func mode and 31 in shift mode. The tightest is ``xdout_control`` with 11 ps to spare at ``u_bank2`` (``xdout_valid``, 750 ps). On the hold side every row holds with at least 40 ps to spare against the outputs' minimum of −35 ps (``xdout_data`` of ``u_bank2`` needs 5 ps past the bank's mean clock arrival and ``xdout_tag`` of ``u_bank3`` 13 ps), and every input arrives at least 30 ps after the bank's mean clock arrival. Flat timing of both levels passes across every bank edge (81 ps of setup and 30 ps of hold at worst).

On release 1.3's final top every row of func mode holds (34 rows, ``xdout_grant`` the tightest with 23 ps to spare at ``u_bank2/xdout_dir``), and so do the hold rows of ``u_bank1`` that a trial top had read past the bank's promise. In shift mode ``bank_rst`` arrives 949 to 973 ps after the banks' mean clock arrival against the bank's 900 ps. It comes from ``rst_n`` through ``reset_ctl``'s reset mux in the spine, a longer way than ``scan_in``'s, whose 900 ps hold with 136 ps to spare. The bank's own arcs leave that input 8,397 ps of setup slack in the 10 ns shift cycle, and flat timing passes, but the row is over its budget and stays open (``signoff/pending``).

On the rebuilt release top the check failed on 8 of 32 rows in func mode and 7 of 31 in shift mode: ``xreq`` by 91 ps at ``u_bank3``, ``xrsp_cw`` by 59 ps, ``cfg_in`` by 53 ps, ``xdout_control`` by 51 ps, ``xdout_ready`` by 29 ps, ``scan_in`` by 441 ps against its func-mode budget of 350 ps, and the hold rows of ``xdout_data[3]`` and ``xdout_tag[3]`` by 15 and 7 ps (section Budget closures).

Budget closures
~~~~~~~~~~~~~~~

The paths behind the rows over budget were read on the rebuilt release top (func, SS). The spine's launching registers see the clock 60 to 95 ps after the banks' mean arrival (494.3 ps for ``u_bank0``, 458.3 to 464.5 ps for the others), and every input row pays that offset.

==================  ==========================================================  ================================
row                 cause on the top                                            closure
==================  ==========================================================  ================================
``xreq``            launched behind ``u_request_gate`` 95 ps after              top: the flow repairs against the
                    ``u_bank3``'s mean; one register drives all four banks      budget; 350 ps stays, since every
                    through an INVx4 at 132 ps of slew and BUFx5 and BUFx2      control pin lies within 97 µm of
                    trees, 108 µm to the farthest pin                           the spine centre
``xrsp_cw``         launched behind ``u_cw_train_gate`` 84 ps after the mean,   top: the flow repairs against the
                    325 ps of INVx2 and BUFx2 over about 106 µm                 budget; 350 ps stays
``cfg_in``          ``u_cfg/stop[0]`` sits in the south channel, and its net    top: the flow places and repairs
                    climbs to the configuration logic and back, about 150 µm    against the budget; 350 ps stays
                    for a pin 33 µm away
``xdout_ready``     the ready gate hangs off the grant's select tree of 50      top: the flow repairs against the
                    loads, about 90 µm from ``u_bank0``                         budget; 600 ps stays
``xdout_control``   ``xdout_valid`` and ``xdout_dir`` are required early by     top: the flow repairs against the
                    paths into ``u_xbar/g_beat[*].data_q`` through a first-tap  budget; 761 ps stays
                    insertion that a second-tap take blocks, and the top loads
                    them with 23.3 fF against the budget's 10 fF
``scan_in``         610 ps of south-edge delay, the port buffer and about       a shift-mode budget of 900 ps:
                    106 µm of wire to the bank                                  610 ps, 70 ps of clock offset
                                                                                and 190 ps for 170 µm of route;
                                                                                func mode keeps 350 ps
hold rows           ``u_lane_ccw/out_data[3]`` captures 5 µm from the pin,      bank: an output minimum of
                    with its gated clock 89 ps after the bank's mean            -35 ps at sign-off, which the
                                                                                built bank meets
==================  ==========================================================  ================================

Every closure is built. In func mode ``scan_in`` keeps 350 ps, because the bank's chain inputs missed 900 ps by 84.6 ps at SS, and the arrivals report judges the scan rows in shift mode only, since ``scan_en`` holds every scan flop on D in func mode. The bank's load of 10 fF on ``xdout_valid`` and ``xdout_dir`` stays, so the bank's promise on them holds for that load and the top's 23.3 fF is timed by the bank's own tables at sign-off. A trial top built with the budget view and the rebuilt release's bank views passed every row in both modes after routing, with 30 ps to spare at ``xdout_control``, 64 ps at ``xreq`` and 13 ps of hold at ``xdout_data[3]`` past the bank's mean (*porlock_ha with the bank budgets in the flow*). In the clean-checkout run of ``c9d86fb``, whose ECO stage still timed the bank's own arcs, every row held but ``xdout_control``, 4.4 ps over at ``u_bank2/xdout_valid``: the flow's routed top read 777.2 ps there, 16.2 ps over, and that ECO stage had nothing to repair, since the path had 68 ps of setup slack against the bank's own arc. The ECO stage's repair and swap steps now time the banks by the budget view as well, with 10 ps of setup margin. In release 1.1's run they resized 21 cells on the path and its neighbours, and every row held in both modes, ``xdout_control`` with 11 ps to spare. The budget view reads an output 14.0 ps later than the budget does, because the view's arc starts from the late clock arrival at the bank's ``clk`` pin (225.1 ps at ``u_bank2``) where the budget counts from the mean of the early and late arrivals (211.1 ps), so the flow repairs with that much more margin than the budget asks (*Release 1.1 clean-checkout make signoff*, section The ECO stage against the budgets). The loop from ``xdout_valid`` through the crossbar's grant to ``xdout_ready`` and the bank's output buffer enable crosses the bank edge twice in one cycle. Flat timing gives it 92.3 ps of slack at ``u_bank0``, and against the bank view the top gives it 67.4 ps, so it stays combinational. Registering ``xdout_ready`` in the bank would let a bank send one beat every two cycles, and a holding register in the spine would take 1,104 to 2,208 flops, and either costs a cycle of buffered read latency (8 against the bound of 9).

The fourth top build had seven groups over budget in func mode. ``xrsp_ccw`` and ``bank_rst`` were among them and are within budget in the release run, while its worst output, ``xdout_valid``, was 49 ps over where the release run's ``xdout_dir`` is 86 ps over, both in the earlier form that counted the bank's setup uncertainty twice (51 ps over in the present form).

``make bank-arrivals-bad`` runs the script with a SPEF that does not exist, with a bank SDC in which the inputs from spine registers have no delay (``tests/cases/bank_arrivals_bad.sed``), and with a bank SDC that cuts ``xwake`` to 100 ps and raises ``bank_rst``'s minimum to 350 ps (``tests/cases/bank_arrivals_tight.sed``). It fails all three times, the second on 1,608 pins without a budget and the third on those two rows.

Clock
-----

``clk`` is the only clock. It enters on M5 at the centre of the south edge, 127.788 µm from the west corner, and must run at 1.111 ns in normal operation and at 10 ns for scan shift. The top's tree starts at the pin and climbs the south channel, and its builder balances the spine's registers against each bank's insertion delay from the bank's Liberty view. The banks' ``clk`` pins sit at their inner corners, next to the spine centre, and each bank gates its whole tree at its root. The top's ECO stage gives any register more than 60 µm from its leaf clock driver a clock buffer of its own beside it, fed from the net that feeds that leaf driver. In release 1.1's run one register, ``u_lane_ccw/out_beat_header[2]``, 133.0 µm from its leaf driver, got such a buffer (``u_lane_cw/beat_header[0]`` in release 1.0's run). The chip balances its clock to the ``clk`` pins of all 24 slices.

The figures below are the latest arrivals of the rising edge from the ``clk`` pin, as ``make clock-skew`` prints them from the flat design of both levels with their parasitics, on the final databases of release 1.1's run. The clock-tree paths of the views are read from that run's Liberty files at an ideal edge at ``clk``, rising edge. Release 1.0's figures are given for comparison.

======================================  ======================  ======================  ======================
figure (ps)                             SS                      FF                      release 1.0, SS / FF
======================================  ======================  ======================  ======================
spine registers, earliest to latest     467.5 to 553.4          289.5 to 345.0          486.1 to 568.2 /
                                                                                        296.0 to 352.5
banks' port registers                   483.3 to 526.7          303.2 to 340.3          487.6 to 551.9 /
                                                                                        304.1 to 351.8
skew over both groups                   85.9                    55.4 (aim 50)           82.0 / 56.5
banks' root gates                       233.7 to 238.7          158.6 to 163.0          234.8 to 268.8 /
                                                                                        160.2 to 176.4
bank view, clock-tree paths from clk    223.8 to 280.8          139.3 to 180.5          the same
slice view, clock-tree paths from clk   387.8 to 488.8          250.5 to 314.6          not true (section
                                                                                        Hand-off views)
======================================  ======================  ======================  ======================

The earliest spine registers at both corners are ring input registers of the counter-clockwise lane (``u_lane_ccw/east_data``), and the latest a row of the counter-clockwise snoop queue (``u_snq_ccw/g_row[0]``). The skew at FF is over the 50 ps aim in that run, so ``make clock-skew`` failed there. On release 1.3's final databases the check passes: 41.7 ps at FF (287.0 to 328.7 ps) and 54.6 ps at SS over the spine's registers, with the bank port registers within 33.9 ps at FF, and the top's tree stage inserted 3,680 hold buffers (*Release 1.3 clean-checkout make signoff*). The banks' root gates now lie within 5 ps of each other at SS, against 34 ps in release 1.0. The ring input gates stay where the tree builder puts them (*Porlock-HA design plan*, section Clocks). The bank's own sign-off gave a clock latency of 283 ps at SS and a skew of 34.7 ps. The top's sign-off gave a mean clock arrival of 483 ps at SS over its port registers and a port skew of 47.7 ps against 55.6 ps, with ``u_lane_ccw/east_data[243]`` the earliest port register.

The slice views of release 1.0 gave a longest clock-tree path shorter than the shortest (142.3 and 258.7 ps at FF), because the Liberty writer leaves a bank's own tree out when a bank's ``clk`` pin has the longest latency. The views script now writes those paths with each bank's tree added, and as tables over the slew at ``clk`` (section Hand-off views). With the bank's tree for an ideal edge at its ``clk`` pin, the slice's shortest path was still 9.9 to 13.1 ps early at SS and 2.8 to 6.9 ps at TT. With the bank's paths as tables, the slice's paths lie within 1.5 ps of flat timing at SS, TT and FF on release 1.1's run (section Hand-off views).

For comparison, the fourth top build read a skew of 53.4 ps at FF and 82.6 ps at SS, and the first route of the top (spine RTL of ``fab62f4``) 61.3 ps at FF.

Reset
-----

``rst_n`` is asynchronous and active low, and both its edges may come at any time in the cycle. reset_ctl passes it through a two-flop synchronizer and one more register, which drives the spine's reset and a separate registered ``bank_rst`` to each bank. Let F1 be the first rising edge of ``clk`` at which ``rst_n`` is low and E0 the first at which it is high again. The spine and every bank are then in reset in cycles F1 + 2 to E0 + 1 (*Porlock-HA interface*, sections Reset and Bank reset). Every reset in the design is synchronous, because the kit's scan flop has no reset pin. Every register that holds the home's state is reset at the first edge of the internal reset, the valid bits of both response tables and the slot claims included, and the banks' root gates pass the clock while ``bank_rst`` is high. Scan test bypasses the synchronizer (section Scan).

``rst_n`` must be held low for at least 320 cycles with ``clk`` running (*Porlock-HA interface*, section Reset). The logic alone would be cleared by one cycle of internal reset, which is also the minimum length of ``bank_rst``, so the length is set by the ring. It covers every beat and train that a request ordered before the reset can still cause.

=====================================================  ============
part                                                   cycles
=====================================================  ============
a slot already on the ring comes round again            48
a read snoop reaches the memory stop                    up to 24
the longest memory response that the system allows      128
memory's beats come back                                up to 24
sum                                                     224
=====================================================  ============

The specification sets 320 cycles, 96 above that sum. It also exceeds the longest return delay R (63 cycles) plus a rotation, so no train is due in a slot that the home held before the reset.

While reset is applied the home takes nothing from the ring and inserts nothing. Every slot leaves two cycles after it arrived with all its fields unchanged, except a beat addressed to this home, which is dropped. A request for this home passes and comes back after a rotation. ``pwr_idle`` is 0 from edge F1 + 3 and, with no traffic for the home, rises again at edge E0 + 18. Traffic between other stops, other homes' trains and claims, and the rsv marks survive the reset of one slice. Whatever the home had taken before the reset is lost with its state. The home sends nothing more for a request lost in a reset, so the chip must send such a request again, or reset the slice only while no request for it is outstanding. Slots sampled at edge E0 + 3 and later are handled normally, and a request sampled at E0 + 3 can be ordered (*Porlock-HA interface*, section Reset).

Straps and configuration
------------------------

``stop_id`` is a strap, tied to the slice's stop number (0 to 23). It must be stable before ``rst_n`` rises and stay constant. The spine registers it every cycle and hands it to the banks as ``cfg_stop_id``.

The configuration registers are read and written by CFG_RD and CFG_WR packets on the request slot (*Porlock-HA interface*, section Configuration). Their reset values come from the RTL (``cfg_decode``, and ``seq_order`` for ``ENTRY_LIMIT``).

======  ==============  =============================================  ===========  ===================================
number  name            field                                          reset        write
======  ==============  =============================================  ===========  ===================================
0       ID              ``[4:0]`` stop_id, ``[13:8]`` ENTRIES          stop_id, 32  ignored
1       MEM_STOP        ``[4:0]``, 0 to 23                             0            quiet
2       R_CW            ``[5:0]``, 8 to 63                             48           quiet
3       R_CCW           ``[5:0]``, 8 to 63                             52           quiet
4       HASH_SEL        ``[0]``                                        0            quiet
5       ENTRY_LIMIT     ``[5:0]``, 1 to 32                             32           at once, other values ignored
6       IDLE_DELAY      ``[7:0]``                                      16           at once
7       ERROR_STATUS    ``[7:0]`` stray count, ``[15:8]`` protocol     0            clears both
                        error count, both saturating at 255
8       ORDERED_COUNT   ``[31:0]`` requests ordered, wrapping          0            clears
9       BOUNCED_COUNT   ``[31:0]`` candidate passes not taken,         0            clears
                        wrapping
10      CLAIM_LIMIT     ``[5:0]``, 1 to 48                             48           at once, other values ignored
======  ==============  =============================================  ===========  ===================================

After reset, and before the first request, start-up code writes ``MEM_STOP``, ``R_CW`` and ``R_CCW`` to match the ring's memory stop and return times, and ``HASH_SEL`` if the hashed bank choice is wanted. A quiet write waits until every bank is empty, both snoop queues are empty and, in each direction, the return delay in force has passed since the last snoop. ``ENTRY_LIMIT`` and ``CLAIM_LIMIT`` act at once.

``pwr_idle`` changes only at edges of ``clk``. A power controller on another clock must synchronize it. Since release 1.2 ``pwr_idle`` at 1 means that the home holds no entry, transfer, snoop, expected train or response slot. It rises at the latest ``IDLE_DELAY`` + 96 cycles after the home's last activity, because a home keeps its response slots for up to 95 cycles after its last snoop (*Porlock-HA interface*, section Idle status). In release 1.1 it could rise while the home still held slots. A reset of the slice while ``pwr_idle`` is 1 leaves no claim of the home on the ring, but still loses a request that reaches the home in the cycles before F1 + 2 (section Reset). The slice's clock may be stopped only together with the clock of every stop of the ring, because every slot of both rings passes through the slice's registers.

Scan
----

Scan uses ``scan_en``, ``scan_mode``, ``scan_in[9:0]`` and ``scan_out[9:0]`` on the south edge, shifted at 10 ns with both ``scan_en`` and ``scan_mode`` at 1. Sign-off's shift mode holds only ``scan_mode`` at 1, so that shift, capture, the transitions of ``scan_en`` and ``rst_n`` are all timed at the 10 ns cycle, ``scan_en`` and ``rst_n`` as south-edge inputs with 610 ps. The kit's scan flop (SDFH) has only an inverted output, so every stage of a chain inverts, and a chain of odd length returns the shifted pattern inverted. Each bank holds two chains, which run from the top's ports straight to the bank's pins and back with no spine flop on the way. The spine holds chains 8 and 9.

=====  ==========================  ========  ===========================  ================
chain  ports                       holder    flops                        output inverted
=====  ==========================  ========  ===========================  ================
0      scan_in[0], scan_out[0]     u_bank0   1,914                        no
1      scan_in[1], scan_out[1]     u_bank0   1,915                        yes
2      scan_in[2], scan_out[2]     u_bank1   1,914                        no
3      scan_in[3], scan_out[3]     u_bank1   1,915                        yes
4      scan_in[4], scan_out[4]     u_bank2   1,914                        no
5      scan_in[5], scan_out[5]     u_bank2   1,915                        yes
6      scan_in[6], scan_out[6]     u_bank3   1,914                        no
7      scan_in[7], scan_out[7]     u_bank3   1,915                        yes
8      scan_in[8], scan_out[8]     spine     2,794                        no
9      scan_in[9], scan_out[9]     spine     2,795                        yes
=====  ==========================  ========  ===========================  ================

The lengths were traced by ``make scan-chains`` in the routed databases of release 1.1's clean-checkout run, the bank's (3,829 scan flops, all on a chain) and the top's (5,589 spine flops, all on a chain), as in release 1.0's. The scan flush simulation of that run passed on all ten chains of the slice (20,905 flops), with the same lengths. ``make scan-chains-bad`` cuts one flop's scan input in a copy of the bank's database and fails on the broken chain and the flops left off it.

With ``scan_mode`` at 1 the internal reset comes straight from ``rst_n``, so the tester controls it without the synchronizer's delay.

Power
-----

The slice has one supply, VDD and VSS, which it takes on its M9 straps. The package bumps are not drawn. The design assumes that each rail's bumps lie on a 50 µm grid over its own straps, the VSS straps and bumps at 25 µm plus multiples of 50 µm and the VDD ones at 50 µm plus multiples of 50 µm, and takes each bump as a feed point on its strap. The static drop limit of 3% per rail counts from these points, so the package's own drop is the chip's. A package with another bump plan needs the IR analysis run again.

The 3% is split as 1.0% inside a bank and 2.0% at the top, since a bank's drop adds to the top's at the bank's supply pins. ``make check-ir-split`` adds the two levels' figures from their sign-off reports, and ``make ir-spread`` measures the top again with each bank's current spread over the crossings of its M6 supply pins with the top's M7 straps, where the bank takes it, in place of sign-off's single node a bank.

==========  ==========  ====================  ==========  ====================  ==========
rail        bank        top, sign-off         together    top, current spread   together
==========  ==========  ====================  ==========  ====================  ==========
VDD         0.694%      1.692%                2.386%      1.322%                2.016%
VSS         0.565%      1.744%                2.309%      0.663%                1.228%
limit       1.0%        2.0%                  3%          2.0%                  3%
==========  ==========  ====================  ==========  ====================  ==========

The figures come from the two sign-off runs of release 1.1's clean-checkout run and from ``make check-ir-split`` and ``make ir-spread`` on them, which passed. The top counts each bank with the 23.3 mW of its own run. Its mesh has seven 2 µm straps of each rail every 50 µm on M8 and M9 (*porlock_ha static drop with the banks' current spread*). Sign-off's worst points lie at the banks' supply nodes (``u_bank1`` on VDD, ``u_bank2`` on VSS), and the spread analysis's worst VDD point at ``u_bank0``'s outer corner. In the bank the worst point lies at the header SRAM. The figures rest on the specification's SRAM power and are estimates (section Estimated figures). The top of release 1.0, with one 1.6 µm strap of each rail every 50 µm, read 1.16% on VDD and 0.91% on VSS with the banks at 0 mW, 4.47% and 3.82% with their current on one node, and 6.42% and 2.30% with it spread (rebuilt release top).

Standard-cell power by level, idle and under the workload, is given under Idle power.

Response-slot reservation
-------------------------

Every response slot carries a 6-bit claim field (``ring_*_rsp_claim``) beside its 24 code bits, and every home keeps the rules of *Porlock-HA interface*, section Response-slot claims. A home sends a snoop only in a cycle whose return slot it holds, and a slot is held by one home at a time, so two homes never expect their trains in one slot. The claim pins abut like the other ring pins. Each core's ring interface writes its codes as before and must pass the claim field unchanged.

``CLAIM_LIMIT`` (reset value 48) bounds the slots that one home holds in each lane. At 48 a single busy home can take every slot of a lane and hold it for as long as it has snoops waiting, while the snoops of the other homes wait. Start-up code that wants every home to keep a share writes a limit such that the limits of all homes that can be busy together add up to 48 or less, for example 2 on each of the 24 homes. A home that holds its limit sends at most that many snoops per rotation in each direction.

A held slot carries one train per rotation, so the 24 homes together send at most one snoop per cycle in each direction. A train fills only the 12 stops before its home, and the trains of two opposite homes (H and H + 12) could share one slot in a rotation. The claim field names a single owner, so that sharing is not used, and the ring carries half the trains that its response slots could hold.

A home that has been idle holds no slot, and its first snoop waits up to 48 cycles for one (the wait W in the interface specification). Nothing has to be done at chip reset. Claims left in the ring by a reset, or random after power-up, are cleared within a rotation after the last home leaves reset.

Latency
-------

The ring protocol fixes two latencies. Buffered read data from any bank must leave the ring-stop output within 9 cycles of the request's ordering, without contention, and a retiring entry's credit must be usable by the sequencer within 4 cycles. Both are counted as in *Porlock-HA interface*, section Bank pipeline, and are measured by the testbench's latency run (``+test=latency``). In each bank two reads, from the stops 5 and 7 away from the home on either side, arrive behind a write-back whose beats are already in the bank. The credit is measured with ``ENTRY_LIMIT`` at 1, so the write-back's entry is the bank's only one. Every bank is measured, so the farthest from the ring pins is among them.

``make latency`` runs the latency run on the RTL. ``make latency-netlist`` runs it on the final netlists of the top and the bank (``LATENCY_TOP_NETLIST`` and ``LATENCY_BANK_NETLIST``, by default those that ``make flat-timing`` reads), with the standard cells taken from their Liberty functions and the SRAM simulation models. The netlist simulation has zero delay, so it shows the netlist's cycle counts and leaves its timing to static timing analysis. Both targets print a row for each bank and fail when a bound is missed, when a bank is missing from the table, or when the run fails or times out.

=====  ===============  ===============  ===============  ===============
bank   buffered read    buffered read    credit return    credit return
       RTL (cycles)     netlist          RTL (cycles)     netlist
=====  ===============  ===============  ===============  ===============
0      7                7                2                2
1      7                7                2                2
2      7                7                2                2
3      7                7                2                2
limit  9                9                4                4
=====  ===============  ===============  ===============  ===============

The RTL figures are of this commit's RTL and testbench, and the sign-off runs of the release run recorded the same 7 and 2 cycles from the testbench. The netlist figures come from ``make latency-netlist`` on the release run's final netlists, the top's with four copies of the bank's, and the target passed. The 2 cycles of margin on the read are the ones that the plan keeps for registers on the path to the farthest bank, and none has been needed.

Idle power
----------

With the clock running and the rings empty, the slice's standard cells must draw at most 15% of their power under full load. ``make power-idle`` runs the sign-off power check on each level's final database twice, with the activity of the testbench's idle run (``+test=idle``, 800 cycles after the slice has drained) and of its workload run (``+test=workload``, a 2,000-cycle window at nearly one ordered request a cycle), each over the window that the run prints. The analysis is at TT in the func mode with extracted parasitics. ``make check-idle-power`` then adds the spine and four copies of the bank and prints the table below. A level's standard-cell power is its total less its macros and pads, so the spine's figure is the top level without its banks.

==================  ======  ============  ===============  ==========
part                copies  idle (mW)     workload (mW)    idle share
==================  ======  ============  ===============  ==========
spine               1       5.073         20.399           24.9%
banks               4       0.407         48.518           0.8%
slice                       5.480         68.917           8.0%
==================  ======  ============  ===============  ==========

The idle window runs from 468 to 1,355 ns and the workload window from 915 to 3,137 ns. The figures come from the final databases of release 1.1's clean-checkout run, on which ``make check-idle-power`` passed at 8.0% against the limit of 15% (release 1.0: 5.517 mW idle against 68.860 mW). Each bank draws 0.102 mW idle and 12.130 mW under the workload. Each bank gates its clock at its root while it is idle, so the spine draws nearly all of the idle power. On the first routed top (spine RTL of ``fab62f4``) 3.3 mW of it was in the spine's clock network. The fourth top build gave the same share, with 5.509 mW idle against 68.694 mW.

The SRAMs are outside the 15% limit and their power is an estimate. The specification gives only their power at full load, 5 mW for each fakeram7_64x256 and 1.5 mW for each fakeregfile_32x46, and the sign-off power check adds that to every SRAM in both runs, beside the kit's Liberty figures. The table gives both for the bank runs above.

==================  ======  ===================  =======================  ============================
SRAM                count   Liberty, idle (mW)   Liberty, workload (mW)   specification, full load (mW)
==================  ======  ===================  =======================  ============================
fakeram7_64x256     4       0.516                10.385                   20.0
fakeregfile_32x46   4       0.516                19.919                   6.0
==================  ======  ===================  =======================  ============================

Functional ECOs and spare cells
-------------------------------

Release 1.x has no spare cells. The flow fills every free site with DECAP fill cells, and no gate is left unconnected for later use. A functional change after routing therefore places new cells in sites that fill cells held, and so changes the base layers (active, gate, M1 and the V0 contacts) as well as the metal above. Release 1.2 was made in that way on release 1.1's routed top (*Release 1.2 functional ECO*). ``make top-feco`` runs release 1.1's ECO stage on that database with the patch in place of the repair: it removes the fill, creates the patch cells, legalizes them alone with every other cell locked, routes the whole top again from release 1.1's guides with new guides for the touched nets, fills again, and ends with release 1.1's threshold-voltage swaps. Routing only the touched nets, with every other net held as fixed wiring, left corners of new wires within 20 nm of kept ones, because the detailed router does not apply the corner spacing rule against wiring that it holds fixed. The patch finds the registers that it joins by their RTL names (``u_idle/pwr_idle``, ``u_idle/quiet_cycles``, ``u_rsa_cw/held_count``, ``u_rsa_ccw/held_count``) and fails when a count does not match. Sign-off's ``frozen`` check compares the result with release 1.1's database, keeping ports, pins, pin order, outline, clock tree and placement.

The present full build carries no spare cells either. A later full build should carry them, so that a later fix can be made in the metal layers alone. The plan for it:

* After global placement, a cluster of spare gates in each 25 um square of the spine and in each quarter of each bank: two each of NAND2, NOR2, AND2 and OR2, one each of AOI22, OAI22, XOR2 and MUX2, two inverters and one BUFx4. With the spare flop below, a cluster holds 16 cells, which comes to about 420 cells in the 26 squares of the spine (1.1% of its 36,367 placed cells) and 64 in each bank (0.2% of 31,069). The south-edge group of ``u_idle``, ``u_cfg`` and ``reset_ctl``, where late control fixes land, gets a second cluster.
* Inputs are tied through the kit's TIEHI and TIELO cells, and the outputs are left open. The gates are set ``dont_touch`` so that repair and the fill leave them in place.
* One spare scan flop per cluster, clocked from the nearest leaf of the tree and placed before clock tree synthesis, so that the tree balances it. Such a flop is not set ``dont_touch``, because a ``dont_touch`` flop stops the tree builder.
* A metal-only fix then rewires spare inputs and outputs on M1 and above. Its sign-off configuration keeps ``base_layers`` in ``[frozen]`` in addition to the keys of release 1.2.

Building
--------

Every result is rebuilt from committed files by ``make``, under ``build/``. ``make signoff`` builds both levels from the RTL in a clean checkout: the bank through its ECO stage and views, the top through its ECO stage and views, then both levels' sign-off runs and every project check. Releases 1.0, 1.1 and 1.2 build from their own commits with their own ``make signoff``. Release 1.2's functional ECO (``make start`` and ``make top-feco``) runs at commit ``731c4fb``; its files stay in ``flow/porlock_ha/`` (``feco.mk``, ``feco_patch.tcl``, ``start.mk``, ``start.sh``, ``start.sha256``) outside this build.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make bank-final``, ``make bank-eco``, ``make bank-views``
     - the bank's full build, its ECO stage and its views (``build/ha_bank/``)
   * - ``make top-place top-cts top-route top-final``, ``make top-eco``
     - the top's full build and its ECO stage (``TOP_CLOCK_TREE=designed`` builds the designed tree)
   * - ``make top-views``
     - the slice's hand-off views from the ECO stage's result in ``build/porlock_ha/views/``: LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, GDS, SDC
   * - ``make ordering-arrival``
     - ordered requests per 1,000 cycles of the bench's random-arrival run (``+test=arrival``) for seeds 1 to 4 at memory latencies of 54 and 128 cycles, held to 990
   * - ``make ordering-planned``
     - ordered requests per 1,000 cycles of the bench's workload run (``+test=workload``) on its planned traffic, 1,000 cycles of warm-up and 3,000 measured, for seeds 1 to 8 at memory latencies of 54 and 128 cycles, with the requests sent to the banks in turn and, with ``+random_banks``, each to a bank at random; held to 990, and failed where a run leaves the planned mix or finds no line for a planned slot
   * - ``make sim-checks``
     - scan flush of every chain and the four-state reset simulation
   * - ``make own-checks``
     - layout, IR split, idle power, flat timing and clock skew checks on the final databases
   * - ``make ir-spread``
     - the top's static drop with each bank's current spread over the crossings of its M6 supply pins with the top's M7 straps
   * - ``make bank-arrivals check-ring-pins scan-chains check-views ring-joint``
     - the hand-off checks of section Hand-off views
   * - ``make latency``, ``make latency-netlist``
     - buffered read and credit return of each bank from ``+test=latency``, on the RTL and on the final netlists
   * - ``make cell-counts``
     - cells by unit of the bank and the spine, synthesized and placed, in ``build/counts/``
   * - ``make model``
     - the protocol models (outside CI, 16 to 25 minutes)
   * - ``make own-checks-bad``, ``make ir-spread-bad``, ``make bank-check-floorplan-bad``, and the ``-bad`` twins of the hand-off, latency, ordering and count targets
     - each check run on a bad input, which it must refuse

``THREADS`` pins the flow's thread count where a stage does not pin its own, and ``SIGNOFF_RECORD=--record`` writes the figures to ``runs/signoff.csv``. The repository holds ``rtl/`` (the spine, the bank and the SRAM models), ``tb/`` (testbench, ring model and reference model), ``model/`` (Murphi models), ``constraints/`` (SDC of both levels, the mode from ``SIGNOFF_MODE``), ``flow/`` (ORFS configuration and hooks by level), ``scripts/`` (the project's checks, scan stitching, layout picture, CI driver), ``tests/`` (scan and reset benches, bad inputs), ``signoff/`` and ``designs/`` (sign-off configuration, open items, design descriptions), ``doc/`` and ``runs/``.

Verification notes
------------------

* The specification gives an entry's earliest retire but no latest. The bench takes a bank to retire an entry within 6 cycles of its last own condition or 3 cycles of its predecessor's retire, 4 more for a cancelled or completed UPGRADE or a cancelled write-back, after the younger requests of its line that may still need it, and one cycle later for every other entry of the bank that may retire first and every request that reaches the bank meanwhile. The window between that bound and the earliest retire is not judged. The bound is the bench's own assumption about the bank's retire pipeline.
* The directed cases are placed for their own home stop. With another home (``+home=N``), ``+test=conflict`` misses its planned beat orders and ``+test=latency`` finds 5 of 8 buffered reads, as the bench's own ``bench:`` messages say. The refused-beat burst in ``+test=contention`` covers memory writes, not reply bursts.
* ``+test=errors`` also runs the sections of ``+test=cancel_and_lanes`` (the turns of nearly full banks, reads behind a write-back cancelled as a protocol error, and a lane that refuses beats) after a reset, at its own home, where they pass with the same read outcomes and lane orders as at stop 15. ``+test=cancel_and_lanes`` and its sections ``+test=lane_turns``, ``+test=withdrawn_line`` and ``+test=refused_lane`` still run alone and are not in the sign-off list.
* In ``+test=errors`` and ``+test=cancel_and_lanes`` the refused-lane section runs twice. The second time its windows are 1,000 cycles long, because the model reports an entry that stays open for 3,000 cycles. Entries 0 to 11 of bank 0 then hold write-backs from stops on the cw side, whose writers' beats are kept back until the ccw lane has been full for 150 cycles. Their MEM_WRITE beats go to the memory stop in the refused ccw lane while their writers' replies would go cw, and the cw lane must still carry 90% of the replies of the window before.
* Traffic that ``+test=reset`` places in the slots sampled at F1 + 2, F1 + 3, E0 + 2 and E0 + 3 is kept free of the ring model's requests and beats for that slot's last rotation only. A candidate that the home passed, or a beat that lost a bank conflict, in the same slot a rotation earlier still stops the placement, and the run then fails with ``bench could not place``. The exact arrival of a single request is not kept free in this way, and with ``+seed=3`` ``+test=errors`` fails on it (``bench could not place RD_OWN from stop 13 for cycle 3370``, the read of DR-26), as it did before the sections above were added to it.
* ``+test=contention`` runs the refused-beat burst of each bank in entries 0 to 5 in both lanes, and again behind held write-backs in entries 5 to 10, 10 to 15, 15 to 20, 20 to 25, 25 to 30 and 26 to 31. Every entry but entry 0 thus becomes ready while its bank still reads an earlier write-back of the burst, so an entry that waits for an empty reply slot leaves data slots empty. Entry 0 is always the first of its burst and is not covered in this way. The seven bursts of each bank then run once more with no passing beat, those above entry 0 in the lane that their refused run did not use, so the lane takes every beat and the output buffer holds none in reserve. The specification does not say how soon a bank reads its next ready transfer, and the bench assumes that a bank whose transfers are ready and whose lane takes every beat reads a beat in every cycle, so that no free slot of the lane stays empty between the first and the last beat of a burst.
* A read that took a write-back's line before the write-back was cancelled keeps the write-back's entry only until the bank has read the reply's second beat (*Porlock-HA interface*, Tracker banks, Chain search). The ports do not show that read, so the bench bounds it from below: the first beat is read no earlier than the cycle after the read reaches the bank and after the written line is in, and neither beat is read while two earlier beats of its lane from that bank wait. An earlier reuse of the write-back's entry fails. The bound can lie a few cycles before the real read, so a bank that frees the write-back after the first beat is caught only where the second beat waits behind a beat of its lane. The two cases of ``withdrawn_line`` with a COMPLETE ahead of the read in the refused lane are of that kind, and there the early release also shows in the reply's data.
* One mutant survives at the top on this commit's RTL and bench (``signoff run signoff/porlock_ha.toml --only bench,coverage,mutants``), the bank clock gate's enable with ``bank_idle`` stuck at 0 in ``u_bank3``, which no port of ``porlock_ha`` can show. ``make power-idle check-idle-power`` is the check that sees it. The inverted comparison in ``want`` of ``bank_entry`` (bank 2) and the inverted slot condition in ``pick_advance_if`` of ``bank_data`` (bank 1) are caught by the bursts of ``+test=contention``.
* No mutant survives at the bank level on this bench (``signoff run signoff/ha_bank.toml --only mutants``). ``held[18]`` in ``bank_data`` stuck at 0 lets the pick choose again the entry that it has just loaded into the reply slot, which costs one cycle of reads. The cw burst in entries 15 to 20 without passing beats shows that cycle as one empty data slot in ``+test=contention``, where the refused bursts hide it behind the beats that the output buffer holds. ``work_kind[i] == MEM_WRITE`` stuck at 0 for entry 8 counts that entry's memory write in its writer's reply direction. Its beats then take the third place of the output buffer behind the ccw beats that wait there, and the bank's cw replies stop until the ccw lane takes a beat. In the second refused-lane section of ``+test=errors`` the cw lane carried 162 replies against 203 in the window before, where the unchanged RTL gives 199.
* The bench reaches the retire rule of DR-26 only through reads behind open write-backs and the allocation check.
* The workload run sends its planned requests to the banks in turn unless ``+random_banks`` is given, and sign-off's run uses the turn. Its line pools hold ⌈240 × (warm-up + window) / 2,400⌉ lines, at least 240. The pool of upgradable lines of the lane that carries no reads gets no line back, so with ``+random_banks`` one bank's pool can run dry soon after a 3,000-cycle window (in four of the 16 runs of ``make ordering-planned``, in the 160 cycles after the window), and a longer window may leave the planned traffic. ``make ordering-planned`` fails a run whose window found no line for a planned slot.
* The bench's idle check sees the home's last activity only through the ports. It allows 24 cycles past the last activity that it sees before it requires ``pwr_idle``, so a rise up to 24 cycles late goes unnoticed where that term sets the bound. It takes held slots from the claims on the home's outputs, so a disagreement between the home's count and its claims shows only through the timing of ``pwr_idle``. The release of every slot by s + 95 is checked in DR-32's case of ``+test=idle`` alone, and no run resets the home right after ``pwr_idle`` rises.
* A home that no longer treats a claim naming stops 24 to 31 as free is caught only by ``+test=idle`` from the all-ones start, which leaves such claims on the ring. ``+test=contention``, which puts such claims on the ring, passes with that fault.
* The response-slot claims are checked by the bench with one home and random foreign claims, and by the claims model with two adjacent homes on a ring of 3 stops (*Protocol models*). Review rows DR-30 and DR-31 are open: on a ring full of requests a home can starve when another busy home needs the same return slots, or when a busy home upstream fills the rsv slots. Both need a change of the ring protocol (*Porlock-HA design review*).

Estimated figures
-----------------

The kit's SRAM views are estimates, and so is every figure that rests on them.

* The Liberty views of fakeram7_64x256 and fakeregfile_32x46 are typical only (TT, 0.70 V, 25 C). They are used at every corner with a 10% derate, so every path through an SRAM at SS and FF is an estimate.
* The kit has no layout for either SRAM, so they are empty cells in the GDS, and the chip's GDS must supply them.
* The SRAM power in the IR analysis is the specification's 5 mW and 1.5 mW per macro, not a figure from the views.
* The SRAM simulation models are the project's own, written to the kit's pin names.
* The bump feed points rest on the assumption stated under Power.
* The arrivals at the bank pins rest on the bank's timing view and on its clock-tree paths as the bank's mean clock arrival, within 29 ps (section Arrivals at the bank pins).
