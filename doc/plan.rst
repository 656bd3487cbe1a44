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

The slice places 16,000 + 4 × 24,000 = 112,000 cells, of which 16,000 + 24,000 = 40,000 are unique, and 8 SRAMs. Each ``cells`` key is twice the estimate, because synthesis settings alone move the count by half. The estimates are corrected from the first synthesis (cells per level to be measured at the first synthesis). Nothing is padded or cut to meet them.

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

The clockwise snoop covers the home's own stop and the next 11, and the counter-clockwise snoop the 12 stops on the other side, so every stop answers each request exactly once. A snoop's train returns in the other direction's response slot exactly R cycles after the snoop left (``R_CW`` and ``R_CCW``, 8 to 63, set by configuration). The table in rsp_assoc has 64 entries and is indexed by the cycle count, so with R at most 63 every entry is read before it is written again. Its valid bit is written every cycle, set when a snoop leaves and cleared otherwise, so a cycle in which no snoop left never yields a train. Which response slot a train may use is not yet reserved across homes (*Porlock-HA integration notes*, section Response-slot reservation).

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

Both bounds are counted as in *Porlock-HA interface*, section Bank pipeline.

=====  ===========================================================  ===========================
cycle  buffered read                                                unit
=====  ===========================================================  ===========================
0      request in the lane input register, ordered, snoops queued   ring_lane, seq_order
1      request in the spine's register for its bank                 xbar_ctl
2      bank input register, compare, link, header write, hit        bank_cam, bank_chain, bank_data
3      line SRAM read of beat 0                                     bank_data
4      beat 0 in the bank output register, beat 1 read              bank_data
5      beat 0 into the lane output register                         ring_lane tap
6      beat 1 into the lane output register                         ring_lane tap
=====  ===========================================================  ===========================

The reply's destination and tag are registered from the arriving request beside the header write, because a header SRAM row can be read only a cycle after it is written. The read takes 7 cycles against the bound of 9, which leaves 2 cycles for registers that placement may call for, one on the request path to the farthest bank and one on its data return.

=====  ===============================================  =============
cycle  credit return                                    unit
=====  ===============================================  =============
0      entry retires, bank credit register loaded       bank_retire
1      free vector updated                              seq_order
2      entry can be ordered again                       seq_order
=====  ===============================================  =============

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

ENTRIES is therefore 28 to 32, and 32 is chosen from the first synthesis as the value nearest 24,000 cells per bank (cells per bank to be measured at the first synthesis). With a memory at the longest response the system allows (128 cycles), a read lives 24 + 128 + 24 + 3 = 179 cycles, the mix 0.25 × 179 + 0.75 × 55 ≈ 86 and 0.25 × 86 = 21.5 entries are live, and 32 entries still bounce only 0.8%.

Clocks
------

There is one clock, ``clk``, and two timing modes.

=====  ========  ===========  =============  =========================================
mode   period    ``scan_en``  ``scan_mode``  corners
=====  ========  ===========  =============  =========================================
func   1.111 ns  0            0              setup at SS (0.63 V, 100 C), hold at SS and FF
shift  10 ns     1            1              as func
=====  ========  ===========  =============  =========================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Derates are 5% early and late on cells and nets, and 10% on the SRAMs, whose timing views are typical only. A ring port has 1,111 − 500 − 35 = 576 ps inside the slice, and a south-edge port 1,111 − 610 − 35 = 466 ps.

``clk`` enters at the centre of the south edge and runs as a balanced trunk up the south channel to the centre of the spine. From there the spine tree and four equal branches reach the banks' ``clk`` pins, which sit at the inner corners of the banks, next to the spine centre. Each bank gates its whole tree at the root (bank_gate). The gate is enabled by the bank's own activity or by ``xwake``, which the spine raises in the cycle before any transfer reaches the bank's input registers.

The root gate delays the bank's registers against the spine's, which puts the port registers at risk of hold. Each bank is closed for hold against a launch at its own mean clock arrival. The top tree is built to the bank's clock latency from the bank's timing view, so that the spine's port registers are clocked no earlier than the bank's. Flat timing with both levels' parasitics is the final check.

