Porlock-HA design plan
======================

Porlock-HA is the home agent of one stop of a 24-stop processor ring made of two counter-rotating rings. It takes the requests for its own address range off both rings, orders at most one per cycle, sends a snoop each way round the ring, tracks the request in one of four tracker banks, collects the snoop responses and returns the line or a completion. The chip has no snoop filter, so every ordered request is snooped at every stop. Ports, slot formats and outcomes are specified in *Porlock-HA interface*.

Levels
------

The top level ``porlock_ha`` holds the spine and four copies of one hardened partition, ``ha_bank`` (``u_bank0`` to ``u_bank3``). The kit is ASAP7, and the flow is OpenROAD-flow-scripts with the project's own Tcl for floorplan, power grid, clock tree and repair.

=========  ==========  =========  ==============  ===================
level      module      instances  cells estimate  ``cells`` in limits
=========  ==========  =========  ==============  ===================
top        porlock_ha  1          16,000 (spine)  32,000
partition  ha_bank     4          24,000          48,000
=========  ==========  =========  ==============  ===================

The estimates give 16,000 + 4 × 24,000 = 112,000 placed cells, of which 16,000 + 24,000 = 40,000 are unique, and 8 SRAMs. Each ``cells`` key is twice the estimate, because synthesis settings alone move the count by half. The measured counts replace the estimates in the planned size (see Cell counts), which is now about 161,000 placed cells. Nothing is padded or cut to meet it.

Spine units
-----------

===============  ========================  ===========================================================
module           instances                 function
===============  ========================  ===========================================================
ring_lane        u_lane_cw, u_lane_ccw     input and output registers of one direction, with the extraction and insertion taps
seq_order        u_seq                     choice of one candidate a cycle, bank hash, free vectors, entry allocation
snoop_queue      u_snq_cw, u_snq_ccw       eight-place snoop queue of one direction, sent in ordering order
rsp_assoc        u_rsa_cw, u_rsa_ccw       64-entry response-train table of one direction, indexed by cycle count
xbar_ctl         u_xbar                    request fan-out, ``xwake``, train and credit routing, tap arbitration
cfg_decode       u_cfg                     configuration packets, registers and quiet writes
reset_ctl        u_rst                     reset synchronizer and one registered ``bank_rst`` per bank
idle_monitor     u_idle                    ``pwr_idle``
===============  ========================  ===========================================================

The data half of the crossbar is built into the lanes. Each lane's 389-bit bundle crosses the spine anyway, so the west banks (0 and 2) take and insert beats at a tap near the west end and the east banks (1 and 3) at a tap near the east end. The only long horizontal buses are then the two lanes (2 × 389 = 778 bits), and the four 256-bit bank buses run vertically into their tap without crossing the spine. Pass-through traffic has priority at a tap. An insertion waits for an empty slot, and the two taps of a lane share its free slots in turn.

Cells that are not plain logic sit behind wrappers: ``clock_gate`` (ICGx1), ``sync_2ff``, ``sram_hdr_32x46`` (fakeregfile_32x46, one read and one write port) and ``sram_line_64x256`` (fakeram7_64x256, single port). The kit's simulation models of both SRAMs have the wrong ports or none, so the project has its own behavioural models.

Tracker bank units
------------------

============  ==============================================================================
module        function
============  ==============================================================================
ha_bank       partition top and port registers
bank_cam      line CAM in flops, youngest flags, arrival-cycle compare and allocation
bank_chain    links of the conflict queue, release of the successor on retire
bank_collect  both trains of each entry, reduced on arrival to no copy, shared, or owner and its stop
bank_entry    entry state machines
bank_data     line SRAM schedule (row = entry and beat) and header SRAM reads for replies
bank_retire   retire choice (one per cycle) and the credit register
bank_gate     root clock gate, wake and ``bank_idle``
============  ==============================================================================

The line SRAM has one port. An incoming beat is written in the cycle after it is captured and has priority over reads, because the ring cannot wait. Reads use the free cycles. The spine delivers at most one beat per bank per cycle.

The arrival compare is the bank's critical path. In one cycle, 32 comparators of 40 bits are qualified by the live and youngest flags, and the one-hot result writes the new entry's link.

Ring slots and hop timing
-------------------------

Each direction (cw and ccw) carries one slot a cycle, made of a request slot (80 bits), a response slot (24) with its claim field (6), a data beat (256) and its data header (23), so a lane is 80 + 24 + 6 + 256 + 23 = 389 bits wide. The fields are given in *Porlock-HA interface*, section Ring slots. The data header carries the sending stop, so a memory stop can tell apart write-back beats from two homes that use the same home tag.

A stop registers the slot at its input and at its output. A slot therefore moves one stop every 2 cycles, and a rotation of 24 stops takes 48 cycles. The cw ring enters on the west edge and leaves on the east edge, and the ccw ring does the reverse. Each input pin and the matching output pin on the opposite edge sit at the same height and on the same layer, so abutted slices join straight across.

