Porlock-HA integration notes
============================

A Porlock-HA slice is one stop of the chip's ring, and the chip places 24 of them, one per stop, joined by abutment on their west and east edges. Its ports and their behaviour are specified in *Porlock-HA interface*, and its structure, floorplan and clocking in *Porlock-HA design plan*. These notes give what the chip must provide and what it receives.

Hand-off views
--------------

``make views`` writes every view under ``build/`` from the routed databases of both levels, and builds those first if they are missing.

==============  =====================  ===========================================================
view            levels                 content
==============  =====================  ===========================================================
GDS             porlock_ha, ha_bank    routed layout, with the SRAMs as empty cells (see Estimated figures)
LEF abstract    porlock_ha, ha_bank    pins, routing obstructions and supply pins (M9 straps at the top, M6 in the bank)
Liberty         porlock_ha, ha_bank    one file per corner (SS, TT, FF), each written with that corner alone loaded
netlist         porlock_ha, ha_bank    final Verilog, the top instantiating ``ha_bank`` four times
SPEF            porlock_ha, ha_bank    extracted parasitics, the bank's read once per instance for flat timing
SDC             porlock_ha, ha_bank    clocks and port budgets for the func and shift modes
ring pin order  porlock_ha             every ring bit with its layer and height above the south edge
==============  =====================  ===========================================================

The hand-off also carries the buffered-read and credit-return latencies and the idle power against full load, from the testbench's latency, idle and workload runs (to be measured).

Abutment
--------

Stop numbers rise in the clockwise direction, so the east edge of stop s abuts the west edge of stop s + 1. Bit b of ``ring_cw_out_*`` leaves the east edge at the same height and on the same layer (M4 or M6) as bit b of ``ring_cw_in_*`` enters the west edge, and the same holds for ``ring_ccw_in_*`` on the east edge and ``ring_ccw_out_*`` on the west edge. Abutted slices therefore connect without routing. The ring pin order view lists the heights. Where the chip folds the ring, it routes the fold itself within the ring budgets below.

Ring timing between slices
--------------------------

Each ring port leaves 576 ps to the path inside the slice (*Porlock-HA design plan*, section Port budgets). Between two abutted slices the output path of one and the input path of the next share a single period, 1,111 − 35 = 1,076 ps, while the two budgets together allow 2 × 576 = 1,152 ps. The budgets alone therefore do not close the joint. Every ring input and output is registered next to its pin, so the paths inside should be far shorter than their budgets (their delays are to be measured from the views), and the chip's flat timing of two abutted slices is the check.

For hold, each slice is closed with a minimum input delay of 0 ps at its own mean clock arrival. The clock skew between neighbouring slices must stay below the minimum clock-to-output delay of the ring outputs, read from the FF Liberty view.

Clock
-----

``clk`` is the only clock. It enters at the centre of the south edge (127.788 µm from the west corner) and must run at 1.111 ns in normal operation and at 10 ns for scan shift. The latency from the ``clk`` pin to the slice's registers is in the Liberty views (to be measured), and the chip balances its clock to the ``clk`` pins of all 24 slices.

Reset, straps and ring set-up
-----------------------------

``rst_n`` must be held low for at least 320 cycles with ``clk`` running, because the slice uses those cycles to write its response tables empty. Both edges of ``rst_n`` may be asynchronous to ``clk``. A slice in reset passes only the rsv marks and drops all other traffic, so the chip resets the slices together, with the ring quiet. Inputs are handled normally from the third edge after the first edge at which ``rst_n`` is high (*Porlock-HA interface*, section Reset).

``stop_id`` is a strap, tied to the slice's stop number (0 to 23). It must be stable before ``rst_n`` rises and stays constant.

The ring marks its reserved slots (rsv) at chip reset, and no slice changes a mark, not even in reset. At least one slot position in each direction must carry rsv, and requesters must never place a request in a marked slot. The number of marked positions sets how fast snoops drain when requests fill every other slot, and is the chip's choice.

After reset, and before the first request, start-up code writes ``MEM_STOP``, ``R_CW`` and ``R_CCW`` (reset values 0, 48 and 52) to match the ring's memory stop and return times, and ``HASH_SEL`` if the hashed bank choice is wanted. These writes wait for the slice to be quiet (*Porlock-HA interface*, section Configuration).

``pwr_idle`` changes only at edges of ``clk``. A power controller on another clock must synchronize it.

