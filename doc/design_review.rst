Porlock-HA design review
========================

The plan was worked through concrete cases before design work began, and it was fixed wherever a case failed. Each row gives the failing case as it stood on the plan before the fix, its severity, the fix or the reason for none, and the testbench run or flow run that covers it. Testbench runs are named by their plusargs (``+test=conflict``). The message, bank pipeline and claims models are the protocol models that ``make model`` runs, and their runs are those recorded in *Protocol models*.

The status column says whether a row is closed, and for an open row why and with what figure. Bench results in it are from ``signoff run signoff/porlock_ha.toml --only design,bench`` on the RTL and bench of commit ``261911d``, in which all twelve runs pass. Layout figures name the run record that gives them.

Rows DR-27 on come from a review of the response-slot claim rules made after the rules were added, by reviewers who were given only the requirements and the specification's sections on the ring slots, the claims, snoop reach, ordering, configuration, reset, idle status and deadlock freedom. The figures that those rows give for the cycle model come from a model of the claim rules of one lane that was written for the review and is kept outside the repository. The status column names the project's own runs that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 22 16 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - An RD_SHARED in bank 0 entry 5 gets its line from an owner two stops away and retires once both trains are in, near cycle 63. Memory, 12 stops away, saw the read snoop at cycle 25, so its two beats for entry 5 arrive after the entry is ordered again for a new read at cycle 66, which returns them as its own line. A reset in mid-traffic leaves the same stray beats.
     - high
     - An entry retires only when nothing more can arrive for its tag, memory's beats after a read snoop included. A beat or train for a free entry is dropped and counted. The minimum reset length covers a rotation and the longest memory response.
     - ``+test=reuse`` (also reads naming a near owner in every entry of every bank, with memory far and slow), ``+test=reset``, message model
     - closed. ``+test=reuse`` and ``+test=reset`` pass. Runs ``messages_dr1`` and ``bank_dr1`` find the fault with the fix taken out.
   * - DR-2
     - A write-back forwards its last beat in cycle 1 and retires in cycle 2. An RD_OWN of the same line ordered in cycle 0 reaches its bank in cycle 2 and misses the write-back in the compare. Its snoop travels beside the last beat, so the memory stop may read the line before writing it.
     - high
     - A write-back sends its beats in the direction of the snoop that covers the memory stop, and retires no earlier than 3 cycles after its last beat enters the lane output register, so a missed request's snoop follows the data.
     - ``+test=conflict`` (reads ordered from 2 cycles before to 2 after the last MEM_WRITE beat is handed to the lane), message model
     - closed. ``+test=conflict`` passes. Runs ``messages_dr2`` and ``bank_dr2`` find the fault with no hold or a hold of 2 cycles (finding F4).
   * - DR-3
     - Stops 1 and 2 share a line. Stop 1's UPGRADE is ordered in cycle 0 and stop 2's in cycle 1. The first snoop invalidates stop 2, stop 1 writes the line, and stop 2 then gets a completion without data for a line it no longer holds.
     - high
     - An UPGRADE whose trains name an owner completes with the owner's beats (DATA_OWN). One whose requester reports no copy and no owner completes with RETRY.
     - ``+test=conflict``, message model
     - closed. ``+test=conflict`` passes. Run ``messages_dr3`` finds the fault with the fix taken out.
   * - DR-4
     - A clockwise snoop in cycle 100 fills response-table index 36. No snoop leaves in cycle 164, so index 36 still names the entry in cycle 220, when the entry holds a new request and takes the empty slot as its train. After reset the table holds random contents.
     - high
     - The table's valid bit is written every cycle, R is at most 63, and the reset is longer than the table.
     - ``+test=reuse`` with gaps over 64 cycles, ``+test=reset``, gate-level runs from random starts
     - closed. ``+test=reuse`` and ``+test=reset`` pass. Gate-level runs from random starts passed in the last whole sign-off run of each level, on the RTL before DR-23.
   * - DR-5
     - The credit path retired in cycle 0, registered the credit in cycle 1, updated the free vector in cycle 2 and ordered in cycle 3, which left one spare cycle of the bound of 4.
     - medium
     - The credit register loads at the retiring edge and the sequencer allocates from the free vector a cycle later, so the entry can be ordered in cycle 2.
     - ``+test=latency``, every bank
     - closed. ``+test=latency`` gives 2 cycles in every bank.
   * - DR-6
     - A WR_BACK is ordered in cycle 0, an RD_SHARED from stop 10 is linked behind it in cycle 1, and an RD_SHARED from stop 14 behind that in cycle 2. The second read's predecessor is a read, so it was given memory's line, which is older than the write-back.
     - high
     - The buffered read searches along the chain for the nearest older write-back, past reads, as limited by DR-17.
     - ``+test=conflict`` (also up to 23 reads waiting behind a write-back in every entry of every bank), bank pipeline model
     - closed. ``+test=conflict`` passes. Runs ``messages_dr6`` and ``bank_dr6`` find the fault with the fix taken out.
   * - DR-7
     - Twelve stops each way from stop 0 reach stops 1 to 12 and 23 to 12. A memory stop at 12 starts two reads for one request, and a modified copy in the home's own core is never snooped.
     - high
     - The clockwise snoop covers the home's own stop and the next 11, the counter-clockwise snoop the 12 stops on the other side, and R is set per direction.
     - ``+test=reach``, with the memory stop at the antipode and an owner at the home's own stop
     - closed. ``+test=reach`` passes.
   * - DR-8
     - A WR_BACK of line A goes to bank 1 under hash 0. A configuration write sets hash 1 in cycle 3, and a read of A in cycle 6 goes to bank 3, misses the write-back and returns memory's old line. Changing R or the memory stop in flight misroutes trains and write-backs in the same way.
     - medium
     - Writes to the hash select, both R and the memory stop take effect only with the slice quiet.
     - ``+test=config``
     - closed. ``+test=config`` passes.
   * - DR-9
     - A 16 µm M9 pad was drawn at each bump site, and the deck allows no M8 or M9 shape wider than 2 µm.
     - high
     - M8 and M9 straps are at most 2 µm wide. The bumps are not drawn and are given to sign-off as feed points on the M9 straps.
     - top-level DRC and IR in ``make signoff``
     - closed. The top's sign-off passed DRC on the 130 of 650 windows that it sampled, and IR at 1.67% (VDD) and 1.36% (VSS) against 2.0% (*porlock_ha first route and sign-off run*, spine RTL of ``fab62f4``). DRC was sampled, not run in full, and the top of the current RTL has not been built.
   * - DR-10
     - Each bank receives a quarter of a request per cycle and an entry lives about 67 cycles, so about 17 entries are live. With 24 entries 2.4% of requests find their bank full, which gives about 976 ordered per 1,000 cycles against the goal of 990.
     - medium
     - ENTRIES is 28 to 32, and 32 is chosen. The memory latency that the sizing covers is stated in *Porlock-HA design plan*, section Entry count.
     - ``+test=workload``
     - closed. ``+test=workload`` gives 1,000 ordered per 1,000 cycles at 32 entries.
   * - DR-11
     - The header SRAM row written at the end of cycle 2 can be read one edge later, so reply fields read from it reach the bank output register a cycle late.
     - medium
     - The reply's destination and tag are registered from the arriving request beside the header write.
     - ``+test=latency``, with the line-holding write-back in every entry of every bank
     - closed. ``+test=latency`` gives 7 cycles, the largest over every bank.
   * - DR-12
     - The size check allows 1.5 times ``cells``, so with keys of 32,000 and 48,000 a spine of 48,000 cells or a bank of 72,000 would pass.
     - medium
     - No change. The keys stay at twice each estimate because synthesis settings alone move the count by half. The estimate is corrected from the first synthesis, and the outline joins the limits at RTL freeze. Utilization, channels and aspect are measured by the project's own script.
     - cells per level at the first synthesis
     - closed, no change. The first synthesis gave 23,146 bank and 22,949 spine cells, and the RTL of the last routed builds 27,344 and 27,787, within keys of 48,000 and 32,000. The outline joined the limits at RTL freeze as a goal on die area. The level table of *Porlock-HA design plan* still shows the first estimates, and its section Cell counts gives the measured counts by unit.
   * - DR-13
     - 24,000 cells at 0.11 to 0.13 µm² and 1,658 µm² of SRAM fill only 43 to 48% of the first bank outline of 115 × 87 µm.
     - medium
     - The bank is 106 × 81 µm and the top 222 × 212 µm (aspect 1.05), to be resized from the first synthesis.
     - utilization at the first placement
     - closed. The bank is 122.580 × 93.420 µm at 52.7% utilization after its ECO stage, and the top's aspect is 1.026 (``make check-layout``, on the RTL before DR-23).
   * - DR-14
     - Home 5 sends a clockwise snoop in cycle t and home 4 one in cycle t + 2, both with R_CW = 48. The counter-clockwise response slot that reaches home 5 in cycle t + 48 reaches home 4 in cycle t + 50, so both trains are due in one slot, and stops 5 to 15 would have to answer both in it.
     - high
     - Every response slot carries a claim (valid and owner stop). A home claims free slots while a snoop waits, sends a snoop only in a cycle whose return slot it holds, keeps a slot while a train is due in it, and releases it when idle, over ``CLAIM_LIMIT`` or stuck. Releasing when stuck was added because two homes on a ring full of requests could each hold the slots that the other needs. After a reset a home treats claims that name its own stop as free (*Porlock-HA interface*, section Response-slot claims).
     - every run (a snoop only with its return slot held, other homes' claims passed unchanged, at most ``CLAIM_LIMIT`` slots held, claims passed in reset), ``+test=stress`` (claims of three other homes and claims naming no stop), ``+test=config`` (``CLAIM_LIMIT`` of 2)
     - closed. Every bench run checks the claim rules at the ports, and ``+test=stress`` and ``+test=config`` pass. The claims model finds two trains in one slot with either rule taken out.
   * - DR-15
     - Two homes write back lines to one memory stop with the same home tag. The data header carried only destination and tag, so the memory stop could not tell which beats belong to which write-back.
     - high
     - The data header carries the sending stop (23 bits), and memory matches a MEM_WRITE by source and tag.
     - ``+test=conflict`` (two other homes' write-backs to the memory stop under this home's tag), message model
     - closed. ``+test=conflict`` passes.
   * - DR-16
     - Requesters fill every slot of both rings with requests for one home whose banks are full. The requests circle without end, no slot passes the home empty, its snoops never leave and its entries never retire.
     - high
     - Slots marked rsv are never used by requests. Their snoops and configuration responses leave the ring within a rotation, so every home's snoop queues drain.
     - ``+test=contention`` (every unmarked slot of both rings holds a request for the home while its banks are full), message model
     - closed. ``+test=contention`` passes. DR-31 shows that the rsv slots do not make every home's queues drain.
   * - DR-17
     - A WR_BACK is followed in one chain by an RD_OWN and then an RD_SHARED. The RD_SHARED took the write-back's buffered line at once, after the RD_OWN's requester had become owner and could have written the line, and so returned an old line.
     - high
     - The buffered read looks only through RD_SHARED entries. An RD_OWN or UPGRADE ends the search, and the read waits for its predecessor and uses its own trains.
     - ``+test=conflict`` (reads behind an RD_OWN or UPGRADE holding the old owner's or a write-back's line), bank pipeline model
     - closed. ``+test=conflict`` passes. Runs ``messages_new_owner`` and ``bank_new_owner`` find the fault with the fix taken out.
   * - DR-18
     - A write-back is ordered after a request that took the line from its writer. The writer no longer holds the data, and a memory write of what it sends would overwrite the newer line.
     - high
     - The writer sends nothing and answers NONE. The home retires the write-back without a memory write, and linked reads skip it to the next older write-back.
     - ``+test=conflict`` (reads arriving before and after the cancel), ``+test=reach`` (every entry of every bank), message model
     - closed. ``+test=conflict`` and ``+test=reach`` pass. Runs ``messages_cancelled`` and ``bank_cancelled`` find the fault with the fix taken out.
   * - DR-19
     - A read whose trains name an owner also receives memory's beats, and the bank saw only valid, entry and beat on its data input. A memory beat that came after the owner's overwrote the newer line.
     - high
     - ``xdin_kind`` tells memory's, the owner's and the writer's beats apart. An owner's beat replaces memory's, never the reverse.
     - ``+test=conflict`` (owner's beats before, between and after memory's), ``+test=errors``, bank pipeline model
     - closed. ``+test=conflict`` and ``+test=errors`` pass. Runs ``messages_beat_kind`` and ``bank_beat_kind`` find the fault with the fix taken out.
   * - DR-20
     - Found by the message model (*Protocol models*, finding F1). A stop whose UPGRADE lost its copy before ordering cannot tell, when a later snoop passes it before its reply, whether the outcome will be DATA_OWN or RETRY. Answering NONE lets a later read return memory's old line; answering OWNER deadlocks a later read when the outcome is RETRY.
     - high
     - An UPGRADE whose requester's code is NONE always completes with RETRY. When a train names an owner, the home then sends the owner's two beats to the memory stop as MEM_WRITE and holds the entry 3 cycles, as for a write-back. For the chain search such an UPGRADE holds the owner's line, or is cancelled when no owner is named. The specification and the bank RTL follow this.
     - message model runs ``as_written_stale_upgrade`` and ``as_written_stale_upgrade_owner``, ``+test=conflict`` (an UPGRADE that lost its copy, with and without an owner named, and two upgrades a cycle apart), ``+test=reach`` (a retried UPGRADE holding an owner's line in every entry of every bank)
     - closed. ``+test=conflict`` and ``+test=reach`` pass.
   * - DR-21
     - Found by the message model (F2). An RD_OWN that takes a write-back's buffered line replies with DATA_OWN before its trains show that every shared copy is invalidated, so a reader still holds a copy while the new owner writes.
     - high
     - A buffered RD_OWN replies only after both of its own trains are in, and the 9-cycle bound applies to the buffered RD_SHARED. The specification and the bank RTL follow this.
     - message model run ``as_written_buffered_own``, ``+test=conflict`` (RD_OWN behind a write-back and an RD_SHARED)
     - closed. ``+test=conflict`` passes.
   * - DR-22
     - Found by the message model (F3). A write-back retires while a read's chain search rests on a younger write-back whose outcome is still open; that one is then cancelled, the read finds no line and returns memory's beats from before the memory write.
     - high
     - An entry does not retire while a read that has not sent its reply can still reach it, which includes a search resting on a younger write-back or UPGRADE whose outcome is open. The specification's retire list states this. The bank RTL held it for write-backs and now holds it for UPGRADEs, which became line holders with DR-20.
     - message model run ``as_written_open_search``, bank model run ``bank_open_search``, ``+test=conflict`` (a read resting on a write-back kept open while the older one could retire)
     - closed. ``+test=conflict`` passes.
   * - DR-23
     - Found while writing the bench's claim checks. A home in reset passes each response slot's claim field but drives all-zero response codes, so the train of another home that crosses this stop during the reset loses the answers already written into it.
     - high
     - A home in reset passes every slot unchanged two cycles later, response codes, requests and other stops' beats included, and drops only beats addressed to itself. A request for the home passes and comes back after a rotation. The edges at which this starts and ends are given in *Porlock-HA interface*, section Reset, and the lane RTL follows it.
     - ``+test=reset`` (another home's train, snoop, request and beat crossing the stop in reset and at edges E0 + 2 and E0 + 3)
     - closed. ``ring_lane`` changed in ``351b6d9``. ``+test=reset`` fails on the RTL before the change and passes after it.
   * - DR-24
     - Found while writing the bench's sweeps (scratch run, not committed). A cancelled write-back whose trains carry another stop's OWNER code waits for that owner's beats, which the Errors section drops as a protocol error, so the entry never retires.
     - medium
     - A write-back never has an owner named. By rule S4 only its writer answers OWNER, so another stop's OWNER code on its trains, and any owner's beat for it, is counted as a protocol error and the entry waits for no owner beats. The bank RTL follows this.
     - ``+test=errors`` (a cancelled and a completed write-back whose train names another stop as OWNER, with and without its owner's beats)
     - closed. ``bank_collect`` and ``bank_entry`` changed in ``04c49d0``. ``+test=errors`` fails on the RTL before the change and passes after it.
   * - DR-25
     - Owner's beats for a write-back that is not cancelled are a protocol error by the stop rules (S4), but the Errors section does not name them and the RTL accepts them silently. The chain-search table and the outcome table also disagree on writer's beats that arrive before a code other than OWNER.
     - low
     - The Errors section lists owner's beats for any write-back, and the bank counts and drops them. A write-back whose requester's code is not OWNER is cancelled even when it has buffered writer's beats, and counts one protocol error when it retires. A read that replied with that line before the cancel keeps its reply, and the chain-search table now says so.
     - ``+test=errors`` (owner's beat for a write-back), ``+test=conflict`` (writer's beats buffered, then the writer's NONE, with a read behind)
     - closed, as DR-24. ``+test=errors`` and ``+test=conflict`` pass.
   * - DR-26
     - The specification leaves open which rule wins when a buffered RD_OWN's trains also name an owner (outcome table against buffered read), and states the retire condition for an open search with a single open entry only.
     - low
     - Wording only, to match the bank RTL, which was not changed. The buffered read wins: a read that takes a line replies with it even when its own trains name an owner, and still waits for the owner's and memory's beats before it retires. An entry does not retire while a younger write-back or UPGRADE whose search rests on it has a train still to come, whether or not a read waits behind it, so several open entries in a row hold each other in turn.
     - ``+test=conflict`` (F2 and F3 cases, and two and three open write-backs in a row with a read behind), ``+test=errors`` (a buffered RD_OWN whose train names an owner)
     - closed, wording only. The bench reaches the retire rule only through reads behind open write-backs and its allocation check. No run reuses a line holder's entry while the younger entry's trains are out.
   * - DR-27
     - Home 0 orders an RD_OWN for line L from requester stop 20 in cycle 100. Stop 8 holds L modified and the memory stop is 3. The clockwise SNP_OWN leaves in cycle 102 (``R_CW`` = 48), and ``rst_n`` of home 5 falls in cycle 105 for 320 cycles. With lanes that emitted empty requests, zero codes and no beats in reset, the snoop was removed at stop 5 and stop 8 never saw it. Home 0's train lost its answers at stop 5, read NONE and sent DATA_OWN with memory's stale line, while stop 8 kept its modified copy. Beats for other stops, memory's beats for other homes' entries included, were dropped as well, so those entries never retired.
     - high
     - The lane pass-through of DR-23 fixes it. A home in reset passes every slot unchanged two cycles later and drops only beats addressed to itself, so the snoop, the codes and other stops' beats cross stop 5.
     - ``+test=reset``, as for DR-23: every slot on the output in reset must equal the one on the input two cycles earlier, but for beats to the home, while other stops' snoops, requests and beats and other homes' trains cross the stop.
     - closed by the change of DR-23. ``+test=reset`` passes.
   * - DR-28
     - All 24 homes power up with random claims, about a quarter of the valid ones naming stops 24 to 31, and leave reset on edges up to 40 cycles apart. A slot on a home's input in cycle E0 + 1 still passes as in reset and leaves cleared in E0 + 51. The cycle model found the last stale claim leaving a home cleared in cycle E0 + 51 of the last home to leave reset, never later, over 300 runs. The Reset section said that stale claims are gone one rotation after the last home leaves reset, which reads as E0 + 48, so a check written from it fails by three cycles.
     - low
     - Wording only. The Reset section gives the bound as cycle E0 + 51 of the last home to leave reset, with the pass that sets it. The rules and the RTL are unchanged.
     - ``+test=stress`` places claims naming stops 24 to 31 outside reset. Random claims through a power-up reset and the E0 + 51 bound are not checked.
     - closed, wording only. Random claims through a power-up reset and the E0 + 51 bound are not checked.
   * - DR-29
     - Home 3 runs the sustained workload with ``R_CW`` = 48, sends a clockwise snoop in every cycle and holds all 48 ccw slots. A CFG_WR of ``CLAIM_LIMIT`` = 2 is ordered in cycle 500. The pass of the return slot of cycle t leaves in t + 2 and sees the snoop of cycle t with its train due in t + 48, so rule 1 keeps every slot at every pass and the limit never takes effect. The same holds for every ``R_CW`` or ``R_CCW`` from 46 to 63. In the cycle model the home still held 48 slots 2,400 cycles after the write, and 42 when its queue was empty one cycle in 200. The Sharing guarantee then fails while traffic runs.
     - medium
     - A home that holds more than ``CLAIM_LIMIT`` slots of a lane sends no snoop whose train returns in that lane, so each excess slot has no train due at its next pass and is released. The Configuration section states that the home holds at most ``CLAIM_LIMIT`` slots of each lane from cycle n + 67 on, and the send condition in Response-slot claims names the limit. ``rsp_assoc`` follows this. In the cycle model with this rule the count fell to 2 within 45 to 62 cycles of n + 3 for ``R_CW`` of 46 to 63, and no slot carried two trains.
     - ``+test=workload``, after its measured window: ``CLAIM_LIMIT`` is lowered to 2 while the home sends at full rate, every snoop must leave with the home holding no more than the limit, and from n + 67 it holds at most the limit. On the RTL before the change the run fails with snoops sent while 48 slots are held.
     - closed. ``rsp_assoc`` changed in ``2f6d4f6``. ``+test=workload`` passes, and fails on the RTL before the change. The limit is lowered at full rate only after the measured window.
   * - DR-30
     - The ring is full of requests with one rsv position per lane, and ``CLAIM_LIMIT`` is 2 on all 24 homes. Homes 0 and 12 are busy with ``R_CW`` = 48. Home 0 can send only in cycles t ≡ 2 (mod 48) and home 12 only in t ≡ 26, and both return slots are ccw slot 2. In general homes h and g need the same slot when 4h + ``R_CW`` of h and 4g + ``R_CW`` of g are equal modulo 48. Home 0 takes slot 2 first and sends in it once per rotation, so it is neither stuck nor idle, and rule 1 keeps the slot. In the cycle model home 0 sent 413 snoops in 20,000 cycles and home 12 none, and the same with ``CLAIM_LIMIT`` 48, with home 12 first, and with homes 0 and 1 at ``R_CW`` 48 and 44. The Sharing paragraph and the Deadlock freedom section claimed that limits adding up to 48 or less leave slots for every home.
     - medium
     - Open. The fix is a change of the claim protocol: a hold cap for a holder that is not stuck (after keeping a slot for 4 rotations a home sends no new snoop in it and releases it at its next pass with no train due), and a stuck home that takes a free slot only where its request slot was empty a rotation earlier. In the cycle model this let homes 0 and 12 send 152 snoops each, at a cost of 304 snoops in place of 413. It is left open because it changes the rules of every home, its bound must be derived and checked with a model of several homes, and a bench with one home can show only its own half. The Sharing and Deadlock freedom text now states the condition under which a home starves.
     - Not covered. The bench runs one home, and no protocol model includes the claims.
     - open, because the fix changes the claim rules of every home, and its bound has to be derived and checked with several homes. Cycle model: home 0 sent 413 snoops in 20,000 cycles and home 12 none.
   * - DR-31
     - The ring is full of requests with one rsv position per lane. Homes 0 and 1 are busy with ``R_CW`` = 48 and ``CLAIM_LIMIT`` 2, and their return slots differ, so the claims keep them apart. Home 0 puts its clockwise snoop into the rsv slot in every rotation, and the snoop stays in it up to stop 11, so the rsv slot is full at home 1's output and home 1 never sends, whatever slots it holds. In the cycle model home 1 sent nothing in 20,000 cycles. With homes 0 to 11 busy, 11 of 12 sent nothing with one rsv position and 5 of 12 with six, and the fix proposed for DR-30 did not change this. The Deadlock freedom section said that every home's snoop queues drain, and the Stuck homes argument assumed that each held slot gives a chance to send.
     - medium
     - Open. The fault lies outside the home, in how the ring provides rsv slots. It needs a fairness rule for rsv request slots, such as a reservation mark that upstream homes respect, or a stated number and spacing of rsv positions with the bound that follows from them. The Deadlock freedom section now says that the ring does not deadlock but that a home's snoops can be delayed without bound, and names the conditions. The Stuck homes paragraph says that each chance to send also needs an empty request slot.
     - Claims model run ``claims_full_ring`` (finding F5 in *Protocol models*), which reaches the same starvation on a reduced ring with claims walking as the Stuck homes rule lets them; its trace is kept as a case for a directed bench test. No bench run has another home fill the rsv slots upstream of the home under test.
     - open, because the fault lies in how the ring provides rsv slots, which the home cannot change. Claims model run ``claims_full_ring``: one home's snoop never leaves (finding F5). Cycle model: home 1 sent nothing in 20,000 cycles.
   * - DR-32
     - Home 7 (``R_CW`` = 8, ``CLAIM_LIMIT`` 48) is busy from cycle 100 to 999 and holds all 48 ccw slots. Its last snoop waits in cycle 999, and its slots are free again by cycle 1094 (cycle model). ``pwr_idle`` needs no live entry, empty snoop queues, no train due and an idle decoder for ``IDLE_DELAY`` (16) cycles, so it can rise near cycle 1024 while the home holds up to 48 slots of each lane. A power controller that resets the slice on ``pwr_idle`` would leave those claims on the ring, because they pass a home in reset unchanged, and other homes would wait for them.
     - medium
     - Since release 1.2 the home is quiet only when it holds no response slot in either lane. ``rsp_assoc`` gives ``holding`` from its count of held slots, which adds no register, and ``idle_monitor`` counts it as activity. The Idle status section states the latest rise, max(a + 1, s + 96) + max(``IDLE_DELAY``, 1), which is cycle 1111 in this case. Release 1.1 stated the fault in the Idle status section and left the RTL as it was.
     - ``+test=idle`` (the case above, with ``pwr_idle`` required to stay 0 until the last slot is released and to rise by the bound), and the bench's idle check in every run; fault ``idle_held_ignored``
     - closed in release 1.2. In ``+test=idle`` home 14 holds all 48 slots of each lane after 900 busy cycles, its last snoop leaves in cycle 4008, its last slot is released in cycle 4103 (s + 95), and ``pwr_idle`` rises in cycle 4119 against the bound of 4120. The run also passes in sign-off's gate-level runs of release 1.2's final netlist, from three random starts and from all ones (release run of ``731c4fb``, as in the candidate run of ``c10650e``). On release 1.1's RTL the run fails at cycle 4053 with "pwr_idle high while the home holds 48 cw and 48 ccw response slots", and so do the fault ``idle_held_ignored`` and a copy with ``holding`` held at 0. The bench cannot see the last failing quiet condition through the ports, so it allows 24 cycles past the last activity that it sees, and it checks the release by s + 95 in this case alone.
   * - DR-33
     - Home 4 runs with ``R_CW`` = 63 and ``CLAIM_LIMIT`` 48, and a quiet write sets ``R_CW`` to 8 after the last clockwise snoop left in cycle 999. Counted with the new value, the write would take effect in cycle 1007 while the last train is due in 1062, and the home would read its trains 8 cycles after each send and could release a slot before its old train arrived. The Configuration section said only that R_CW and R_CCW cycles must have passed.
     - low
     - Wording only. The Configuration section now counts the R_CW and R_CCW values in force before the write, which is what the RTL does (the write takes effect in cycle 1062).
     - ``+test=config`` (``R_CW`` lowered from 40 to 8 under traffic, with the write required to wait for each earlier snoop plus the old R)
     - closed, wording only. ``+test=config`` passes.
   * - DR-34
     - Home 3 holds slots when it is reset, and one of them carries its claim on ``ring_ccw_in_rsp_claim`` in cycle E0 + 1. The slot passes unchanged in E0 + 2 as the first cycle after reset requires, and is cleared only on its next pass, leaving in E0 + 51. ``pwr_idle`` rises in E0 + 18, so a power controller that resets the slice again between E0 + 18 and E0 + 50 leaves that claim on the ring until the home has left reset once more (found in the review of the DR-32 change).
     - low
     - None in release 1.2. A fix needs a register that keeps ``pwr_idle`` low until every slot has passed once after reset, which a functional ECO without spare cells would add in base layers. The Idle status section states the window.
     - none
     - open. The window needs a second reset within 33 cycles of the first, or claims of the home's own stop left from power-up.

Four further cases of the same review hold. Home 5 alone on the ring with ``R_CW`` from 8 to 63 has at most one pass of the return slot between a send and its train, and in that pass the train is due, so rule 1 keeps the slot, and the cycle model gives the specification's table of W. The specification's example of homes 1 and 0 is reproduced by the cycle model. The example's table now also shows home 0's send in cycle 49, which it had left out. A home reset while it holds slots with trains due drops those trains in reset, its claims pass unchanged so no other home takes the slots meanwhile, and from E0 + 3 it treats claims naming its own stop as free; no old train can be due after that because the minimum reset of 320 cycles exceeds the largest R plus a rotation (400 random runs of the cycle model). Two stuck homes with ``CLAIM_LIMIT`` 1 that start out holding each other's slot resolve, but slowly, because a stuck home's one slot moves on by one position per rotation (first send after about 45 rotations in the cycle model). The Stuck homes paragraph now says so.
The RTL change for DR-32 was read against *Porlock-HA interface*, sections Idle status, Response-slot claims, Reset and Configuration, by a reviewer who had no part in it. The reviewer read ``rsp_assoc``, ``idle_monitor``, the instances of both and of ``u_idle`` in ``porlock_ha``, and the parts of ``reset_ctl``, ``clock_gate``, ``snoop_queue``, ``cfg_decode`` and ``ring_lane`` that feed them, and ran 4,500 random runs of both modules on a 48-slot claim ring of their own with ``R_CW`` from 8 to 63, ``CLAIM_LIMIT`` lowered under load, stuck periods and ``IDLE_DELAY`` from 0 to 20. In every cycle ``held_count`` equalled the number of set bits of ``held``, and each bit matched the slot's last claim. ``pwr_idle`` rose exactly at the stated bound. The review found the bound one cycle short for ``IDLE_DELAY`` 0, found the window after reset that is now DR-34, and found the section's cycle frames mixed. The Idle status section was corrected for all three. Synthesis, timing and the protocol models were not part of the review.