The clockwise snoop covers the home's own stop and the next 11, and the counter-clockwise snoop the 12 stops on the other side, so every stop answers each request exactly once. A snoop's train returns in the other direction's response slot exactly R cycles after the snoop left (``R_CW`` and ``R_CCW``, 8 to 63, set by configuration). The table in rsp_assoc has 64 entries and is indexed by the cycle count, so with R at most 63 every entry is read before it is written again. Its valid bit is written every cycle, set when a snoop leaves and cleared otherwise, so a cycle in which no snoop left never yields a train. A home sends a snoop only in a cycle whose return slot it holds by the claim field, so two homes never expect their trains in one slot (*Porlock-HA interface*, section Response-slot claims).

Transactions
------------

=========  =========================  ==========================================  ===============================
kind       sent by                    home's work                                 beats to the home
=========  =========================  ==========================================  ===============================
RD_SHARED  requester                  order, snoop, collect, reply with the line  2 from memory, or 2 from the owner
RD_OWN     requester                  as RD_SHARED, with ownership                as RD_SHARED
UPGRADE    holder of a shared copy    order, invalidating snoop, completion       none, or 2 from a named owner
WR_BACK    owner of a modified line   order, snoop, forward the line to memory    2 from the writer, or none if cancelled
CFG_WR/RD  any stop                   configuration decoder, no entry             none
=========  =========================  ==========================================  ===============================

A snoop carries the home stop and the home tag (bank and entry). The memory stop starts a read when a read snoop reaches it and returns two MEM_DATA beats with the home tag. A stop holding the line modified answers OWNER and sends two OWNER_DATA beats. A writer sends two WB_DATA beats when its own write-back snoop reaches it. A writer that lost the line to a request ordered earlier sends nothing and answers NONE in its own field, which cancels the write-back. The beat kind tells the bank (``xdin_kind``) whose beat it has, so memory's, the owner's and the writer's beats are never confused.