Scan uses ``scan_en``, ``scan_mode``, ``scan_in[9:0]`` and ``scan_out[9:0]`` on the south edge, shifted at 10 ns. With ``scan_mode`` at 1, ``rst_n`` drives the internal reset directly.

Power
-----

The slice has one supply, VDD and VSS, which it takes on its M9 straps. The package bumps are not drawn. The design assumes that each rail's bumps lie on a 50 µm grid over its own straps, the VSS straps and bumps at 25 µm plus multiples of 50 µm and the VDD ones at 50 µm plus multiples of 50 µm, and takes each bump as a feed point on its strap. The static drop limit of 3% per rail counts from these points, so the package's own drop is the chip's. A package with another bump plan needs the IR analysis run again.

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

The RTL figures are of this commit's RTL and testbench. The netlist figures come from a trial run on a routed top of the spine before DR-29 (with the older forms of ``seq_order`` and ``xbar_ctl``), with four copies of the bank netlist of *ha_bank sign-off on the RTL after the review fixes*. They show that the netlist flow works and are not the release figures, which must come from ``make latency-netlist`` on the final build of both levels. The 2 cycles of margin on the read are the ones that the plan keeps for registers on the path to the farthest bank, and none has been needed.

Idle power
----------

With the clock running and the rings empty, the slice's standard cells must draw at most 15% of their power under full load. ``make power-idle`` runs the sign-off power check on each level's final database twice, with the activity of the testbench's idle run (``+test=idle``, 800 cycles after the slice has drained) and of its workload run (``+test=workload``, a 2,000-cycle window at nearly one ordered request a cycle), each over the window that the run prints. The analysis is at TT in the func mode with extracted parasitics. ``make check-idle-power`` then adds the spine and four copies of the bank and prints the table below. A level's standard-cell power is its total less its macros and pads, so the spine's figure is the top level without its banks.

==================  ======  ============  ===============  ==========
part                copies  idle (mW)     workload (mW)    idle share
==================  ======  ============  ===============  ==========
spine               1       5.104         21.928           23.3%
banks               4       0.420         48.781           0.9%
slice                       5.524         70.710           7.8%
==================  ======  ============  ===============  ==========

The idle window runs from 468 to 1,355 ns and the workload window from 915 to 3,137 ns. The spine's figures come from the top of *porlock_ha first route and sign-off run* (spine RTL of ``fab62f4``) and the banks' from the bank of *ha_bank ECO on the routed database*, with the testbench of that time. Both databases are older than this commit's RTL, so the figures must be measured again on the final build. A trial on the bank of *ha_bank sign-off on the RTL after the review fixes* gave 0.102 mW idle and 12.137 mW under the workload for each bank, which leaves the share at 7.8% with the spine above. The spine of a later routed top (before DR-29) drew 5.148 mW idle, but its workload run fails the testbench's DR-29 check on that spine, so no share was formed from it. Each bank gates its clock at its root while it is idle, so the spine draws nearly all of the idle power, 3.3 mW of it in its clock network.

The SRAMs are outside the 15% limit and their power is an estimate. The specification gives only their power at full load, 5 mW for each fakeram7_64x256 and 1.5 mW for each fakeregfile_32x46, and the sign-off power check adds that to every SRAM in both runs, beside the kit's Liberty figures. The table gives both for the bank runs above.

==================  ======  ===================  =======================  ============================
SRAM                count   Liberty, idle (mW)   Liberty, workload (mW)   specification, full load (mW)
==================  ======  ===================  =======================  ============================
fakeram7_64x256     4       0.516                10.374                   20.0
fakeregfile_32x46   4       0.516                19.919                   6.0
==================  ======  ===================  =======================  ============================

Estimated figures
-----------------

The kit's SRAM views are estimates, and so is every figure that rests on them.

* The Liberty views of fakeram7_64x256 and fakeregfile_32x46 are typical only (TT, 0.70 V, 25 C). They are used at every corner with a 10% derate, so every path through an SRAM at SS and FF is an estimate.
* The kit has no layout for either SRAM, so they are empty cells in the GDS, and the chip's GDS must supply them.
* The SRAM power in the IR analysis is the specification's 5 mW and 1.5 mW per macro, not a figure from the views.
* The SRAM simulation models are the project's own, written to the kit's pin names.
* The bump feed points rest on the assumption stated under Power.
