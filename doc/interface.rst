Porlock-HA interface
====================

Porlock-HA is the home agent of one ring stop. This document gives what is seen at the ports of the top level ``porlock_ha`` and of the tracker-bank partition ``ha_bank``, and the outcome wherever requests meet on one line or one resource. It is the reference for the testbench and its reference model.

A cycle is one period of ``clk``. "Edge n" is the n-th rising edge of ``clk``. A value "in cycle n" is the value held between edge n and edge n+1, and it is sampled at edge n+1. Stop numbers are 0 to 23 and all stop arithmetic is modulo 24.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous reset, active low
   * - ``stop_id``
     - in
     - 5
     - south
     - this stop's number, 0 to 23, stable before ``rst_n`` rises and constant after
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and scan test mode, both 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - south
     - scan chains 0 to 9. Chains 2b and 2b + 1 run through ``u_bank<b>``, and chains 8 and 9 through the spine
   * - ``pwr_idle``
     - out
     - 1
     - south
     - idle status to the power controller: 1 only when the home has held no entry, transfer, snoop, expected train or response slot for ``IDLE_DELAY`` cycles (`Idle status`_)
   * - ``ring_cw_in_req``, ``_rsp``, ``_rsp_claim``, ``_data``, ``_dhdr``
     - in
     - 80, 24, 6, 256, 23
     - west
     - clockwise ring slot from the previous stop
   * - ``ring_cw_out_*``
     - out
     - 80, 24, 6, 256, 23
     - east
     - clockwise ring slot to the next stop
   * - ``ring_ccw_in_*``
     - in
     - 80, 24, 6, 256, 23
     - east
     - counter-clockwise ring slot
   * - ``ring_ccw_out_*``
     - out
     - 80, 24, 6, 256, 23
     - west
     - counter-clockwise ring slot

Every ring input is registered at the input and every ring output comes from a register. A slot that is not taken and not changed by this stop appears at the output two cycles after it was presented at the input. The slot moves one stop every two cycles, so a full rotation of 24 stops takes 48 cycles.

The scan chains are stitched into the netlist by the flow after placement. In the RTL every ``scan_out`` bit is 0 and ``scan_in`` is not used. ``scan_en`` also opens every clock gate, so that gated registers shift.

Ring slots
----------

Request slot (``_req``, 80 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 79
     - valid
     - the slot carries a message
   * - 78:75
     - kind
     - message kind, table below
   * - 74:70
     - dest
     - destination stop
   * - 69:65
     - src
     - source stop
   * - 64:57
     - tag
     - source's tag
   * - 56:17
     - line
     - line address (64-byte line), or configuration fields
   * - 16
     - rsv
     - reserved-slot mark, a property of the slot position
   * - 15:0
     - attr
     - request attributes, or snoop fields

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - sent by
     - taken by this home when dest is its stop
   * - 1
     - RD_SHARED
     - requester
     - yes
   * - 2
     - RD_OWN
     - requester
     - yes
   * - 3
     - UPGRADE
     - requester holding a shared copy
     - yes
   * - 4
     - WR_BACK
     - owner of a modified line
     - yes
   * - 5
     - CFG_WR
     - any stop
     - yes
   * - 6
     - CFG_RD
     - any stop
     - yes
   * - 7
     - CFG_RSP
     - home
     - no, passes
   * - 8
     - SNP_SHARED
     - home, for RD_SHARED
     - no, passes
   * - 9
     - SNP_OWN
     - home, for RD_OWN
     - no, passes
   * - 10
     - SNP_UPGRADE
     - home, for UPGRADE
     - no, passes
   * - 11
     - SNP_WR_BACK
     - home, for WR_BACK
     - no, passes

Other kinds, and every slot whose dest is another stop, pass through unchanged. The home reads a request's kind, src, tag and line and ignores its attr field. The rsv bit is never changed by the home. Requesters never place a request in a slot whose rsv bit is 1, so those slots can always carry snoops and configuration responses (see `Deadlock freedom`_). The home does not check this, and a request that it finds in such a slot is handled like any other.

A snoop has src = home stop, tag = home tag, line = the request's line, ``attr[4:0]`` = requester stop, ``attr[12:5]`` = requester tag and ``attr[15:13]`` = 0. Its dest is the last stop it covers: home + 11 for the clockwise snoop and home + 12 for the counter-clockwise snoop. The home tag is ``{1'b0, bank[1:0], entry[4:0]}``.

Response slot (``_rsp``, 24 bits): twelve 2-bit codes, field k in bits 2k+1:2k. There is no valid bit.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - NONE
     - no copy
   * - 1
     - SHARED
     - holds a shared copy (for the requester of an UPGRADE, still holds its copy)
   * - 2
     - OWNER
     - holds the line modified or owned, or will, and sends both beats to the home
   * - 3
     - reserved
     - counted as a protocol error and read as NONE

Data slot: ``_data`` is one 256-bit beat, half of a line. ``_dhdr`` (23 bits) routes it:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 22
     - valid
   * - 21:19
     - kind
   * - 18:14
     - dest
   * - 13:9
     - src (sending stop)
   * - 8:1
     - tag
   * - 0
     - beat (0 = bytes 0 to 31 of the line, 1 = bytes 32 to 63)

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - from, to
     - tag
   * - 0
     - MEM_DATA
     - memory stop to home
     - home tag
   * - 1
     - OWNER_DATA
     - owner to home
     - home tag
   * - 2
     - WB_DATA
     - writer to home
     - home tag
   * - 3
     - MEM_WRITE
     - home to memory stop
     - home tag (memory matches src and tag)
   * - 4
     - DATA_SHARED
     - home to requester, two beats
     - requester tag
   * - 5
     - DATA_OWN
     - home to requester, two beats
     - requester tag
   * - 6
     - COMPLETE
     - home to requester, beat 0 only, data zero
     - requester tag
   * - 7
     - RETRY
     - home to requester, beat 0 only, data zero
     - requester tag

The home takes a beat when valid is 1, dest is its stop and kind is 0, 1 or 2. It gives the beat to bank ``tag[6:5]`` as entry ``tag[4:0]`` and does not check ``tag[7]``. All other beats pass through unchanged.

In an empty request slot or data slot (valid 0) only the valid bit and the request slot's rsv bit are defined, and the home may change the other bits.

Response-slot claims
~~~~~~~~~~~~~~~~~~~~