An UPGRADE whose trains name an owner (for example behind another stop's RD_OWN or UPGRADE of the line) completes like RD_OWN with the owner's beats. One whose requester still holds its copy completes without data, and one whose requester reports no copy and no owner gets RETRY, after which the requester sends RD_OWN. Replies and completions use the data slot, so the request slot carries only requests, snoops and configuration responses. The outcome of every case is tabled in *Porlock-HA interface*, section Tracker banks.

Ordering rules
--------------

#. The home orders at most one request per cycle, in the cycle in which it takes the request from the lane's input register. The order in which a line's requests are ordered is the order of that line.
#. A request is taken only while its bank has a free entry below ``ENTRY_LIMIT``, both snoop queues have two free places and no quiet configuration write is waiting. Otherwise it passes and comes back after a rotation.
#. Snoops leave in ordering order in each direction, in the first empty request slot at the lane output. Requesters never use a slot marked rsv, so such slots always carry snoops and configuration responses, which leave the ring within one rotation. A home's snoop queues therefore drain even when requests fill every other slot.
#. In its arrival cycle a request is compared with every live entry of its bank and linked behind the youngest entry of its line, which it replaces as youngest. An entry that retires in that same cycle is no match.
#. A linked entry does its home-side work (reply, memory write, completion) only after its predecessor retires. The one exception is the buffered read. A read takes the line of the nearest older write-back in its chain that it reaches through RD_SHARED entries only, and replies as soon as both beats are in the bank. An RD_OWN or UPGRADE between them ends the search, because its requester may have written the line since. A cancelled write-back holds no line, and the search passes it to the next older write-back.
#. An owner's beat replaces memory's beat of the same entry and beat number, and memory's never replaces the owner's. A write-back's beats are taken whenever they arrive.
#. An entry retires only when nothing more can arrive for its tag, as listed in *Porlock-HA interface*, section Tracker banks. A cancelled write-back retires on its trains without a memory write. A write-back sends its beats in the direction of the snoop that covers the memory stop and retires no earlier than 3 cycles after its last beat enters the lane output register. A request that misses it in the compare was ordered no earlier than 2 cycles before the retire, so its snoop leaves at least 2 cycles after that beat and reaches the memory stop behind it.
#. A bank retires at most one entry per cycle. Retiring frees the CAM entry, releases the successor and returns the entry to the sequencer. A beat or train for a free entry is dropped and counted.
#. Writes to ``HASH_SEL``, ``R_CW``, ``R_CCW`` and ``MEM_STOP`` take effect only with the slice quiet, so that no line is split between banks and no train or write-back is misrouted.

Pipeline and latency bounds
---------------------------

Both bounds are counted as in *Porlock-HA interface*, section Bank pipeline, whose table gives what the registers hold in each cycle. The units that hold them are listed below.

=====  ========================================  =============
cycle  buffered read                             credit return
=====  ========================================  =============
0      ring_lane, seq_order                      bank_retire
1      xbar_ctl                                  bank_retire
2      bank_cam, bank_chain, bank_data           seq_order
3      bank_data
4      bank_data
5      bank_data, ring_lane tap
6      bank_data, ring_lane tap
=====  ========================================  =============

The reply's destination and tag are read from the header SRAM beside beat 0, a cycle after the arriving request wrote them there. The read takes 7 cycles against the bound of 9, which leaves 2 cycles for registers that placement may call for, one on the request path to the farthest bank and one on its data return.

The credit return takes 2 cycles against the bound of 4, which leaves 2 cycles for registers on the credit path if placement needs them.

Entry count
-----------

``ENTRIES`` is 32 (the specification accepts 24 to 32). The floor comes from the sustained workload, which offers one request per cycle (25% reads, 25% write-backs, 50% upgrades) spread over four banks, so each bank receives a quarter of a request per cycle.

The testbench's memory answers a read 54 cycles after the snoop reaches it. A read then lives about 24 + 54 + 24 + 3 = 105 cycles (snoop out to memory, memory, beats back, reply). A write-back or upgrade lives about 55 cycles, set by the later train (``R_CCW`` = 52) and a few cycles in the bank. The mix lives 0.25 × 105 + 0.75 × 55 ≈ 67 cycles, so 0.25 × 67 ≈ 17 entries are live on average per bank. Taking the bank as a loss system with 17 erlangs offered (Erlang B), a request finds its bank full with the probability below. A request that finds its bank full stays on the ring.

=======  ===========  ===========================
ENTRIES  bounce rate  ordered per 1,000 cycles
=======  ===========  ===========================
24       2.4%         976, below the goal of 990
28       0.4%         996
32       0.04%        1,000
=======  ===========  ===========================

ENTRIES is therefore 28 to 32, and 32 is used. Its cost in cells is given under Cell counts. With a memory at the longest response the system allows (128 cycles), a read lives 24 + 128 + 24 + 3 = 179 cycles, the mix 0.25 × 179 + 0.75 × 55 ≈ 86 and 0.25 × 86 = 21.5 entries are live, and 32 entries would bounce 0.8% for lack of bank space. These figures count bank space alone and hold for traffic in which the two lanes never offer a candidate in the same cycle and in which neither output lane has a data slot to fill in every cycle, which is how the testbench's workload run plans its requests. ``make ordering-planned`` measures them on that traffic (seeds 1 to 8, 1,000 cycles of warm-up and 3,000 measured, on release 1.3's RTL with the bench of ``ce56288``). With the memory at 128 cycles an entry lives from its order to its earliest retire a mean of 197 cycles for a read, 71 for an upgrade and 81 for a write-back, since a reply's first beat or COMPLETE leaves about 17 cycles after the entry's last input. That is 0.25 × 197 + 0.5 × 71 + 0.25 × 81 ≈ 105 cycles and about 26 live entries a bank, against the 21.5 above. Where the requests go to the banks in turn, as the sign-off bench run sends them, each bank receives every fourth request of a lane and the slice orders 992 to 1,000 per 1,000 cycles. Where each request goes to a bank at random, as an address stream reaches them, 111 to 141 candidates of the window are bounced and the slice orders 953 to 963 per 1,000 cycles, which misses the specification's 990 at that latency; with the memory at 54 cycles it orders 984 to 998, below 990 on one seed of 8. Requests that arrive independently in both lanes meet a tighter limit in the snoop queues. When both lanes hold a candidate in one cycle, one of them passes and keeps its request slot, so the snoop that would have used it has none, and at one order per cycle that slot is never made up. The queues then fill, the ring fills with the home's own requests and the home orders two requests per rotation for each rsv position of a lane (*Porlock-HA interface*, section Deadlock freedom). The testbench's random-arrival run, with every other stop requesting at random in the lane of its shorter way at 1.05 requests per cycle in all, ordered 250 per 1,000 cycles on release 1.3's RTL, as on release 1.2's, with a memory of 54 or of 128 cycles, and its ordering collapsed on some seeds from 0.7 requests per cycle.

Clocks
------

There is one clock, ``clk``, and two timing modes.

=====  ========  ===========  =============  =========================================
mode   period    ``scan_en``  ``scan_mode``  corners
=====  ========  ===========  =============  =========================================
func   1.111 ns  0            0              setup at SS (0.63 V, 100 C), hold at SS and FF
shift  10 ns     free         1              as func
=====  ========  ===========  =============  =========================================

Shift mode leaves ``scan_en`` free, so it times shift, capture and the transitions of ``scan_en`` together. In it ``rst_n`` is a south-edge input with 610 ps, since it drives the internal reset directly, and in func mode it is asynchronous. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Derates are 5% early and late on cells and nets, and 10% on the SRAMs, whose timing views are typical only.

``clk`` enters at the centre of the south edge (x = 127.788 µm), at the foot of the channel between ``u_bank2`` and ``u_bank3``. The flow's tree builder builds the top's tree from that pin. It climbs the channel and reaches the spine's registers and the four banks' ``clk`` pins, which sit at the banks' inner corners beside the channel. A bank pin is a sink with the bank's own insertion delay, which the builder reads from the bank's Liberty view (``min_clock_tree_path`` and ``max_clock_tree_path``), so the spine's registers are balanced against the bank's registers and not against its pin. The release run's bank views give 139.3 to 180.5 ps at FF and 223.8 to 280.8 ps at SS. Inside each bank the root gate (bank_gate) drives the bank's whole tree. It is enabled by the bank's own activity or by ``xwake``, which the spine raises in the cycle before any transfer reaches the bank's input registers.