The spine gates its lane data registers by slot valid and writes the response tables' tags only when a snoop leaves. An idle slice then clocks little beyond its trunk, the spine tree and the four root gates.

Resets
------

``rst_n`` is asynchronous and active low. reset_ctl synchronizes it and sends a registered synchronous reset (``bank_rst``) to each bank. With ``scan_mode`` at 1 the pin drives the internal reset directly. While reset is applied the lanes send empty slots and take nothing, as given in *Porlock-HA interface*, section Reset.

The minimum length covers every beat and train that a request ordered before the reset can still cause. A slot already on the ring returns within a rotation (48 cycles). A read snoop needs up to 24 cycles to reach the memory stop, memory may take up to 128 cycles (the longest response the system allows) and the beats need up to 24 cycles back, so 48 + 24 + 128 + 24 = 224 cycles. The specification sets 320 cycles, 96 above that sum. The same length writes every entry of both 64-entry response tables empty.

Scan
----

Scan uses ten chains, two in each bank (chains 0 to 7) and two in the spine (8 and 9), shifted at 10 ns. The kit's scan flop (SDFH) has only an inverted output and no reset, so the chains are stitched by the project's odb script, which swaps the flops and stitches by location. The banks' root gates pass the clock while ``scan_en`` is 1, so the gated trees shift.

Floorplan
---------

Bank outline. The two SRAMs take 33.25 × 46.8 = 1,556.1 µm² (fakeram7_64x256) and 6.08 × 16.8 = 102.1 µm² (fakeregfile_32x46), 1,658 µm² in all. The cells take 24,000 × 0.11 to 0.13 = 2,640 to 3,120 µm². At 53% utilization the core needs (2,640 + 1,658) / 0.53 = 8,110 to (3,120 + 1,658) / 0.53 = 9,016 µm², and 8,563 µm² at the middle figure of 0.12 µm². The bank is 106 × 81 µm (8,586 µm², 300 rows of 0.27 µm), which gives 50 to 56% over the range of the estimate.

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

The 106 µm edge has 106 / 0.048 = 2,208 M5 tracks. With a pin on every second track (96 nm) the pins take 691 × 0.096 = 66.3 µm. The 512 data pins of ``xdin_data`` and ``xdout_data``, interleaved bit by bit, take 49.2 µm of the 53 µm outer half. The remaining 179 pins spread over the inner half, with ``clk`` at the inner corner. Mirroring keeps every bank's data at its outer tap and its clock next to the spine centre, so one pin plan serves all four orientations.

Inside ha_bank (drawn in R0) the line SRAM sits at the outer edge, its lower edge on the crossbar edge, in MY, so that its pins face the logic. It obstructs only M1 to M4, so the data pins below it leave on M5 and M6. A keep-out on its pin edge holds the hold buffers on its inputs. The header SRAM sits beside the CAM in the inner half.

Spine height. Each of the west and east edges carries 2 × 389 = 778 ring pins, on M4 (48 nm tracks) and M6 (64 nm tracks). With a pin on every second track (96 nm on M4, 128 nm on M6) an edge holds 1 / 0.096 + 1 / 0.128 = 18.2 pins per µm, so the pins need 778 / 18.2 = 43 µm. The spine is 50 µm tall, which leaves 7 µm for supply straps among the pins. Its 778 lane wires use 43% of the 1,041 M4 and 781 M6 tracks across it. The spine's 16,000 cells (1,760 to 2,080 µm²) fill only 14 to 16% of the spine and channels, so the spine's size is set by its pins and lanes.

Top outline. The top is 106 + 10 + 106 = 222 µm wide and 81 + 50 + 81 = 212 µm tall (47,064 µm²), an aspect of 222 / 212 = 1.05. At 8,563 µm² per bank, bank widths from 103 to 115 µm keep the aspect within 1.0 to 1.2, which leaves room to resize after the first synthesis. The channels between the two banks of a pair are 10 µm, 2 µm under the limit. The south channel carries the clock trunk and the other 29 south-edge signals on its 208 M5 tracks.

=========  ===================  ===========  ==================
instance   lower-left (µm)      orientation  crossbar edge
=========  ===================  ===========  ==================
u_bank0    (0, 131)             R0           south
u_bank1    (116, 131)           MY           south
u_bank2    (0, 0)               MX           north
u_bank3    (116, 0)             R180         north
=========  ===================  ===========  ==================