Every response slot carries a claim field (``_rsp_claim``, 6 bits) beside its codes. A home sends a snoop only when it holds the response slot in which the snoop's train will return, and a slot is held by at most one home at a time, so a response slot carries at most one home's train. Stops other than the holder pass the claim unchanged. Answering stops write their codes as before, whatever the claim.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5
     - valid
     - the slot is held
   * - 4:0
     - owner
     - stop number of the home that holds it

Each lane has 48 response slots, told apart by their position. The slot on ``ring_cw_in_rsp`` of stop s in cycle T is clockwise slot (T − 2s) mod 48, and the slot on ``ring_ccw_in_rsp`` of stop s in cycle T is counter-clockwise slot (T + 2s) mod 48, where T counts cycles across the chip. A home needs no such count. A slot that is on a lane's input in cycle c is on its output in cycle c + 2 and back on its input in cycle c + 48, so the home tells the slots apart by a count of its own modulo 48.

The trains of clockwise snoops return in counter-clockwise response slots. A home therefore claims counter-clockwise slots for its clockwise snoops and clockwise slots for its counter-clockwise snoops, and keeps the two directions apart. The rules below are given for clockwise snoops. For counter-clockwise snoops, cw and ccw are swapped and ``R_CCW`` takes the place of ``R_CW``. The following terms refer to one home:

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - pass
     - a ccw slot passes the home when it is on ``ring_ccw_in_rsp_claim`` in cycle c and on ``ring_ccw_out_rsp_claim`` in cycle u = c + 2; the rules for a pass use the home's state before it
   * - held in cycle t
     - the slot's last pass with u before t left with the home's claim (valid 1, owner ``stop_id``)
   * - waiting
     - a clockwise snoop is waiting in cycle u when its request was ordered in cycle u − 2 or earlier and the snoop was not on ``ring_cw_out_req`` before cycle u
   * - active
     - the home is active in cycle u when a clockwise snoop was waiting in at least one of the cycles u − 47 to u
   * - stuck
     - the home is stuck in cycle u when a clockwise snoop was waiting in every one of the cycles u − 96 to u − 1 and none was on ``ring_cw_out_req`` in them
   * - return slot of cycle t
     - the ccw slot that is on ``ring_ccw_in_rsp`` in cycle t + ``R_CW``
   * - train due
     - a train is due in a slot's next pass when a clockwise snoop that is on ``ring_cw_out_req`` in cycle u or before has its train on ``ring_ccw_in_rsp`` in cycle c + 48

Each pass of a ccw slot is handled by the first rule that applies:

1. A slot that the home holds is released, and leaves with all six claim bits 0, when no train is due in its next pass and the home is not active in cycle u, is stuck in cycle u, or holds more than ``CLAIM_LIMIT`` ccw slots. Otherwise it leaves with the home's claim.
2. A slot is free to the home when its claim valid is 0, its owner is 24 to 31, or its owner is the home's own stop (a claim left from before a reset of the home). A free slot leaves with the home's claim when the home is active in cycle u and holds fewer than ``CLAIM_LIMIT`` ccw slots, and with all six claim bits 0 otherwise.
3. A slot held by another home passes unchanged.

A clockwise snoop can be on ``ring_cw_out_req`` in cycle t only if the home holds the return slot of cycle t and holds no more than ``CLAIM_LIMIT`` ccw slots in cycle t. Rule 1 then keeps the slot until the train has arrived, because ``R_CW`` is at most 63, so at most one pass lies between the send and the arrival, and in that pass the train is due in the next one. (With ``R_CW`` = 46 that pass is the one in cycle t itself.) A waiting snoop leaves in the first cycle in which the request slot at the output is empty and both conditions hold. In the other cycles the snoop does not count as ready (section Ordering), and a configuration response can take the empty request slot.

The home reads its train from a slot that it holds and puts all-zero codes on the output, as given in `Directions and snoop reach`_.

Under load. A home that has a snoop waiting in every cycle claims every free slot that passes until it holds ``CLAIM_LIMIT`` slots, and keeps them. Alone on the ring, with ``CLAIM_LIMIT`` at 48, it holds every slot one rotation after it became active and from then on sends one snoop per cycle in each direction whenever the request slot is empty. A slot carries one train per rotation, so the homes of the ring together send at most one snoop per cycle in each direction.

Lowering the limit. A home that holds more than ``CLAIM_LIMIT`` ccw slots sends no clockwise snoop. Each of its ccw slots then has no new train due, so the slots above the limit are released at their first pass after the last train in them has arrived. Without this, a home sending in every cycle with ``R_CW`` of 46 or more would find a train due at every pass and keep all its slots. The bound on the count after a write is given in `Configuration`_.

After idle or reset. When the first snoop is waiting in cycle t0 at a home that holds no slot, and the slots passing from then on are free, the snoop can leave at the earliest in cycle t0 + W, with W = ((45 − ``R_CW``) mod 48) + 1. The snoops after it can then follow one per cycle.

.. list-table::
   :header-rows: 1

   * - ``R_CW`` or ``R_CCW``
     - 8
     - 40
     - 45
     - 46
     - 47
     - 48
     - 52
     - 61
     - 63
   * - W (cycles)
     - 38
     - 6
     - 1
     - 48
     - 47
     - 46
     - 42
     - 33
     - 31

Draining. A home that has had no snoop waiting in a direction for 48 cycles is no longer active and releases each of its slots in that direction at its next pass, because every train it expects has arrived by then (``R_CW`` is at most 63). If the last snoop was waiting in cycle u, every slot the home held is free again by cycle u + 95.

Stuck homes. When every request slot but the rsv ones carries a request, a home can send only in the few cycles whose request slot is empty, and only if it holds the return slots of those cycles. Two such homes can each hold the slots that the other needs. A stuck home therefore releases every slot that has no train due as it passes, and takes free slots again as they come back. Each slot it takes gives it one chance to send in the following rotation, and the slots that stuck homes release pass on to the next active home downstream. The limit of 96 cycles is longer than the largest wait for a first slot (48 cycles), so a home that has just become active is never stuck. With this rule the slots of stuck homes keep moving among them, in place of staying with homes that cannot use them. Each chance to send also needs the request slot of that cycle to reach the home empty, which the home cannot ensure (`Deadlock freedom`_). The wait can be long with a small ``CLAIM_LIMIT``. With a limit of 1 a stuck home's one slot moves on by one position per rotation, so two stuck homes that start out holding each other's slot can wait about 48 rotations before the first send. No bound on the wait of a stuck home is given. The claims model (*Protocol models*) checks the rule with two adjacent homes on a reduced ring: no slot carries two trains and the ring keeps moving, but on a ring full of requests one home can wait for good (finding F5).