The tree stage edits the tree before hold repair. The spine's two scan chains are stitched again leaf by leaf, so that neighbours on a chain share a leaf driver. The clock gates of the lanes' ring input registers are left where the builder puts them (``TOP_RING_EARLY`` = −1), and hold at the ring inputs is met by hold buffers. Moving those gates up the tree by the registers' worst hold miss plus 30 ps put the ring input registers up to 92 ps ahead of the port registers' mean at SS, and sign-off's port skew (55.6 ps) failed on 556 of 1,584 port registers (*porlock_ha builds on the RTL after the review fixes*). In the release run (*Release 1.0 clean-checkout make signoff*) the tree stage moved no gate and inserted 4,503 hold buffers. A designed tree (``TOP_CLOCK_TREE=designed``), with a trunk of placed drivers up the south channel and a balanced distribution over the spine, kept the skew aim after routing but missed sign-off's hold and one slew (*porlock_ha designed clock tree*), so the tree is the stock builder's with the scan chains stitched again.

The top's ECO stage runs on the routed top in two steps. The route step repairs slew, setup (timing the banks by the flow's budget view, so that the spine keeps its side of each bank port budget) and hold, gives any register more than 60 µm from its leaf clock driver a clock buffer of its own beside it, and routes the whole top again from its guides. The swap step then changes threshold voltages on that result. The buffer is fed from the net that feeds the leaf driver, one driver earlier, because fed from the leaf net itself it put its register 61.4 ps after the port registers' mean, over sign-off's port skew of 55.6 ps (*Clean-checkout make signoff*). In the release run one register, ``u_lane_cw/beat_header[0]``, lay that far (135 µm) and got such a buffer. The top then held 5,133 hold buffers, 4,503 from the tree stage, 518 from global route and 112 from the ECO's route step (section Cell counts).

The root gate delays the bank's registers against the spine's, which puts the port registers at risk of hold. Each bank is closed for hold against a launch at its own mean clock arrival, with a margin of 10 ps, because flat timing reads hold inside a bank 4 to 6 ps worse than the bank alone. Flat timing with both levels' parasitics is the final check, and it passed in all four sessions of the release run.

``make clock-skew`` measures the late clock arrival at the spine's 5,589 registers and the banks' 8,248 port registers, with both levels' extracted parasitics. On the release run's final databases it reads the following.

=======  ====================  =========================  =============
corner   spine registers (ps)  bank port registers (ps)   skew (ps)
=======  ====================  =========================  =============
FF       296.0 to 352.5        304.1 to 351.8             56.5
SS       486.1 to 568.2        487.6 to 551.9             82.0
=======  ====================  =========================  =============

The check fails at FF, where the aim is 50 ps, and passes at SS. The miss stays open with this figure. At FF the earliest registers are output registers of the cw lane and the latest are the cw lane's beat header registers. The banks' root gates see the clock at 160.2 to 176.4 ps at FF. The fourth top build read 53.4 ps at FF, and the first routed top (spine RTL of ``fab62f4``) 61.3 ps.

The spine gates its lane data registers by slot valid and writes the response tables' tags only when a snoop leaves. An idle slice then clocks little beyond the top's tree and the four root gates.

Port budgets
------------

A ring port has 500 ps outside the slice, so 1,111 − 500 − 35 = 576 ps are left inside it, and a south-edge port 1,111 − 610 − 35 = 466 ps. Every ring output and the ring input data are registered next to their pins, while the beat-valid inputs also feed the lanes' free-slot logic (``first_free``, ``second_free``). The joint between two abutted slices is timed in *Porlock-HA integration notes*, section Ring timing between slices.

Between the spine and a bank every transfer leaves a register and ends in one. Of the 1,076 ps after uncertainty, 350 ps go to the spine from its register to a bank input pin and 350 ps to the bank from its registers to an output pin, which leaves the spine 726 ps for its wires to the taps and its insertion logic. ``xdout_ready`` is the one bank input that is not registered in the spine. The crossbar grants it from registered lane state and the banks' ``xdout_valid``, and the placed top reached the bank pins with it 569 ps after the clock, so it is given 600 ps, which leaves the bank 1,111 − 600 − 35 = 476 ps for the enable of its output registers. The bank keeps 300 ps for ``xdout_valid`` and ``xdout_dir``, which start the grant, so the spine's path from ``xdout_valid`` through the grant to ``xdout_ready`` has 300 ps. Every input has a minimum delay of 0 ps at the mean clock arrival, and every output holds for 35 ps past it, since the lanes capture some outputs in registers beside the bank's pins behind gated branches of the tree. ``scan_in`` comes straight from the south edge, and in shift mode ``bank_rst`` comes from ``rst_n`` through the reset mux, so in shift mode each has 610 ps for the south edge, 190 ps for the route to the farthest bank and 70 ps for the banks' mean clock arrival ahead of the spine's, 900 ps in all. ``scan_en`` reaches every scan flop of the slice through a tree that the top buffers for slew and hold alone, and the bank takes it at 3,000 ps in shift mode. The top's flow keeps the spine's side of every budget by timing the banks with a copy of the bank's slow view that carries the budgets, up to routing and in the ECO stage's repair and swap steps (*Porlock-HA integration notes*, section Bank port budgets).

