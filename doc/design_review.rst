Porlock-HA design review
========================

The plan was worked through concrete cases before design work began, and it was fixed wherever a case failed. Each row gives the failing case as it stood on the plan before the fix, its severity, the fix or the reason for none, and the testbench run or flow run that covers it. Testbench runs are named by their plusargs (``+test=conflict``). The message model and the bank pipeline model are the protocol models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - An RD_SHARED in bank 0 entry 5 gets its line from an owner two stops away and retires once both trains are in, near cycle 63. Memory, 12 stops away, saw the read snoop at cycle 25, so its two beats for entry 5 arrive after the entry is ordered again for a new read at cycle 66, which returns them as its own line. A reset in mid-traffic leaves the same stray beats.
     - high
     - An entry retires only when nothing more can arrive for its tag, memory's beats after a read snoop included. A beat or train for a free entry is dropped and counted. The minimum reset length covers a rotation and the longest memory response.
     - ``+test=reuse`` (also reads naming a near owner in every entry of every bank, with memory far and slow), ``+test=reset``, message model
   * - DR-2
     - A write-back forwards its last beat in cycle 1 and retires in cycle 2. An RD_OWN of the same line ordered in cycle 0 reaches its bank in cycle 2 and misses the write-back in the compare. Its snoop travels beside the last beat, so the memory stop may read the line before writing it.
     - high
     - A write-back sends its beats in the direction of the snoop that covers the memory stop, and retires no earlier than 3 cycles after its last beat enters the lane output register, so a missed request's snoop follows the data.
     - ``+test=conflict`` (reads ordered from 2 cycles before to 2 after the last MEM_WRITE beat is handed to the lane), message model
   * - DR-3
     - Stops 1 and 2 share a line. Stop 1's UPGRADE is ordered in cycle 0 and stop 2's in cycle 1. The first snoop invalidates stop 2, stop 1 writes the line, and stop 2 then gets a completion without data for a line it no longer holds.
     - high
     - An UPGRADE whose trains name an owner completes with the owner's beats (DATA_OWN). One whose requester reports no copy and no owner completes with RETRY.
     - ``+test=conflict``, message model
   * - DR-4
     - A clockwise snoop in cycle 100 fills response-table index 36. No snoop leaves in cycle 164, so index 36 still names the entry in cycle 220, when the entry holds a new request and takes the empty slot as its train. After reset the table holds random contents.
     - high
     - The table's valid bit is written every cycle, R is at most 63, and the reset is longer than the table.
     - ``+test=reuse`` with gaps over 64 cycles, ``+test=reset``, gate-level runs from random starts
   * - DR-5
     - The credit path retired in cycle 0, registered the credit in cycle 1, updated the free vector in cycle 2 and ordered in cycle 3, which left one spare cycle of the bound of 4.
     - medium
     - The credit register loads at the retiring edge and the sequencer allocates from the free vector a cycle later, so the entry can be ordered in cycle 2.
     - ``+test=latency``, every bank
   * - DR-6
     - A WR_BACK is ordered in cycle 0, an RD_SHARED from stop 10 is linked behind it in cycle 1, and an RD_SHARED from stop 14 behind that in cycle 2. The second read's predecessor is a read, so it was given memory's line, which is older than the write-back.
     - high
     - The buffered read searches along the chain for the nearest older write-back, past reads, as limited by DR-17.
     - ``+test=conflict`` (also up to 23 reads waiting behind a write-back in every entry of every bank), bank pipeline model
   * - DR-7
     - Twelve stops each way from stop 0 reach stops 1 to 12 and 23 to 12. A memory stop at 12 starts two reads for one request, and a modified copy in the home's own core is never snooped.
     - high
     - The clockwise snoop covers the home's own stop and the next 11, the counter-clockwise snoop the 12 stops on the other side, and R is set per direction.
     - ``+test=reach``, with the memory stop at the antipode and an owner at the home's own stop
   * - DR-8
     - A WR_BACK of line A goes to bank 1 under hash 0. A configuration write sets hash 1 in cycle 3, and a read of A in cycle 6 goes to bank 3, misses the write-back and returns memory's old line. Changing R or the memory stop in flight misroutes trains and write-backs in the same way.
     - medium
     - Writes to the hash select, both R and the memory stop take effect only with the slice quiet.
     - ``+test=config``
   * - DR-9
     - A 16 µm M9 pad was drawn at each bump site, and the deck allows no M8 or M9 shape wider than 2 µm.
     - high
     - M8 and M9 straps are at most 2 µm wide. The bumps are not drawn and are given to sign-off as feed points on the M9 straps.
     - top-level DRC and IR in ``make signoff``
   * - DR-10
     - Each bank receives a quarter of a request per cycle and an entry lives about 67 cycles, so about 17 entries are live. With 24 entries 2.4% of requests find their bank full, which gives about 976 ordered per 1,000 cycles against the goal of 990.
     - medium
     - ENTRIES is 28 to 32, and 32 is chosen. The memory latency that the sizing covers is stated in *Porlock-HA design plan*, section Entry count.
     - ``+test=workload``
   * - DR-11
     - The header SRAM row written at the end of cycle 2 can be read one edge later, so reply fields read from it reach the bank output register a cycle late.
     - medium
     - The reply's destination and tag are registered from the arriving request beside the header write.
     - ``+test=latency``, with the line-holding write-back in every entry of every bank
   * - DR-12
     - The size check allows 1.5 times ``cells``, so with keys of 32,000 and 48,000 a spine of 48,000 cells or a bank of 72,000 would pass.
     - medium
     - No change. The keys stay at twice each estimate because synthesis settings alone move the count by half. The estimate is corrected from the first synthesis, and the outline joins the limits at RTL freeze. Utilization, channels and aspect are measured by the project's own script.
     - cells per level at the first synthesis
   * - DR-13
     - 24,000 cells at 0.11 to 0.13 µm² and 1,658 µm² of SRAM fill only 43 to 48% of the first bank outline of 115 × 87 µm.
     - medium
     - The bank is 106 × 81 µm and the top 222 × 212 µm (aspect 1.05), to be resized from the first synthesis.
     - utilization at the first placement
   * - DR-14
     - Home 5 sends a clockwise snoop in cycle t and home 4 one in cycle t + 2, both with R_CW = 48. The counter-clockwise response slot that reaches home 5 in cycle t + 48 reaches home 4 in cycle t + 50, so both trains are due in one slot, and stops 5 to 15 would have to answer both in it.
     - high
     - Every response slot carries a claim (valid and owner stop). A home claims free slots while a snoop waits, sends a snoop only in a cycle whose return slot it holds, keeps a slot while a train is due in it, and releases it when idle, over ``CLAIM_LIMIT`` or stuck. Releasing when stuck was added because two homes on a ring full of requests could each hold the slots that the other needs. After a reset a home treats claims that name its own stop as free (*Porlock-HA interface*, section Response-slot claims).
     - every run (a snoop only with its return slot held, other homes' claims passed unchanged, at most ``CLAIM_LIMIT`` slots held, claims passed in reset), ``+test=stress`` (claims of three other homes and claims naming no stop), ``+test=config`` (``CLAIM_LIMIT`` of 2)
   * - DR-15
     - Two homes write back lines to one memory stop with the same home tag. The data header carried only destination and tag, so the memory stop could not tell which beats belong to which write-back.
     - high
     - The data header carries the sending stop (23 bits), and memory matches a MEM_WRITE by source and tag.
     - ``+test=conflict`` (two other homes' write-backs to the memory stop under this home's tag), message model
   * - DR-16
     - Requesters fill every slot of both rings with requests for one home whose banks are full. The requests circle without end, no slot passes the home empty, its snoops never leave and its entries never retire.
     - high
     - Slots marked rsv are never used by requests. Their snoops and configuration responses leave the ring within a rotation, so every home's snoop queues drain.
     - ``+test=contention`` (every unmarked slot of both rings holds a request for the home while its banks are full), message model
   * - DR-17
     - A WR_BACK is followed in one chain by an RD_OWN and then an RD_SHARED. The RD_SHARED took the write-back's buffered line at once, after the RD_OWN's requester had become owner and could have written the line, and so returned an old line.
     - high
     - The buffered read looks only through RD_SHARED entries. An RD_OWN or UPGRADE ends the search, and the read waits for its predecessor and uses its own trains.
     - ``+test=conflict`` (reads behind an RD_OWN or UPGRADE holding the old owner's or a write-back's line), bank pipeline model
   * - DR-18
     - A write-back is ordered after a request that took the line from its writer. The writer no longer holds the data, and a memory write of what it sends would overwrite the newer line.
     - high
     - The writer sends nothing and answers NONE. The home retires the write-back without a memory write, and linked reads skip it to the next older write-back.
     - ``+test=conflict`` (reads arriving before and after the cancel), ``+test=reach`` (every entry of every bank), message model
   * - DR-19
     - A read whose trains name an owner also receives memory's beats, and the bank saw only valid, entry and beat on its data input. A memory beat that came after the owner's overwrote the newer line.
     - high
     - ``xdin_kind`` tells memory's, the owner's and the writer's beats apart. An owner's beat replaces memory's, never the reverse.
     - ``+test=conflict`` (owner's beats before, between and after memory's), ``+test=errors``, bank pipeline model
   * - DR-20
     - Found by the message model (*Protocol models*, finding F1). A stop whose UPGRADE lost its copy before ordering cannot tell, when a later snoop passes it before its reply, whether the outcome will be DATA_OWN or RETRY. Answering NONE lets a later read return memory's old line; answering OWNER deadlocks a later read when the outcome is RETRY.
     - high
     - An UPGRADE whose requester's code is NONE always completes with RETRY. When a train names an owner, the home then sends the owner's two beats to the memory stop as MEM_WRITE and holds the entry 3 cycles, as for a write-back. For the chain search such an UPGRADE holds the owner's line, or is cancelled when no owner is named. The specification and the bank RTL follow this.
     - message model runs ``as_written_stale_upgrade`` and ``as_written_stale_upgrade_owner``, ``+test=conflict`` (an UPGRADE that lost its copy, with and without an owner named, and two upgrades a cycle apart), ``+test=reach`` (a retried UPGRADE holding an owner's line in every entry of every bank)
   * - DR-21
     - Found by the message model (F2). An RD_OWN that takes a write-back's buffered line replies with DATA_OWN before its trains show that every shared copy is invalidated, so a reader still holds a copy while the new owner writes.
     - high
     - A buffered RD_OWN replies only after both of its own trains are in, and the 9-cycle bound applies to the buffered RD_SHARED. The specification and the bank RTL follow this.
     - message model run ``as_written_buffered_own``, ``+test=conflict`` (RD_OWN behind a write-back and an RD_SHARED)
   * - DR-22
     - Found by the message model (F3). A write-back retires while a read's chain search rests on a younger write-back whose outcome is still open; that one is then cancelled, the read finds no line and returns memory's beats from before the memory write.
     - high
     - An entry does not retire while a read that has not sent its reply can still reach it, which includes a search resting on a younger write-back or UPGRADE whose outcome is open. The specification's retire list states this. The bank RTL held it for write-backs and now holds it for UPGRADEs, which became line holders with DR-20.
     - message model run ``as_written_open_search``, bank model run ``bank_open_search``, ``+test=conflict`` (a read resting on a write-back kept open while the older one could retire)
   * - DR-23
     - Found while writing the bench's claim checks. A home in reset passes each response slot's claim field but drives all-zero response codes, so the train of another home that crosses this stop during the reset loses the answers already written into it.
     - high
     - A home in reset passes every slot unchanged two cycles later, response codes, requests and other stops' beats included, and drops only beats addressed to itself. A request for the home passes and comes back after a rotation. The edges at which this starts and ends are given in *Porlock-HA interface*, section Reset, and the lane RTL follows it.
     - ``+test=reset`` (another home's train, snoop, request and beat crossing the stop in reset and at edges E0 + 2 and E0 + 3)
   * - DR-24
     - Found while writing the bench's sweeps (scratch run, not committed). A cancelled write-back whose trains carry another stop's OWNER code waits for that owner's beats, which the Errors section drops as a protocol error, so the entry never retires.
     - medium
     - A write-back never has an owner named. By rule S4 only its writer answers OWNER, so another stop's OWNER code on its trains, and any owner's beat for it, is counted as a protocol error and the entry waits for no owner beats. The bank RTL follows this.
     - ``+test=errors`` (a cancelled and a completed write-back whose train names another stop as OWNER, with and without its owner's beats)
   * - DR-25
     - Owner's beats for a write-back that is not cancelled are a protocol error by the stop rules (S4), but the Errors section does not name them and the RTL accepts them silently. The chain-search table and the outcome table also disagree on writer's beats that arrive before a code other than OWNER.
     - low
     - The Errors section lists owner's beats for any write-back, and the bank counts and drops them. A write-back whose requester's code is not OWNER is cancelled even when it has buffered writer's beats, and counts one protocol error when it retires. A read that replied with that line before the cancel keeps its reply, and the chain-search table now says so.
     - ``+test=errors`` (owner's beat for a write-back), ``+test=conflict`` (writer's beats buffered, then the writer's NONE, with a read behind)
   * - DR-26
     - The specification leaves open which rule wins when a buffered RD_OWN's trains also name an owner (outcome table against buffered read), and states the retire condition for an open search with a single open entry only.
     - low
     - Wording only, to match the bank RTL, which was not changed. The buffered read wins: a read that takes a line replies with it even when its own trains name an owner, and still waits for the owner's and memory's beats before it retires. An entry does not retire while a younger write-back or UPGRADE whose search rests on it has a train still to come, whether or not a read waits behind it, so several open entries in a row hold each other in turn.
     - ``+test=conflict`` (F2 and F3 cases, and two and three open write-backs in a row with a read behind), ``+test=errors`` (a buffered RD_OWN whose train names an owner)