Sharing. A home that stays active keeps up to ``CLAIM_LIMIT`` slots of each lane for as long as it stays active, and other homes can use only the rest. With the reset value of 48 a single busy home can take every slot of a lane. The snoops of every other home then wait until that home has been without a waiting snoop for 48 cycles, their queues fill and their requests stay on the ring. This is starvation, not deadlock, and it ends only when the busy home drains. When the limits of all homes that can be busy together add up to 48 or less (for example 2 on each of the 24 homes), the other homes never hold more than 48 − ``CLAIM_LIMIT`` slots of a lane, so every home can reach its limit, and a home that holds its limit sends up to ``CLAIM_LIMIT`` snoops per rotation in each direction whenever the request slots of those cycles reach it empty.

That does not hold on a full ring, where a home can send only in the cycles in which an rsv slot reaches its output empty, and only with the return slots of those cycles. With one rsv position per lane, homes h and g need the same return slot for their clockwise snoops when 4h + ``R_CW`` of h and 4g + ``R_CW`` of g are equal modulo 48, as for two antipodal homes with equal ``R_CW``, or homes 0 and 1 with ``R_CW`` of 48 and 44. The home that takes that slot first sends in it once per rotation, so it is neither stuck nor idle, and rule 1 keeps the slot for it. The other home then sends no clockwise snoop for as long as the first keeps receiving requests, whatever the limits add up to.

Example. Homes 1 and 0 hold no slot, use ``R_CW`` = 48, and have a clockwise snoop waiting in every cycle from cycle 2 on. ``CLAIM_LIMIT`` is 1 on home 1 and 48 on home 0. X is the ccw slot that is on home 1's ``ring_ccw_in_rsp`` in cycle 0, and Y is the slot after it. Without claims, home 1 sending in cycle 48 and home 0 sending in cycle 50 would both expect their trains in X, and stops 1 to 11 would answer both in it.

.. list-table::
   :header-rows: 1

   * - cycle
     - home 1
     - home 0
   * - 0
     - X on its input, free
     - 
   * - 2
     - X leaves with claim (1, 1)
     - X on its input, held by stop 1
   * - 3
     - Y leaves with claim bits 0, because home 1 holds its limit of one slot
     - Y on its input, free
   * - 4
     - 
     - X leaves unchanged
   * - 5
     - 
     - Y leaves with claim (1, 0)
   * - 48
     - snoop leaves, return slot X
     - snoop leaves, return slot claimed by home 0 in cycle 2
   * - 49
     - 
     - snoop leaves, return slot claimed by home 0 in cycle 3
   * - 50
     - X leaves with its claim, because a train is due in its next pass
     - the waiting snoop's return slot is X, which home 0 does not hold, so it waits
   * - 51
     - 
     - snoop leaves, return slot Y
   * - 96
     - train read from X
     - 
   * - 99
     - 
     - train read from Y

Directions and snoop reach
--------------------------

The clockwise snoop covers stops home + 0 to home + 11. Stop home + 0 is the home's own core, which sits on the ring just after the home's clockwise output. The counter-clockwise snoop covers stops home − 1 to home − 12. Every stop is covered by exactly one of the two.

The train of the clockwise snoop is presented on ``ring_ccw_in_rsp`` exactly ``R_CW`` cycles after the cycle in which the snoop was on ``ring_cw_out_req``; field k holds the answer of stop home + k. The train of the counter-clockwise snoop is presented on ``ring_cw_in_rsp`` exactly ``R_CCW`` cycles after its snoop was on ``ring_ccw_out_req``; field k holds the answer of stop home − 1 − k. After reading a train the home puts all-zero codes on that lane's output. A response slot that carries no train for this home passes through with its codes unchanged. The claim field follows `Response-slot claims`_, and a snoop leaves only in a cycle whose return slot the home holds.

The reply direction for a stop s is clockwise when (s − home) mod 24 is 0 to 11 and counter-clockwise otherwise. Replies to a requester use its reply direction. The home's memory writes use the memory stop's reply direction, which is also the direction of the snoop that covers the memory stop.

Ordering
--------

In each cycle the home looks at the request slot in each lane's input register. A candidate is a valid slot with dest = ``stop_id`` and kind 1 to 6. The home orders at most one candidate per cycle. When both lanes hold a candidate, the lane that lost the last such choice wins, provided its candidate is eligible; otherwise the other lane's candidate is taken if eligible. A choice is lost by the lane whose candidate is not taken in a cycle in which both lanes hold one and one is taken. After reset the clockwise lane wins the first choice. Requests and configuration requests take part in the same choice. A candidate not taken passes through to the output and comes back after a rotation. Its pass is counted in ``BOUNCED_COUNT``.

A request (kind 1 to 4) is eligible when its bank has a free entry below ``ENTRY_LIMIT``, both snoop queues have at least two free places of their eight, and no quiet configuration write is waiting. In cycle n a queue holds the snoops of requests ordered before cycle n that have not been on the ring output in cycle n or before. A configuration request (kind 5 or 6) is eligible when the configuration decoder has no request in progress, that is from the cycle in which the CFG_RSP of the previous one is on the ring output.

The bank is ``line[1:0]`` when ``HASH_SEL`` is 0, and the exclusive OR of the twenty 2-bit groups ``line[2i+1:2i]`` when it is 1. The entry is the lowest-numbered free entry of that bank. The ordering cycle is the cycle in which the request is taken from the input register. Its slot leaves the output empty, unless an insertion fills it.

For each ordered request the home sends two snoops, one in each direction, of the kind that matches the request. Snoops leave in ordering order in each direction. The snoop of a request ordered in cycle n is first ready to leave in cycle n + 2, which is the earliest cycle in which it can be on the ring output. From then on it is placed in the request slot at the lane's output in the first cycle in which that slot is empty and the home holds its return slot (`Response-slot claims`_). A snoop that is ready has priority over a configuration response.

Tracker banks
-------------

Each bank holds ``ENTRIES`` entries (32). An entry is live from the cycle its request reaches the bank to the cycle it retires.

Arrival compare. A request reaching a bank is compared in that cycle with the line of every live entry. If one or more live entries have the same line, the request is linked behind the youngest of them, which is the last one of that line to arrive; the new request becomes the youngest. An entry that retires in the arrival cycle is not a match. Entries of one line thus form a chain in ordering order.

Home-side work is the reply to the requester, the completion of an UPGRADE, and the memory write of a write-back or of an UPGRADE that takes an owner's line. A linked entry does its home-side work only after its predecessor has retired, except for the buffered read below. Within a chain, entries retire in ordering order.