Resets
------

``rst_n`` is asynchronous and active low. reset_ctl synchronizes it and sends a registered synchronous reset (``bank_rst``) to each bank. With ``scan_mode`` at 1 the pin drives the internal reset directly. While reset is applied the home takes nothing from the ring and inserts nothing into it. Every slot passes unchanged two cycles later, except a beat addressed to this home, which is dropped, as given in *Porlock-HA interface*, section Reset.

The minimum length covers every beat and train that a request ordered before the reset can still cause. A slot already on the ring returns within a rotation (48 cycles). A read snoop needs up to 24 cycles to reach the memory stop, memory may take up to 128 cycles (the longest response the system allows) and the beats need up to 24 cycles back, so 48 + 24 + 128 + 24 = 224 cycles. The specification sets 320 cycles, 96 above that sum. The response tables need no part of it, because their valid bits clear at the first edge of the reset.

Scan
----

Scan uses ten chains, two in each bank (chains 0 to 7) and two in the spine (8 and 9), shifted at 10 ns. The kit's scan flop (SDFH) has only an inverted output and no reset, so the chains are stitched by the project's odb script, which swaps the flops and stitches by location. The banks' root gates pass the clock while ``scan_en`` is 1, so the gated trees shift.

Cell counts
-----------

``make cell-counts`` counts every unit's cells at both levels, synthesized and placed, and writes its tables to ``build/counts/``. The synthesized counts come from netlists that keep each unit as a module. The top is synthesized that way (``SYNTH_HIERARCHICAL``). The bank's own netlist is flat, so the target synthesizes the bank a second time with the same settings and its seven units kept (``SYNTH_KEEP_MODULES``). That netlist has 28,479 cells against the flat one's 27,924, because kept units are not optimized across their boundaries.

The placed counts come from the final database. At the top every cell's name begins with its unit. In the bank only the registers, the clock gate, the SRAMs and the tie cells keep their unit in their names, and every other cell is given the unit of the nearest registers, macros or ports upstream of it. Where those are the port registers of ``ha_bank`` itself, which feed every unit, it takes the unit of the nearest ones downstream instead. On the kept-unit netlist, where the names give the answer, this rule puts 21,907 of 24,647 unnamed cells in their own unit and moves no unit of more than 500 cells by more than 14% (``u_collect`` +12%, ``u_retire`` +13%, the others within 6%). It gives ``ha_bank`` itself 210 unnamed cells, where the netlist has 488. The bank's placed counts by unit carry that error, and its register counts are exact. The cells that the flow adds are counted apart: the clock tree, repair buffers (port buffers included), hold buffers, taps with the row end caps, and fill. The hold and repair columns give the unit that each buffer serves, found by the same rule.

The figures below come from ``make cell-counts`` on the final databases of release 1.1's clean-checkout run (*Release 1.1 clean-checkout make signoff*, section Fourth run), after each level's ECO stage. The bank's counts equal release 1.0's, and the spine's synthesized and placed counts by unit too. Sign-off counts 27,922 synthesized cells for the bank, two fewer than the flat netlist's 27,924 counted here, which include the two SRAMs.

==================  ===========  =========  ======  =====  ======
bank unit           synthesized  registers  placed  hold   repair
==================  ===========  =========  ======  =====  ======
u_cam               6,370        1,312      5,813   160    308
u_chain             7,017        454        6,066   50     265
u_collect           3,285        320        3,017   17     136
u_data (2 SRAMs)    6,771        946        6,605   1,335  715
u_entry             3,539        320        2,423   16     192
u_gate              6            1          5       0      3
u_retire            614          87         582     6      44
ha_bank itself      877          389        879     1,590  409
units               28,479       3,829      25,390  3,174  2,072
clock tree                                  435
taps and end caps                           1,273
fill                                        39,897
placed cells                                31,071
==================  ===========  =========  ======  =====  ======

==================  ===========  =========  ======  =====  ======
spine unit          synthesized  registers  placed  hold   repair
==================  ===========  =========  ======  =====  ======
u_lane_cw           4,728        785        4,322   1,854  1,389
u_lane_ccw          4,728        785        4,322   1,618  1,395
u_seq               2,605        143        2,454   8      25
u_snq_cw            1,456        506        1,347   44     32
u_snq_ccw           1,451        506        1,343   50     35
u_rsa_cw            3,823        710        3,549   192    80
u_rsa_ccw           3,828        710        3,572   250    86
u_xbar              5,061        1,239      4,788   180    500
u_cfg               1,204        193        1,109   87     71
u_rst               13           3          9       4      38
u_idle              97           9          95      0      2
porlock_ha itself   31           0          28      0      24
units               29,025       5,589      26,938  4,287  3,677
clock tree                                  1,464
ECO clock buffer                            1
taps and end caps                           2,980
fill                                        68,957
placed cells                                36,367
==================  ===========  =========  ======  =====  ======