The spine spans y = 81 to 131 µm. Its west end holds the cw input and ccw output registers and its east end the reverse. The taps sit above and below the lanes at the banks' data pins, and the sequencer, crossbar control, response tables, configuration, reset and idle logic sit at the centre.

Measured sizes. The first synthesis gave 23,146 bank cells and 22,949 spine cells, and the bank grew to 115.668 × 88.560 µm for its scan flops, taps and a pin channel under the line SRAM. The response-slot claims then took the spine to 27,654 cells (3,711 µm²), and the bank's third output buffer place and beat swap raised its placed cell area from 3,248 to 3,779 µm². At 53% after the tree and repair the bank core needs (1.10 × 3,779 + 1,658) / 0.53 = 10,972 µm², so the bank is now 122.580 × 93.420 µm (338 rows inside a 1.08 µm margin). Its width changed by a whole number of 1.728 µm steps, which keeps the pins on the top's M5 tracks in every orientation. The channel under the line SRAM is 10.8 µm (40 rows), since 5.4 µm overflowed at its mouth with the larger output buffer. The faster xdout_ready brought the spine to 27,791 cells (3,597 µm²). The 50.22 µm spine then overflowed in global routing at its centre, where M2, M4 and M6 carry the two lanes' 778 wires across it beside the sequencer, the response tables and about 7,000 hold buffers, so the spine is now 62.1 µm (230 rows) and the top 255.528 × 248.94 µm, an aspect of 1.026. Its cells fill a fifth of the spine and channels (62.1 × 255.528 + 2 × 10.368 × 93.42 = 17,806 µm²), so the spine's size is set by its horizontal tracks.

Power grid and IR
-----------------

ha_bank uses M1 to M6. It has rails on M1 and M2, straps on M5 and M6, M5 straps across the SRAMs' M4 supply pins, and its supply pins on M6. The top routes signals on M1 to M7, drops M7 straps onto the banks' M6 pins and the spine, and carries a mesh of M8 and M9 straps no wider than 2 µm (the widest M8 and M9 shape the deck allows). The bumps are not drawn. Sign-off takes them as feed points on the M9 straps, each rail on a 50 µm grid, which is an assumption stated in *Porlock-HA integration notes*, section Power.

The static drop limit of 3% per rail covers both levels, and a bank's drop adds to the top's at the bank's pins. It is split as 1.0% inside a bank and 2.0% at the top (7 mV and 14 mV at the typical 0.70 V), because the top carries the current of all four banks and the spine through the thin M9. IR analysis adds 5 mW to each fakeram7_64x256 and 1.5 mW to each fakeregfile_32x46, 6.5 mW a bank and 26 mW for the slice.

Targets
-------

====================================  ==============================  ==========================  ==============
target                                specification's limit           plan                        measured
====================================  ==============================  ==========================  ==============
core clock                            900 MHz (1.111 ns), one domain  one clock, ``clk``          bank met, top −58 ps
scan shift                            100 MHz (10 ns)                 mode shift                  met
ring port budgets                     500 ps in and out               576 ps inside               timed at sign-off
south-edge budgets                    610 ps                          466 ps inside               timed at sign-off
partition utilization                 53%                             106 × 81 µm, 50 to 56%      52.7%
channels between partitions           at most 12 µm                   10 µm                       10.368 µm
top aspect                            1.0 to 1.2                      1.05                        1.026
SLVT share                            at most 28% of cells            LVT and RVT first           16.8%, 15.1%
static IR drop                        3% per rail                     1.0% bank, 2.0% top         0.70% + 1.67%
macro power for IR                    5 mW and 1.5 mW                 26 mW a slice               input to IR
idle standard-cell power              at most 15% of full load        gated banks                 7.8%
buffered read                         at most 9 cycles                7 cycles                    7 cycles
credit return                         at most 4 cycles                2 cycles                    2 cycles
ordered requests and beats each way   at least 990 per 1,000 cycles   1,000 at ENTRIES = 32       1,000, 1,129, 1,005
====================================  ==============================  ==========================  ==============