Outcome by kind, from the entry's two trains. "Owner named" means some field of either train is OWNER, for a read or an UPGRADE. A WR_BACK never has an owner named: by rule S4 of `Rules kept by the stops`_ only its writer may answer OWNER, so an OWNER code in any other field of its trains is a protocol error (see Errors) and changes nothing else. "Requester's code" is the requester stop's field. For an UPGRADE, a requester's code other than SHARED counts as NONE.

.. list-table::
   :header-rows: 1

   * - kind
     - condition
     - reply
     - beats used
   * - RD_SHARED
     - owner named
     - DATA_SHARED
     - owner's
   * - RD_SHARED
     - no owner named
     - DATA_SHARED
     - memory's
   * - RD_OWN
     - owner named
     - DATA_OWN
     - owner's
   * - RD_OWN
     - no owner named
     - DATA_OWN
     - memory's
   * - UPGRADE
     - requester's code SHARED, owner named
     - DATA_OWN
     - owner's
   * - UPGRADE
     - requester's code SHARED, no owner named
     - COMPLETE
     - none
   * - UPGRADE
     - requester's code NONE, owner named
     - RETRY, then MEM_WRITE of both beats to the memory stop
     - owner's, to memory
   * - UPGRADE
     - requester's code NONE, no owner named
     - RETRY (cancelled)
     - none
   * - WR_BACK
     - requester's code OWNER
     - MEM_WRITE of both beats to the memory stop
     - writer's
   * - WR_BACK
     - requester's code not OWNER
     - none (cancelled)
     - none

An UPGRADE whose requester answered NONE lost its copy before it was ordered. It always gets RETRY, so that the requester knows its outcome as soon as its own snoop has passed it (rule S7 of `Rules kept by the stops`_). When a train also names an owner, that owner has already given up the line to this entry, and the home writes the owner's two beats to the memory stop as it does for a write-back. The RETRY is sent once both trains are in and the predecessor has retired, and the MEM_WRITE follows it once both owner beats are buffered. The requester then sends RD_OWN.

Chain search. A read (RD_SHARED or RD_OWN) can take a line that is buffered in the bank for memory in place of the beats of the outcome table. The line holders are write-backs and UPGRADEs. The search starts at the read's predecessor and steps to older entries of the chain:

.. list-table::
   :header-rows: 1

   * - entry reached
     - step
   * - RD_SHARED
     - passes on to its predecessor
   * - RD_OWN
     - ends the search, because the new owner may already have written the line
   * - WR_BACK with both trains in and requester's code not OWNER
     - cancelled, passes on to its predecessor, whatever writer's beats it has buffered
   * - WR_BACK with requester's code OWNER, or with both writer's beats buffered before both trains are in
     - holds the writer's line, which the read takes
   * - UPGRADE with requester's code SHARED
     - ends the search
   * - UPGRADE with requester's code NONE, owner named
     - holds the owner's line, which the read takes
   * - UPGRADE with requester's code NONE, no owner named
     - cancelled, passes on to its predecessor
   * - WR_BACK or UPGRADE not yet decided by the rows above
     - open, and the read waits until it is decided

A read whose search ends, or passes the oldest entry of the chain, takes no buffered line. It waits for its predecessor to retire and uses its own beats as in the outcome table. A writer sends its beats only after answering OWNER (rule S3), so a write-back whose writer's beats are both buffered holds its line before its trains are in. If its requester's code then turns out not OWNER, the writer has broken rule S3. The write-back is cancelled and a protocol error is counted (see Errors). A read has replied once the bank has read the first beat of its reply from the line SRAM. For a cancelling train presented in cycle c, that is a first beat read in cycle c + 1 or earlier. A read that has replied with the writer's line keeps that reply, and the write-back keeps its entry and its rows of the line SRAM until the reply's second beat has been read. A read that has not replied passes its search on to the write-back's predecessor, also when the bank has already chosen it for its next reply.

Buffered read. A read that takes a line replies once both beats of that line are buffered, without waiting for the line holder or its own predecessor to retire. An RD_SHARED replies at once. An RD_OWN also waits until both of its own trains are in, because DATA_OWN grants a write and only the trains show that every other copy has been invalidated. The 9-cycle bound of the specification applies to the buffered RD_SHARED.

The buffered read takes precedence over the outcome table. A read that takes a line replies with it even when its own trains name an owner. It then still waits for the owner's two beats and for memory's before it retires (see Retire), and uses neither. No protocol error is counted for this.

An owner's beat replaces a memory beat of the same entry and beat number, and a memory beat never replaces an owner's. A write-back's beats are taken whenever they arrive, before or after its trains.

Retire. An entry retires when nothing more can arrive for its tag and its work is done:

* both trains have arrived;
* for a read, both memory beats have arrived (used or dropped);
* where a train names an owner, both owner beats have arrived;
* for an entry that writes memory (a write-back that is not cancelled, or an UPGRADE whose requester's code is NONE and whose trains name an owner), its last MEM_WRITE beat entered the lane output register at least 3 cycles earlier;
* its reply, if any, has been sent in full;
* no younger entry of the chain has its search resting on it (it holds the line that entry takes, or, being cancelled, would pass that entry's search on) while that entry is a read that has not sent its reply, or a write-back or UPGRADE whose trains are not both in, or one that has been cancelled and whose search has not yet been passed on. Several open entries in a row thus hold each other in turn: the oldest holder retires only once the write-back or UPGRADE just younger than it has both trains in, whether or not a read waits behind them;
* its predecessor, if any, has retired.

A bank retires at most one entry per cycle. Retire frees the entry, releases its successor and returns a credit to the sequencer. The entry can be ordered again two cycles after the retiring edge (credit return, at most 4 by the specification). The list above gives the earliest retire. When several entries of a bank can retire, the order in which they do is free, and no latest cycle for a retire is specified.

Errors. A beat or train for a free entry is dropped and counted as stray. Entries ``ENTRIES`` to 31 count as free. The following are counted as protocol errors:

* a beat of a kind that the entry does not expect: a memory beat for an UPGRADE or WR_BACK, a writer's beat for a read or an UPGRADE, an owner's beat for a WR_BACK (cancelled or not, rule S4), a writer's beat that arrives after its write-back is cancelled, and an owner's beat for a cancelled UPGRADE;
* a train of a WR_BACK with OWNER in any field but the requester's own;
* every train of a read or an UPGRADE that carries an OWNER code once the entry's trains hold two or more, each counted as one error;
* code 3 in any train;
* a write-back that is cancelled after it buffered one or more writer's beats, counted once, when it retires.

A beat that reaches the bank in the cycle of the train that cancels its entry counts as arriving before that train. A beat that is counted is dropped, and the entry goes on as if it had not arrived. An entry never waits for a beat whose arrival would be a protocol error. The protocol errors of one bank in one cycle count as one, and so do its stray beats and trains.

The home does not check two cases that the stop rules exclude, and counts no error for them. An owner's beat for a read, or for an UPGRADE that is not cancelled, is taken whether or not the entry's trains name an owner. When they name none, the owner's beat still replaces memory's beat of the same number in the bank, so a read that has not yet read that beat from the line SRAM sends the owner's data, and an UPGRADE ignores it. A second beat of the same entry, kind and beat number is taken as the first was, and its data replaces the first, except that a memory beat never replaces an owner's.

Data paths and sharing
----------------------

The home takes at most one beat per bank per cycle. When both lanes bring a beat for the same bank in the same cycle, one is taken and the other passes on and comes back after a rotation. The lane that lost the last such conflict for that bank wins, and after reset the clockwise lane wins the first conflict for each bank. Beats for different banks are taken in the same cycle.

The home inserts at most one beat per lane per cycle, into a data slot that is empty at the lane output (no beat there, or the beat was taken by this home in that cycle). The banks that want a lane are served in three classes. A nearly full bank comes first, then a bank at the lane's first tap (the west tap of the cw lane, the east tap of the ccw lane), then the others. Within a class each lane serves the banks in turn, starting from the bank after the last one granted in that lane, whatever its class, and from bank 0 after reset. A bank is nearly full in a cycle when the sequencer's free vector of two cycles before shows at most 8 free entries below ``ENTRY_LIMIT`` for it. The first tap goes ahead of the second because the second tap can also fill the slots whose beat it takes, and a nearly full bank goes ahead of both because its next request would otherwise soon bounce. A slot whose beat is taken at a lane's second tap (the east tap of the cw lane, the west tap of the ccw lane) can be refilled in that cycle only by a bank of that tap, the first of them in the order above, because the beat bus does not run back to the first tap. The two beats of one reply leave in order, beat 0 first, in the same direction.

A bank reads one beat of its transfers (replies, COMPLETE, RETRY and MEM_WRITE) a cycle, and in one direction the beats of one transfer are never separated by another transfer of the same bank. The order in which a bank sends the transfers of different entries is free, and so is the order between banks beyond the insertion rule above. A transfer whose lane refuses its beat can be passed by a transfer of the same bank in the other direction, also when the bank has already read its first beat (``xdout_ready`` in `ha_bank ports`_). The bank holds up to three beats that it has read and not yet sent, at most two of them in one direction, so a lane that refuses beats leaves a place to the other. It counts a beat that the lane takes in the same cycle as gone, and it reads no beat for a direction that already holds two.

Configuration
-------------

A CFG_WR carries the register number in ``line[7:0]`` and the data in ``line[39:8]``. A CFG_RD carries the register number in ``line[7:0]``. The home answers each with one CFG_RSP in the lane the request came in: dest = the request's src, src = home stop, tag = the request's tag, ``line[7:0]`` = register number, ``line[39:8]`` = the register's value after the access, and attr = 0. The rsv bit stays as the slot carried it.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - bits
     - reset
     - write
   * - 0
     - ID
     - ``[4:0]`` stop_id, ``[13:8]`` ENTRIES
     - ``stop_id``, 32
     - ignored
   * - 1
     - MEM_STOP
     - ``[4:0]``, 0 to 23
     - 0
     - quiet
   * - 2
     - R_CW
     - ``[5:0]``, 8 to 63
     - 48
     - quiet
   * - 3
     - R_CCW
     - ``[5:0]``, 8 to 63
     - 52
     - quiet
   * - 4
     - HASH_SEL
     - ``[0]``
     - 0
     - quiet
   * - 5
     - ENTRY_LIMIT
     - ``[5:0]``, 1 to ENTRIES
     - ENTRIES
     - at once; other values ignored
   * - 6
     - IDLE_DELAY
     - ``[7:0]``
     - 16
     - at once
   * - 7
     - ERROR_STATUS
     - ``[7:0]`` stray count, ``[15:8]`` protocol error count, both saturating at 255
     - 0
     - clears both
   * - 8
     - ORDERED_COUNT
     - ``[31:0]`` requests ordered (kinds 1 to 4), wrapping
     - 0
     - clears
   * - 9
     - BOUNCED_COUNT
     - ``[31:0]`` candidate passes not taken, wrapping
     - 0
     - clears
   * - 10
     - CLAIM_LIMIT
     - ``[5:0]``, 1 to 48, response slots a home may hold in each lane
     - 48
     - at once; other values ignored

A write uses only the bits of its register's field and ignores the bits above it, also when it judges whether a value is allowed. Other numbers read as 0 and ignore writes. The home does not check the ranges of MEM_STOP, R_CW and R_CCW. A value outside them is stored, and the outcome of traffic under it is not specified.

Timing of an access. For a request ordered in cycle n:

.. list-table::
   :header-rows: 1

   * - access
     - takes effect
     - value returned
     - CFG_RSP on the ring output
   * - CFG_RD, or a write to ID or an unused number
     - nothing is written
     - as in cycle n + 2
     - cycle n + 4 or later
   * - ENTRY_LIMIT
     - candidates from cycle n + 1
     - as in cycle n + 2
     - cycle n + 4 or later
   * - IDLE_DELAY, CLAIM_LIMIT, and the clears of registers 7 to 9
     - at edge n + 2
     - as in cycle n + 2
     - cycle n + 4 or later
   * - quiet write (registers 1 to 4), applied in cycle q
     - at edge q + 1
     - as in cycle q + 1
     - cycle q + 3 or later

The CFG_RSP is placed in the request slot at its lane's output in the first of these cycles in which that slot is empty and no snoop of the lane is ready to leave.

A quiet write is held from cycle n + 1, and no request is ordered from then until it is applied. It is applied in the first cycle q from n + 1 on in which every entry of every bank is free in the sequencer (its credit has returned), both snoop queues are empty, and for each direction the train of the last snoop sent has been on the ring input in cycle q − 1 or earlier. The train's cycle is counted from the cycle in which that snoop was on the ring output, with the R_CW or R_CCW value in force before the write, also for a snoop sent under an earlier value. Requests arriving meanwhile pass on, are counted in ``BOUNCED_COUNT`` and come back. Requests can be ordered again from cycle q + 1.

Lowering ENTRY_LIMIT leaves the live entries at or above the new limit to complete and retire as usual. They are not ordered again while the limit stays below them.

A CLAIM_LIMIT written by a request ordered in cycle n applies to slots and snoops that leave the home in cycle n + 3 and later. Lowering it releases no slot at once. While the home holds more than the new limit in a lane it sends no snoop whose train returns in that lane, and the slots above the limit are released as they pass with no train due (`Response-slot claims`_, rule 1). From cycle n + 67 on the home holds at most CLAIM_LIMIT slots of each lane, because every slot passes within 48 cycles of n + 3, and the train of a snoop that left by cycle n + 2 is on the input by n + 65.

Counts. A request ordered in cycle m is counted in ``ORDERED_COUNT`` at edge m + 2, and a candidate that passes in cycle m in ``BOUNCED_COUNT`` at edge m + 2. An error caused by a beat or a train on the ring input in cycle x is counted in ``ERROR_STATUS`` at edge x + 5, and the error of a cancelled write-back when the entry retires. So a CFG_RD ordered in cycle n returns the requests ordered before cycle n, the passes up to and including cycle n, and the errors of beats and trains on the input up to cycle n − 3. A clear ordered in cycle n keeps the events that the same rule places after it: requests ordered after cycle n, passes from cycle n on (the other lane's candidate in cycle n included) and errors of beats and trains from cycle n − 3 on.

Reset
-----

``rst_n`` is asynchronous and active low. It must be held low for at least 320 cycles, which covers a rotation, the longest memory response that the system allows (128 cycles from the snoop reaching the memory stop) and the way there and back, so that no beat or train of a request ordered before the reset arrives after it. ``clk`` must run while ``rst_n`` is low, because the home acts on the reset only at clock edges.

While reset is applied the home takes nothing from the ring and inserts nothing into it. Every slot leaves two cycles after it was on the input with every field unchanged (request, rsv, response codes, claim, data and data header), except a beat addressed to this home (data header valid 1, dest = ``stop_id``, kind 0 to 2). That beat is dropped, and its data slot leaves with valid 0. A request addressed to this home is not taken, so it passes and comes back after a rotation, and its pass is not counted in ``BOUNCED_COUNT``. A train of a snoop that this home sent before the reset passes with its codes unchanged. Every register that holds the home's state, and every counter, returns to its reset value, and both response tables are emptied. The banks are reset in the same cycles as the spine (``bank_rst`` in `Bank reset`_).

Let F1 be the first rising edge of ``clk`` at which ``rst_n`` is low, and E0 the first rising edge at which it is high again. Slots on the ring inputs sampled at edges F1 + 2 to E0 + 2 are handled as in reset, with one exception at the first of them: a beat for this home sampled at edge F1 + 2 is taken or passed as in normal operation, and a beat that is taken is lost. Slots sampled at edge E0 + 3 and later are handled normally, and a request sampled at E0 + 3 can be ordered. Before F1 + 2 the home works normally, but whatever it takes in those cycles is lost with its state. ``pwr_idle`` is 0 from edge F1 + 3, and with no traffic for the home it rises again at edge E0 + 18, since ``IDLE_DELAY`` is 16 after reset (`Idle status`_).

Traffic between other stops, other homes' trains and claims, and the rsv marks therefore survive a reset of this home. Only beats for this home are lost, and the reset length makes sure that none of them belongs to a request ordered after the reset.

The home holds no slot after reset, so a claim that still names its stop is free to it (rule 2 of `Response-slot claims`_) and is taken again or cleared in its first rotation. A claim whose owner is 24 to 31, such as a random value after power-up, is cleared in the same way by the first home that it reaches, so every stale claim is gone by cycle E0 + 51 of the last home to leave reset. (A slot on a home's input in cycle E0 + 1 still passes as in reset, is on the input again in E0 + 49 and leaves cleared in E0 + 51.)

With ``scan_mode`` at 1, the spine's reset and every ``bank_rst`` follow ``rst_n`` directly, without the synchronizer, so the edges above do not apply and ``rst_n`` must meet the south-edge timing of the other test inputs. Normal operation keeps ``scan_mode`` at 0.

Idle status
-----------

``pwr_idle`` comes from a register. It is 1 in cycle x + 1 when the home was quiet in each of the ``IDLE_DELAY`` cycles up to and including cycle x, and an ``IDLE_DELAY`` of 0 acts as 1. The home is quiet in a cycle when all of the following hold:

* it takes no candidate, and neither lane's input register holds a beat addressed to it (kind 0 to 2)
* no bank holds a live entry or a transfer in or out (every ``bank_idle`` is 1), and the spine sends no transfer to a bank
* both snoop queues are empty
* in each direction the train of the last snoop sent was on the ring input in an earlier cycle, counted from the cycle in which that snoop was on the ring output with the ``R_CW`` or ``R_CCW`` value in force, also for a snoop sent under an earlier value
* the configuration decoder has no request in progress
* it holds no response slot in either lane: every slot whose pass has left the input register before this cycle, outside reset, left it without the home's claim (`Response-slot claims`_)

``pwr_idle`` therefore falls at the edge that ends the cycle in which the home takes a candidate or holds a beat for itself in an input register, which is edge y + 2 for a slot on the ring input in cycle y. Pass-through traffic, and candidates that pass, do not clear it.

Latest rise. Cycles here are those of the home's registers, as in the conditions above. Let a be the last cycle in which one of the first five conditions fails, and s the last cycle in which a snoop queue is not empty, so s ≤ a, and a ≥ s + ``R_CW`` + 1 when the last snoop was clockwise (``R_CCW`` for a counter-clockwise one), because its train is expected until then. The home is active up to cycle s + 47, every train it expects is in by cycle s + 65 (``R_CW`` and ``R_CCW`` are at most 63), and each slot is in the input register once in cycles s + 48 to s + 95, so the home releases its last slot by cycle s + 95 (`Response-slot claims`_, Draining) and is quiet in every cycle from max(a + 1, s + 96) on. With D the larger of ``IDLE_DELAY`` and 1, ``pwr_idle`` is therefore 1 at the latest in cycle max(a + 1, s + 96) + D, which is s + 96 + D whenever a ≤ s + 95. A home that held no slot, or released its last one before cycle a, rises at a + 1 + D as before. Held slots can therefore delay the rise by up to 94 − R cycles (86 at most), R being the return delay of the last snoop's direction. For a home that is busy up to cycle 999 with ``R_CW`` = 8 and ``CLAIM_LIMIT`` 48 and whose last snoop leaves in cycle 999 (*Porlock-HA design review*, DR-32), ``pwr_idle`` stays 0 until the last of its slots is released, by cycle 1094, and is 1 at the latest in cycle 1111 with ``IDLE_DELAY`` 16.

``pwr_idle`` is 1 only when the home holds no entry, no transfer, no snoop, no expected train and no response slot, so a reset while it is 1 leaves no claim of the home on the ring, where claims would pass the home in reset unchanged (section Reset). One window is excepted. A slot that still carries the home's claim from before a reset passes unchanged in the first cycle after reset and is cleared only on its next pass, so up to cycle E0 + 51 such claims can be on the ring while ``pwr_idle`` is 1 from E0 + 18. A second reset inside that window leaves them on the ring until the home has left reset again (*Porlock-HA design review*, DR-34).

A reset while ``pwr_idle`` is 1 still loses a request that reaches the home in the cycles before F1 + 2. The home takes such a request as in normal operation and loses it with its state (section Reset), and ``pwr_idle`` falls for it only at edge y + 2, too late to announce it. The home sends nothing more for a request lost in a reset. What the chip must do about it is given in *Porlock-HA integration notes*, section Reset.

The slice's clock may be stopped only together with the clock of every stop of the ring. Every slot of both rings passes through the slice's registers, so a stopped clock would lose the slots arriving from upstream and present one slot repeatedly to the next stop.

Rules kept by the stops
-----------------------

The outcomes above are correct only when every caching stop on the ring keeps the rules below, and the testbench's stop models keep them. A stop holds each line in one of four states: I (no copy), S (a shared copy), O (a modified copy that others may share) and M (the only copy, modified). The home's own core behaves as any other stop.

.. list-table::
   :header-rows: 1

   * - rule
     - behaviour
   * - S1 requests
     - A stop has at most one request outstanding for a line. It sends RD_SHARED or RD_OWN from I, UPGRADE from S or O, and WR_BACK from O or M. It may drop an S copy without a message. It gives up O or M only by WR_BACK or in answer to a snoop.
   * - S2 logical state
     - A stop answers each snoop from its logical state at that snoop's place in the ordering order. Until its own snoop has passed it, this is its present state. From its own snoop until its reply has arrived and every line it promised has been sent, it is the state that its own request and the later snoops will leave it in (S7).
   * - S3 own snoop
     - The requester of a read answers NONE. The requester of an UPGRADE answers SHARED while it still holds S or O, and NONE once it has lost its copy. A writer that still holds O or M answers OWNER, sends both WB_DATA beats and goes to I. A writer that has lost the line answers NONE and sends nothing.
   * - S4 codes
     - A stop in I answers NONE, in S answers SHARED, and in O or M answers OWNER. To another stop's SNP_WR_BACK a stop in O or M answers SHARED and keeps its line, because an owner beat for a write-back is a protocol error.
   * - S5 state change
     - SNP_SHARED moves M to O and leaves O, S and I as they are. SNP_OWN and SNP_UPGRADE move every state to I. Another stop's SNP_WR_BACK changes nothing. A stop that answers OWNER sends both OWNER_DATA beats with the snoop's home tag.
   * - S6 promised lines
     - A stop that answers OWNER from a future O or M records the snoop's home tag. After its own reply has arrived it may write the line, and it then sends the recorded lines in order, each with the state change of S5. It sends no new request while a line is still promised.
   * - S7 future state
     - RD_SHARED leaves S, RD_OWN leaves M and WR_BACK leaves I. UPGRADE leaves M when the stop answered its own snoop SHARED, and I (its reply is RETRY) when it answered NONE. A stop waiting for DATA_SHARED that sees a later SNP_OWN or SNP_UPGRADE uses the line for the access that waits for it and then drops it.

No order is required of a stop between a snoop and a reply beat that leave the home in the same cycle. The memory stop reads the line when a read snoop reaches it, and may take a snoop and a MEM_WRITE beat that reach it in one slot in either order.

Deadlock freedom
----------------

A home that cannot send its snoops stops ordering, and its requests stay on the ring. If requesters could fill every slot of both rings with requests for one home, no slot would ever pass that home empty and it would deadlock. Slots with rsv set are never used by requests, and every message they carry (snoops and configuration responses) is removed within one rotation, so the ring does not deadlock.

The rsv slots do not make every home's snoop queues drain. A snoop stays in its request slot from its home's output to stop home + 11 (clockwise) or home + 12 (counter-clockwise), and a home may put a snoop in any empty rsv slot. A home that has a busy home fewer than 12 stops upstream can therefore find every rsv slot full. On a full ring with one rsv position per lane, home 0 busy and sending a clockwise snoop in the rsv slot in every rotation, home 1 never sends a clockwise snoop. The ring has no fairness rule for rsv slots, and the number and spacing of rsv positions that would bound this wait are not stated.

Which slots carry rsv is set by the ring at chip reset. The home passes rsv through unchanged, also while it is in reset.

A snoop also needs its return slot (`Response-slot claims`_), and on a full ring a home can send only in an rsv slot whose return slot it holds. Homes that hold slots they cannot use would then wait for each other. A home that is stuck releases its unused slots at their next pass, so a home that cannot send does not keep its slots. A home that drains releases all its slots within 96 cycles of its last waiting snoop.

A home's snoops can be delayed without bound, although the ring does not deadlock, when the ring stays full of requests and one of the following holds for as long as other homes stay busy:

* The limits of the busy homes add up to more than 48, so the slots that the home needs stay with homes that keep sending.
* Another busy home needs the same return slots and keeps sending in them (`Response-slot claims`_, Sharing).
* A busy home fewer than 12 stops upstream fills the rsv slots that reach the home.

The home cannot prevent the last two. Its requests then stay on the ring, and its requesters wait.

Under requests that arrive independently in both lanes the home falls short of one order per cycle. At that rate the two snoops of each ordered request take every request slot that leaves the home empty, and when both lanes hold a candidate in one cycle, one of them passes and keeps its slot, so a snoop loses its slot and the snoop queues fill until no request is eligible. The ring then fills with the home's own requests, and the home orders two requests per rotation for each rsv position of a lane, since its snoops leave only in rsv slots. It recovers only once fewer requests than that reach it. A configuration response waits while a snoop of its lane is ready, so on a ring that stays full of requests it can wait without bound. Each snoop that leaves makes room in the snoop queues for another request to be ordered.

``ha_bank`` ports
-----------------

``ha_bank`` has one parameter, ``ENTRIES`` (24 to 32, default 32), which the top leaves at its default. Every output of ``ha_bank`` comes from a register, and every input except ``xdout_ready``, ``xwake``, ``bank_rst`` and the static ``cfg_`` inputs is captured in a register at the bank's edge. The spine drives every input from its own registers, except ``xdout_ready``.

A request, a train of each direction and an incoming beat each take one cycle with their valid at 1 and have no handshake. The bank takes every one of them, at most one of each kind per cycle. Outgoing beats move under ``xdout_ready``, and credits and error pulses have no handshake.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - clock, gated inside the bank
   * - ``bank_rst``
     - in
     - 1
     - synchronous reset, active high, registered in the spine
   * - ``xwake``
     - in
     - 1
     - high in the cycle before any transfer reaches the bank's input registers, which is the cycle in which one of the four input valids is 1
   * - ``xreq_valid``, ``xreq_entry``, ``xreq_kind``, ``xreq_line``, ``xreq_source``, ``xreq_tag``, ``xreq_dir``
     - in
     - 1, 5, 2, 40, 5, 8, 1
     - ordered request; kind 0 RD_SHARED, 1 RD_OWN, 2 UPGRADE, 3 WR_BACK; source and tag are the requester's; dir is its reply direction (0 cw, 1 ccw)
   * - ``xrsp_cw_valid``, ``xrsp_cw_entry``, ``xrsp_cw_codes``
     - in
     - 1, 5, 24
     - train of an entry's clockwise snoop
   * - ``xrsp_ccw_valid``, ``xrsp_ccw_entry``, ``xrsp_ccw_codes``
     - in
     - 1, 5, 24
     - train of an entry's counter-clockwise snoop
   * - ``xdin_valid``, ``xdin_entry``, ``xdin_beat``, ``xdin_kind``, ``xdin_data``
     - in
     - 1, 5, 1, 2, 256
     - incoming beat; kind 0 MEM_DATA, 1 OWNER_DATA, 2 WB_DATA
   * - ``xdout_valid``, ``xdout_dest``, ``xdout_tag``, ``xdout_kind``, ``xdout_beat``, ``xdout_dir``, ``xdout_data``
     - out
     - 1, 5, 8, 3, 1, 1, 256
     - outgoing beat, with its kind as in the data header. A reply goes to the requester (``xreq_source``, ``xreq_tag`` and ``xreq_dir`` of its request). A MEM_WRITE goes to ``cfg_mem_stop`` in direction ``cfg_mem_dir``, with the bank's entry in ``xdout_tag[4:0]`` and zeros above, and the spine puts in the bank number. COMPLETE and RETRY carry zero data
   * - ``xdout_ready``
     - in
     - 1
     - the beat is inserted at this edge; a beat moves at an edge where valid and ready are both 1. A beat that is not taken stays offered, except that when the bank holds a waiting beat of the other direction, the oldest such beat replaces it at the next edge and the refused beat waits. The beats of one direction leave in the order in which the bank read them. While it holds a waiting beat, the bank offers one at every edge, after a refused beat too
   * - ``xcred_valid``, ``xcred_entry``
     - out
     - 1, 5
     - a retired entry, one-cycle pulse loaded at the retiring edge
   * - ``cfg_stop_id``, ``cfg_mem_stop``, ``cfg_mem_dir``
     - in
     - 5, 5, 1
     - home stop, memory stop and its direction (0 cw, 1 ccw), which change only while the bank has no live entry
   * - ``cfg_error``
     - out
     - 2
     - one-cycle pulses: bit 0 stray beat or train, bit 1 protocol error. A pulse is in cycle c + 2 for a beat or train presented in cycle c, and for the error of a cancelled write-back it comes together with the credit pulse of its retire
   * - ``bank_idle``
     - out
     - 1
     - 1 when in the cycle before the bank held no live entry, no transfer in its input registers and no credit or error pulse, and 1 from the first edge of a reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan shift enable, which also opens the root clock gate, and the bank's two chains (``scan_out`` is 0 in the RTL)

Bank reset
~~~~~~~~~~

``bank_rst`` is synchronous and active high, and its minimum length is one cycle. At every edge that ends a cycle in which it is 1, the bank frees every entry and clears its port registers, its output buffer and its retire and reply choices. From the first such edge ``xdout_valid``, ``xcred_valid`` and ``cfg_error`` are 0 and ``bank_idle`` is 1. The root clock gate passes the clock while ``bank_rst`` is 1, so one cycle is enough whatever the bank was doing. A transfer presented in a cycle in which ``bank_rst`` is 1 is dropped, and ``xdout_ready`` is ignored. A transfer presented in the first cycle with ``bank_rst`` at 0 is taken. The line and header SRAMs keep their contents, and no entry reads a row before its own request or beats have written it.

The spine loads every ``bank_rst`` from the same register stage as its own reset, so each bank is in reset in cycles F1 + 2 to E0 + 1 of `Reset`_, together with the sequencer, whose free vectors then show every entry free. A bank is never reset alone.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - cycle
     - buffered RD_SHARED
     - credit return
   * - 0
     - request in the ring-stop input register, ordered
     - entry live in the bank for the last cycle, retiring
   * - 1
     - request in the spine's register for the bank (``xreq_valid``)
     - credit in the bank's credit register (``xcred_valid``)
   * - 2
     - request in the bank input register, compared and linked, header written, hit on a buffered line
     - entry free in the sequencer's free vector, can be ordered again
   * - 3
     - line SRAM read of beat 0
     - 
   * - 4
     - line SRAM read of beat 1
     - 
   * - 5
     - beat 0 on ``xdout``
     - 
   * - 6
     - beat 1 on ``xdout``
     - 

Each row gives what the registers hold in that cycle. Each beat enters the lane output register at the edge that ends its cycle on ``xdout``, and the retiring entry is cleared and its credit loaded at the edge that ends cycle 0. At the bank's ports, beat 0 is on ``xdout`` four cycles after ``xreq_valid``.

The latency of a buffered RD_SHARED counts from the edge that loads the ordered request into the ring-stop input register to the edge that loads its last beat into the ring-stop output register: 7 cycles without contention, against 9. The credit return counts from the edge that clears the entry to the first edge that can load a request for it into the sequencer's output: 2 cycles, against 4.

Each of the following is contention, which delays a reply without changing its content:

* an incoming beat, which takes the bank's single-port line SRAM in the cycle after its capture and makes a read wait
* a transfer of the same bank that started ahead of the reply
* a data slot that is not free at the bank's tap