Placed cells are counted without taps, end caps and fill, with the tree, repair and hold buffers and the clock buffer that the top's ECO stage adds beside a far register (``eco_clk_112847``). Release 1.0's run placed 37,065 spine cells, with 5,133 hold buffers, 3,532 repair buffers and 1,461 tree cells.

The fourth top build (*porlock_ha builds on the RTL after the review fixes*) had the same synthesized and placed counts by unit. It placed 36,510 spine cells, with 4,566 hold buffers, 3,531 repair buffers and 1,475 tree cells, and no ECO clock buffer.

Against the estimates. The bank synthesizes to 27,924 cells against 24,000 (+16%) and places 31,071 (+29%). The spine synthesizes to 29,025 against 16,000 (+81%) and places 36,367 (+127%). The netlists show where the cells go.

* Registers. The spine holds 5,589 registers. The crossbar's four beat registers take 1,024 of them (``g_beat[].data_q``, 256 bits a bank), the lanes 2 × 785, all but 7 of them in their 389-bit input and output registers, the response tables 2 × 710 (64 rows of a 7-bit tag, the due and valid bits, and the held slots of the claims), and the snoop queues 2 × 496 in their eight places. The bank holds 3,829, of which 1,280 are the CAM's lines (32 × 40), 768 the three places of its output buffer (``skid_data`` and ``xdout_data``) and 256 the port register of ``xdin_data`` (``beat_data``).
* Logic. ``u_chain`` is the bank's largest unit (7,017 cells on 454 registers). Every entry keeps the entry whose line a buffered read would take (rule 5), compares it each cycle with the retiring and the redirected entry, and selects that entry's line readiness out of 32, so the unit grows with the square of ``ENTRIES``. The CAM's 1,236 XOR and XNOR cells are the 32 comparators of 40 bits. A third of each lane's synthesized cells (1,501 of 4,728) are buffers and inverters, most of which placement removes.
* History. The bank's first synthesis gave 23,146 cells. The third output buffer place, the beat swap and the protocol-model fixes took it to 27,344 (*ha_bank second route and sign-off run*), and the changes since, the write-back rules of DR-24 and DR-25 among them, to 27,924. The spine's first synthesis gave 22,949 cells. The response-slot claims took it to 27,654, the changes up to the lane pass-through of DR-23 to 29,032 (29,036 in the run table, which counts the four bank instances), and DR-29 with the rewrite of ``seq_order`` to 29,025.

From synthesis to placement. In the bank, placement removes the 2,610 buffers of synthesis and replaces the two tie cells by 78, one for each pin that they tie, which leaves 25,390 cells. The flow then adds 686 port buffers and 2 scan-out buffers, 1,384 repair buffers, 435 tree cells and 3,174 hold buffers. Of the hold buffers, 1,590 serve the ports and port registers of ``ha_bank`` itself, whose inputs are closed for hold with 10 ps of margin against a launch at the mean clock arrival, and 1,335 serve ``u_data``, whose line SRAM's 264 inputs the floorplan expects to need about 1,320. In the spine, placement removes 2,112 buffers and adds 25 tie cells, and the flow adds 3,677 repair buffers (port and scan-out buffers included), 1,464 tree cells, 4,287 hold buffers and the ECO's one clock buffer, counted by name in the database of each stage: 3,871 at the tree stage, 371 at global route and 45 in the ECO's route step. The resizer's closing line (RSZ-0032) at global route reads 176, because its hold repair there started a second pass after 195 buffers and its count began again at zero, while the buffers of the first pass stayed; the flow's logs therefore add to 4,092. In release 1.0's run the same restart came after 504 buffers, and the line read 14 where global route added 518, so its logs gave 4,629 where the databases held 5,133. The lanes take 3,472 of the hold buffers.

Planned size. The estimates are replaced by the measured counts, rounded. A bank is about 28,000 cells synthesized and 31,100 placed, and the spine about 29,000 synthesized and 36,400 placed. The slice places 4 × 31,071 + 36,367 = 160,651 cells, about 161,000 against the 112,000 estimated, of which 31,071 + 36,367 = 67,438 are unique, and 8 SRAMs. The taps and end caps add 4 × 1,273 + 2,980 = 8,072. The synthesized counts stand at 58% of the bank's ``cells`` key and 91% of the spine's. Nothing has been padded or cut to reach these counts.

Floorplan
---------

Bank outline. The two SRAMs take 33.25 × 46.8 = 1,556.1 µm² (fakeram7_64x256) and 6.08 × 16.8 = 102.1 µm² (fakeregfile_32x46), 1,658 µm² in all. The bank was first sized for 24,000 cells of 0.11 to 0.13 µm² at 106 × 81 µm, and is now sized from its placed cells. Before its tree the bank placed 3,779 µm² of cells (RTL of *ha_bank second route and sign-off run*), and the tree and repair add about 10%, so at 53% utilization the core must take (1.10 × 3,779 + 1,658) / 0.53 = 10,972 µm². Near the first outline's aspect of 1.31 that is a core of 120.420 × 91.260 µm (10,990 µm², 338 rows of 0.27 µm). A margin of 1.08 µm (20 sites, four rows) round the core for pin access makes the bank 122.580 × 93.420 µm. Its width changes only in steps of 1.728 µm (32 sites, 36 M5 tracks), which keeps its pins on the top's M5 tracks in every orientation. The release run's bank places 4,117 µm² of cells with its tree, repair and hold buffers, and 37 µm² of taps, so its utilization is (4,117 + 37 + 1,658) / 10,990 = 52.9% (``make check-layout``).

Bank pins. Every signal pin is on M5 on the crossbar edge.

==================================================  ====
group                                               pins
==================================================  ====
``xreq_``                                           62
``xrsp_cw_``, ``xrsp_ccw_``                         60
``xdin_``                                           265
``xdout_`` with ``xdout_ready``                     276
``xcred_``                                          6
``cfg_``                                            13
``scan_``                                           5
``clk``, ``bank_rst``, ``xwake``, ``bank_idle``     4
total                                               691
==================================================  ====

The 122.580 µm edge has 2,553 M5 tracks. The 512 pins of ``xdin_data`` and ``xdout_data``, interleaved bit by bit on every second track (96 nm), take 49.2 µm from 1.104 µm, inside the outer half of 61.29 µm. The other 178 pins spread from 62.29 µm on every sixth track (0.288 µm), and ``clk`` sits 1.104 µm from the inner corner. Mirroring keeps every bank's data at its outer tap and its clock next to the spine centre, so one pin plan serves all four orientations.

Inside ha_bank (drawn in R0) the line SRAM sits at the outer edge in MY, so that its pins face the logic, and its lower edge lies 10.8 µm (40 rows) above the crossbar edge. The channel below it holds the data port registers and lets the nets of the pins under the SRAM run on M2 to M4, which the macro itself blocks. With 5.4 µm the data nets overflowed the channel's mouth once the output buffer had its third place. A soft keep-out on the SRAM's pin edge holds the hold buffers of its 264 inputs. The header SRAM sits on the inner edge 20 µm up, with its pins facing the CAM.

Spine height. Each of the west and east edges carries 2 × 389 = 778 ring pins, and every input pin sits at the height of the matching output pin on the other edge. The pins take every second track of M4 (96 nm) and of M6 (128 nm) between 1 µm above the spine's lower edge and 1 µm below its upper edge. No M6 pin may lie within 208 nm of the centre of an M6 supply strap (half the 0.288 µm strap, half the 32 nm pin and 48 nm of spacing). With a strap every 2.7 µm that removes 15% of the M6 places, so an edge offers 10.4 M4 and 6.6 M6 places per µm, and the 778 pins need 177 rows (47.79 µm). The first spine of 186 rows (50.22 µm) placed and took its tree, but global routing overflowed at its centre, because M2, M4 and M6 are its only horizontal layers and the lanes' 778 wires cross the sequencer, the response tables and the crossbar there together with their hold buffers (*porlock_ha spine congestion*). The spine has therefore 230 rows (62.1 µm), on which global routing ended without overflow at 61% of M4 and 57% of M6. The ring pin order places the 778 pin pairs on 475 of the 626 M4 places and 303 of the 399 M6 places, from 94.476 to 154.476 µm above the south edge.

Top outline. Two banks and the channel between them give 2 × 122.580 + 10 = 255.160 µm. The die is widened to 255.528 µm, the next width that is a whole number of 0.054 µm sites and that puts the mirrored banks' M5 pins on the top's tracks (the width less twice the 12 nm track offset must be a multiple of 48 nm). The channels between the two banks of a pair are therefore 255.528 − 2 × 122.580 = 10.368 µm, 1.632 µm under the limit of 12 µm. The height is 2 × 93.420 + 230 × 0.27 = 248.940 µm (922 rows), and the aspect 255.528 / 248.940 = 1.026.

=========  ===================  ===========  ==================
instance   lower-left (µm)      orientation  crossbar edge
=========  ===================  ===========  ==================
u_bank0    (0, 155.520)         R0           south
u_bank1    (132.948, 155.520)   MY           south
u_bank2    (0, 0)               MX           north
u_bank3    (132.948, 0)         R180         north
=========  ===================  ===========  ==================

The spine spans y = 93.420 to 155.520 µm. Its west end holds the cw input and ccw output registers and its east end the reverse. The taps sit above and below the lanes at the banks' data pins, and the sequencer, crossbar control, response tables, configuration, reset and idle logic sit at the centre. The spine's cells (3,766 µm² synthesized in the fourth top build) fill about a fifth of the spine and the two channels (62.1 × 255.528 + 2 × 10.368 × 93.420 = 17,806 µm²), so the spine's size is set by its pins and horizontal tracks.

South edge. The channel between ``u_bank2`` and ``u_bank3`` carries the clock and the other 29 south-edge signals up to the spine. Their pins take every fourth M5 track (0.192 µm) on both sides of ``clk``, with one empty place on each side of it, about 6 µm of the channel's 216 tracks. The chains of each bank pair lie on that pair's side.

Power grid and IR
-----------------

ha_bank uses M1 to M6. It has rails on M1 and M2, straps on M5 (0.12 µm every 5.4 µm) and M6 (0.288 µm every 5.4 µm), M5 straps across the SRAMs' M4 supply pins, and its supply pins on M6. The header SRAM draws its current through 6 µm bars, so its straps come in pairs every 1.35 µm. The top routes signals on M1 to M7. Its M6 straps in the spine alternate every 2.7 µm and leave the ring pins' tracks free, and its M7 straps (0.544 µm, nets alternating every 5.4 µm) run over the banks and drop onto all their M6 supply pins. A mesh of M8 and M9 straps 2 µm wide, the widest M8 and M9 shape that the deck allows, carries seven straps of each rail every 50 µm, placed so that every bump of each rail's 50 µm grid (VSS 25 µm from VDD) lies on a strap of its net. Release 1.0 had one strap of each rail every 50 µm, 1.6 µm wide, which left the banks' outer corners without an M8 strap of VDD (*porlock_ha static drop with the banks' current spread*). The bumps are not drawn. Sign-off takes them as feed points on the M9 straps, each rail on its 50 µm grid, which is an assumption stated in *Porlock-HA integration notes*, section Power.

The static drop limit of 3% per rail covers both levels, and a bank's drop adds to the top's at the bank's pins. It is split as 1.0% inside a bank and 2.0% at the top (7 mV and 14 mV at the typical 0.70 V), because the top carries the current of all four banks and the spine through the thin M9. IR analysis adds 5 mW to each fakeram7_64x256 and 1.5 mW to each fakeregfile_32x46, 6.5 mW a bank and 26 mW for the slice. In release 1.1's clean-checkout run (*Release 1.1 clean-checkout make signoff*, section Fourth run) the bank drops 0.69% on VDD and 0.57% on VSS, and the top, which counts each bank's 23.3 mW on one node a bank, 1.69% and 1.74%; ``make check-ir-split`` adds them to 2.39% on VDD and 2.31% on VSS. With each bank's current spread over the crossings of its supply pins with the M7 straps (``make ir-spread``) the top drops 1.32% on VDD and 0.66% on VSS. Release 1.0's top read 1.16% and 0.91% with the banks at 0 mW, and 4.47% on VDD with their current on one node (*Release 1.0 rebuilt with the levels check*). For comparison, the fourth top build dropped 1.12% on VDD, and the first routed top (spine RTL of ``fab62f4``) 1.67%, 2.37% together with its bank. These figures rest on the specification's SRAM power and are estimates.

Targets
-------

The measured column takes every figure from release 1.3's clean-checkout run of ``f004d03`` (*Release 1.3 clean-checkout make signoff*). Timing, static drop and the bench figures come from its sign-off runs, and the layout figures, cell counts and idle power from the project's checks on its final databases. The ordering figures at a memory of 128 cycles come from ``make ordering-planned`` on release 1.3's RTL with the bench of ``ce56288`` (section Entry count). Earlier releases' figures are in their records.

====================================  ==============================  ===========================  ==========================
target                                specification's limit           plan                         measured
====================================  ==============================  ===========================  ==========================
core clock                            900 MHz (1.111 ns), one domain  one clock, ``clk``           bank +17.0 ps, top +4.6 ps
scan shift                            100 MHz (10 ns)                 mode shift                   met
ring port budgets                     500 ps in and out               576 ps inside                timed at sign-off
south-edge budgets                    610 ps                          466 ps inside                timed at sign-off
partition utilization                 53%                             122.580 × 93.420 µm, 53%     52.8%
channels between partitions           at most 12 µm                   10.368 µm                    10.368 µm
top aspect                            1.0 to 1.2                      1.026                        1.026
placed cells                          about 112,000                   about 161,000                159,204
SLVT share                            at most 28% of cells            LVT and RVT first            bank 14.4%, top 15.9%
static IR drop                        3% per rail                     1.0% bank, 2.0% top          VDD 0.69% + 1.71%, VSS 0.56% + 1.76%
macro power for IR                    5 mW and 1.5 mW                 26 mW a slice                input to IR
idle standard-cell power              at most 15% of full load        gated banks                  7.6%
buffered read                         at most 9 cycles                7 cycles                     7 cycles
credit return                         at most 4 cycles                2 cycles                     2 cycles
ordered requests and beats each way   at least 990 per 1,000 cycles   1,000 at ENTRIES = 32        995, 1,123, 1,000 on planned traffic; ordered at memory 128 on planned traffic, 992 to 1,000 with banks in turn and 953 to 963 with banks at random, missed; 250 ordered under random arrival, missed
====================================  ==============================  ===========================  ==========================
