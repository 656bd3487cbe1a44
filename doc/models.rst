Protocol models
===============

The ordering and coherence rules of the home agent are checked by three Murphi models in ``model/``, run by ``make model`` with rumur. The message model holds the home, the stops' caches, the memory stop and the ring's order, and checks the outcomes of the interface specification against every interleaving of a few requests to one line. The bank pipeline model holds one tracker bank cycle by cycle with its tables, and checks that the bank keeps the chain order and returns the newest line under every timing of trains, beats and output stalls. The claims model holds two neighbouring homes and the response slots that pass them, and checks the response-slot claims. Each model is written at the smallest size at which requests collide. Each protocol or bank rule that the specification leaves open, or that the models found wrong, is a constant in the model file, so a run with one rule taken out shows the failure that the rule prevents.

Message model
-------------

Contents
~~~~~~~~

The model holds one home with one bank, one line, the memory stop and two or three caching stops. One of the stops stands for the home's own core. Its snoop and its replies travel through the ring like those of any other stop, so in this model it behaves as the others do.

Every stop is covered by exactly one snoop direction, its replies use that direction, and the memory writes use the memory stop's direction. The ring's order from the home is therefore one queue per stop: snoops, replies and memory writes enter it in the order in which they enter the lane output register, and the stop takes them in that order. Messages from a stop to the home (owner beats, writer beats, memory beats) form one queue per stop. A sender waits while the queue it needs is full, as an insertion waits for an empty slot and the sequencer waits for room in the snoop queues. Stops always take their messages, so the queues always drain. This is the property that the rsv slots give the real ring (see `Cases outside a single home`_).

A request on the ring is taken by the home only when an entry is free, and otherwise waits, which stands for bouncing. Ordering and the arrival compare are separate steps, with up to two requests ordered and not yet compared, the depth of the two-cycle path from the sequencer to the bank. The 3-cycle hold of a write-back is modelled by its effect: a write-back whose last memory-write beat was sent while requests were between ordering and compare retires only after those requests have been compared. The home reads an entry's answers once every stop has answered its snoop, which stands for the arrival of both trains.

A line is one beat with one of two values. A write in a modified copy changes the value, and a ghost variable holds the latest value written. The beat order within a line is checked by the bank pipeline model.

Home rules
~~~~~~~~~~

The home follows the Tracker banks section of the interface specification, which contains the three changes of `Findings`_. The chain search, the buffered read, the owner beat replacing a memory beat, the cancelled write-back and the retire conditions are as specified.

Stop rules
~~~~~~~~~~

The model's stops keep rules S1 to S7 of *Porlock-HA interface*, section Rules kept by the stops, which were the simplest rules found with which the model passes. The model adds one rule of its own.

.. list-table::
   :header-rows: 1

   * - rule
     - behaviour
   * - S8 slot order
     - The model lets a reply beat and a snoop that enter the lane output register in the same cycle reach the stop in either order, so no order within one slot is required of a stop.

Rule S7 for an UPGRADE that lost its copy holds only with the outcome of finding F1. With the outcome table as first written, the stop cannot know its outcome when a later snoop passes it.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - At most one stop holds O or M, and a stop in M holds the only copy.
   * - data
     - Every copy in S, O or M holds the latest value written. Every data reply carries the latest value when it leaves the home. A read that is older in the order than a writer already granted carries the value at the writer's grant. With all entries free, no queue busy and no O or M copy, memory holds the latest value.
   * - order
     - A chain predecessor is live. A stop gets its reply only after its own snoop, an owner beat only from the stop named owner, a writer beat only from the writer of an uncancelled write-back. Any other message, a second answer, a beat or answer for a free entry and a full queue are errors.
   * - deadlock
     - At any point the stops may stop sending requests and writing. Every path must then end in a state with all requests complete, no promised line, all queues empty and all entries free. A state with no move that is not such a state is reported as a deadlock.

Cover points make a run fail when a case is never reached. They include the buffered read, the buffered read through an older read, the read that takes the line of an upgrade, an owner beat followed by a memory beat of the same entry, the cancelled write-back, the write-back held for a request in flight, and each UPGRADE outcome.

Bank pipeline model
-------------------

Contents
~~~~~~~~

The model is one bank, cycle by cycle, with the spine's sequencer, its register stage to the bank, the free vector and the credit path in front of it. A state is the set of registers during one cycle, and one rule firing is one clock edge. The ring's inputs for a cycle are chosen first: at most one train in each direction, one beat, a new request or none, and the value of ``xdout_ready``.

.. list-table::
   :header-rows: 1

   * - table
     - content
   * - CAM
     - valid and line of every entry
   * - chain
     - predecessor of every entry, youngest flag per entry
   * - source
     - for a read, the entry whose buffered line it takes, or none; for a write-back or UPGRADE, the line its followers take if it turns out cancelled
   * - collector
     - both train flags, owner named, requester's code
   * - beats
     - arrived flags per entry and beat for memory, owner and writer beats
   * - line SRAM
     - one row per entry and beat, single port
   * - reply
     - beats loaded into the output register, reply sent, memory-write beats sent, cycles since the last memory-write beat
   * - output
     - the transfer in progress (entry, kind, rows, next beat) and the ``xdout`` register
   * - spine
     - free vector, ordered request, bank input register, credit register

The ring side is abstract. Trains of one direction return in ordering order, as their fixed R requires. Memory, owner and writer beats arrive in any order, at any time after the request has reached the bank, which covers a beat that passes the bank once and returns after a rotation. Whether an owner is named, and each requester's code, follow from a ghost owner flag kept in ordering order. Values follow a ghost logical value that a new owner changes. A read's memory beats carry memory as it stood when its snoop could first leave the lane (cycle n + 1 for a request ordered in cycle n). A memory-write beat changes memory at the edge at which it is handed to the lane, and a snoop in the same slot is taken to reach memory first, which is the worse order.

Timing
~~~~~~

The model keeps the timing of the Bank pipeline section of the interface specification. A request ordered in cycle n is compared in cycle n + 2. A captured beat or train is used in the cycle after capture. A retire in cycle c loads the credit register at edge c + 1 and frees the entry in the sequencer for cycle c + 2. A buffered read found in the arrival cycle reads beat 0 in the next cycle, so the read of the specification's table takes 7 cycles from ordering to the last beat in the lane output register. The only stalls are those the specification states: a captured beat has the SRAM port, the output register holds its beat until ``xdout_ready``, and one entry retires per cycle.

Bank rules
~~~~~~~~~~

The specification names the outcome but not the tables behind it. The model uses these rules.

.. list-table::
   :header-rows: 1

   * - rule
     - behaviour
   * - B1 arrival
     - The arriving request links behind the live entry of its line with the youngest flag, unless that entry retires in the same cycle, and takes the youngest flag. Its source is inherited from that entry: an RD_SHARED passes on its own source, an RD_OWN passes on none, a write-back or UPGRADE passes on itself. An entry retiring in the arrival cycle is neither a link nor a source.
   * - B2 source update
     - In the edge at which an entry is found cancelled (a write-back whose requester's code is not OWNER, an UPGRADE whose requester's code is NONE with no owner named), every source naming it, the arriving request's included, takes its source instead. Two such entries can resolve in one cycle, one per train. An UPGRADE found with code SHARED, and an entry that retires, leave the sources that name them at none.
   * - B3 retire block
     - An entry does not retire while it is named as source by a read that has not sent its reply, or by a write-back or UPGRADE that is not yet known to hold a line or to be cancelled.
   * - B4 reply
     - A read with a source replies once both beats of the source are written, an RD_OWN only after both of its own trains as well. A read without a source replies after its predecessor has retired and its trains are in, from the owner's beats when an owner is named and from memory's otherwise.
   * - B5 memory write
     - A write-back, or an UPGRADE that writes its owner's line, sends its MEM_WRITE beats once both trains are in, its predecessor has retired and both beats are written.
   * - B6 line SRAM
     - A captured beat is written in the cycle after capture and holds the port for that cycle. A memory beat whose row already holds an owner beat is not written. A read is issued only in a cycle without a write, when the output register is empty or is handed to the lane in that cycle.
   * - B7 output
     - One transfer at a time, both beats back to back. The lowest-numbered entry with work goes first. COMPLETE and RETRY need no SRAM read.
   * - B8 retire
     - The lowest-numbered entry that can retire does so. A memory-writing entry retires at the earliest in the cycle whose ending edge is 3 edges after the edge at which its last MEM_WRITE beat entered the lane output register.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - order
     - Every chain link names the next older live entry of the same line, an unlinked entry has no older live entry of its line, and the youngest flag is set on exactly the newest entry of each line. A live entry was allocated by the sequencer and is not in its free vector. A source names a live, older write-back or UPGRADE that holds or may hold a line.
   * - data
     - Every DATA_SHARED or DATA_OWN beat handed to the lane carries the value of the line at the read's place in the order.
   * - retire
     - No entry retires while a train or beat for it is still due or sits in an input register, nor ahead of an older live entry of its line. A train or beat for a free entry, or of a kind its entry does not expect, is an error.
   * - drain
     - Once every train and beat has been delivered, with no stall and no new request, the bank is empty within 16 cycles.

Response-slot claims model
--------------------------

Contents
~~~~~~~~

The model holds two homes on neighbouring stops, cycle by cycle, with the counter-clockwise response slots that carry the trains of their clockwise snoops. A slot passes home 1 and two cycles later home 0, and a clockwise snoop of home 0 passes the output of home 1 two cycles after it leaves. The counter-clockwise snoops use the other lane with the roles of the two stops exchanged, so one direction stands for both. One rule firing is one clock edge. In it each home may order a request, sends its oldest waiting snoop when the request slot at its output is empty and it holds the return slot of that cycle, and handles the slot that passes it by rules 1 to 3 of *Porlock-HA interface*, section Response-slot claims. Waiting, active, stuck, held and train due are counted as that section defines them, from the home's state before the pass. A home knows which slots it holds from its own record of its passes, which reset clears, so a claim that names its own stop after a reset is free to it.

The request slots are abstract. The one rsv position is empty at home 0, and empty at home 1 unless it carries home 0's snoop. Every other request slot at either output is empty in every cycle, full in every cycle, or either in each cycle, by the setting ``REQUESTS``. Either home can be reset once per run, in any cycle. Reset clears the home's records and queue, and for 12 cycles, longer than any train of the model takes, the home passes every claim unchanged and drops the trains that reach it. At the start any slot can carry a claim of either home or one that names no stop, as after power-up. One configuration lets ``CLAIM_LIMIT`` of either home be written between 2 and 1 at any edge.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - chip
     - model
   * - stops
     - 24
     - 3
   * - response slots per lane, and cycles per rotation
     - 48
     - 6
   * - ``R_CW`` of home 0 and home 1
     - 8 to 63, 48 at reset
     - 6 and 6, 3 and 3, 4 and 4, 3 and 4
   * - ``CLAIM_LIMIT``
     - 1 to 48, 48 at reset
     - 2 on each home, written to 1 in one configuration
   * - snoop queue places
     - 8
     - 2, and 4 in one run
   * - active window, stuck window, drain bound
     - 48, 96, 95 cycles
     - 6, 12, 11 cycles
   * - reset length
     - 320 cycles
     - 12 cycles
   * - rsv positions per lane
     - at least one
     - one

Two homes on neighbouring stops keep the case of review row DR-14. With equal R, a snoop of home 1 in cycle t and one of home 0 in cycle t + 2 expect their trains in the same slot, and the stops that both snoops cover would have to answer both in it. A cover point requires the model to reach this cycle with the claim in the way: home 0 has a snoop waiting and an empty request slot, and its return slot carries home 1's claim and a train of home 1. The third stop is needed because the return slots that the two homes need for one rsv request slot lie four slots apart, which on a ring of two stops is the same slot and on the chip never is.

The specification gives its windows in rotations, and they scale with the ring. R is taken from each of the three ranges that the rules treat differently. An R of at most a rotation less 3 (45 on the chip) leaves no pass of the return slot between a snoop and its train. A rotation less 2 (46) puts that pass in the cycle of the snoop, and longer R up to 63 put one pass between them, in which the train is due. R of 6 stands for the reset value of 48.

A limit of 2 is the smallest at which a home can hold a slot that it cannot use beside one that it can, and the two limits together (4) stay within a rotation (6), the condition under which the specification expects every home to reach its limit. Two queue places are the smallest with which a request is ordered at all, since ordering needs two free places, and they let each home send the one snoop that two trains in one slot need. With two places a home sends at most one snoop in three cycles, so the wait is also checked with four, the smallest queue with which a home sends in every cycle.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - two trains
     - When home 0 reads its train from a slot, home 1 did not read a train from that slot in its pass two cycles earlier.
   * - claims
     - A slot that a home holds carries its claim, and a home holds at most ``CLAIM_LIMIT`` slots. No train of a home from before its reset arrives after the reset.
   * - stale claims
     - One rotation after the start, and one rotation after a reset ends, no slot carries a claim that names no stop or names a home that does not hold it.
   * - drain
     - A home whose last snoop waited in cycle u holds no slot after its pass in cycle u + 11 (u + 95 on the chip, paragraph Draining of the specification).
   * - wait
     - A home that has a snoop waiting sends one within ``WAIT_BOUND`` cycles. Snoops leave in order from a queue of at most four, so this bounds the wait of every snoop, and a home can be stuck for at most ``WAIT_BOUND`` less 12 cycles.
   * - progress
     - On a ring full of requests, never ``PROGRESS_BOUND`` cycles in a row pass in which a snoop waits and none is sent.

The waits are checked by counters and invariants, not by rumur's liveness property. That property asks only that a good state can be reached from every state, which the model's requesters always allow by stopping, and in a trial on this model its proof pass had not finished after two minutes. Deadlock detection finds only states without a move, and the clock rule always moves. A bounded wait is the stronger property. A wait without bound shows as a trace that exceeds every bound and repeats a state, as in finding F5.

Results
~~~~~~~

Runs were made with ``make model-claims``, which ``make model`` also runs, on the project's build machine with 2 threads (1 for ``claims_full_ring``, so that its trace is always the same), shared with other work. The target took 6 min 46 s.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - states
     - time
     - result
   * - ``claims``
     - R 6, any request slots, one reset, start claims
     - 2,670,929
     - 55 s
     - no error
   * - ``claims_r3``
     - as ``claims``, R 3
     - 1,623,146
     - 35 s
     - no error
   * - ``claims_r4``
     - as ``claims``, R 4
     - 1,848,442
     - 40 s
     - no error
   * - ``claims_r3_r4``
     - as ``claims``, R 3 on home 0 and 4 on home 1
     - 1,757,925
     - 37 s
     - no error
   * - ``claims_limit_write``
     - R 6, any request slots, limit writes, no reset, no start claims
     - 3,841,180
     - 122 s
     - no error
   * - ``claims_wait``
     - R 6, other request slots empty, wait below 8
     - 128,803
     - 2 s
     - no error
   * - ``claims_wait_r3``
     - as ``claims_wait``, R 3, wait below 17
     - 64,052
     - 1 s
     - no error
   * - ``claims_wait_r4``
     - as ``claims_wait``, R 4, wait below 22
     - 116,389
     - 2 s
     - no error
   * - ``claims_wait_queue4``
     - as ``claims_wait``, 4 queue places, wait below 25
     - 2,140,046
     - 61 s
     - no error
   * - ``claims_full_ring_progress``
     - R 6, all other request slots full, progress below 51
     - 22,694
     - 0 s
     - no error
   * - ``claims_full_ring``
     - R 6, all other request slots full, wait below 48
     - 36,481
     - 1 s
     - wait exceeded (F5)

No train of one home ever shares a slot with a train of the other, under any request traffic, with a reset of either home in any cycle and with any claims left at the start. The bounds of the wait and progress runs are the smallest that pass. A bound one lower fails in each, in runs made by hand outside the target. With no other requests on the ring and R of a rotation, a snoop therefore waits at most 7 cycles, a rotation and one cycle, against the largest wait for a first slot of one rotation that the specification gives (paragraph Stuck homes). With R of 3 or 4, or with a neighbour that sends in every cycle, a home can be stuck before it finds a slot that it can use, and waits up to 16, 21 and 24 cycles. On a ring full of requests both homes together never go more than 50 cycles without a snoop leaving, but one home can wait for good (F5).

Each claim rule taken out is found.

.. list-table::
   :header-rows: 1

   * - rule taken out
     - run
     - states
     - error found
   * - a snoop is sent only with its return slot held
     - ``claims_send_unheld``
     - 340,167
     - two trains in one response slot
   * - a held slot is kept while a train is due (R 3 and 4)
     - ``claims_release_due``
     - 136,564
     - two trains in one response slot
   * - a stuck home releases its slots (full ring)
     - ``claims_stuck_keeps``
     - 3,119
     - no home sends for 51 cycles
   * - a claim that names the home's own stop is free to it
     - ``claims_own_claim_kept``
     - 24,549
     - stale claim left a rotation after a reset

Keeping a slot while its train is due is needed in the model only when the homes' R differ. With equal R, a slot that a home releases in the pass before its train arrives reaches the other home too late for a train in the same rotation, and with the rule taken out, runs made by hand at R 3, 4 and 6 find no error. With R 4 on home 1 and 3 on home 0 (46 and 45 on the chip), a stuck home 1 sends in the cycle of its pass and releases the slot in that pass, and home 0 takes it two cycles later and sends a snoop whose train falls in the same rotation. With limit writes the run with the rule taken out did not finish within 5 minutes.

Left out
~~~~~~~~

The model leaves out the other 22 homes with their claims and their snoops in the request slots, claims left at power-up that name another stop, the counter-clockwise lane (it is the same with the stops exchanged), and the coupling of the two directions through the room that ordering needs in both snoop queues. Configuration responses, which can take an empty request slot only when no snoop is ready, are left out. The answering stops and the codes are not modelled, so the loss of the other home's trains that pass a home in reset, which the Reset section of the specification implies, is not checked. A reset of both homes in one run was not tried. Resets together with limit writes, and a queue of 4 with request traffic, did not finish within 5 minutes and are not run. The wait bounds hold for the model's ring of 6 slots. The bounds on the chip are not derived.

Sizes and results
-----------------

Runs of the message and bank pipeline models were made on the project's build machine with 4 threads, shared with other work. With the runs of the next section they take about 16 minutes of ``make model``, and the claims runs add about 7 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``messages``
     - 2 stops, memory stop, 3 entries, one line, one beat, 2 values
     - 19,100,444
     - 208 s
     - no error
   * - ``messages_three_stops``
     - 3 stops, memory stop, 2 entries, one line, one beat, 2 values
     - 11,888,140
     - 213 s
     - no error
   * - ``bank_pipeline``
     - 2 entries, 2 beats, one line, all kinds, output stalls
     - 3,196,319
     - 21 s
     - no error
   * - ``bank_two_lines``
     - 2 entries, 1 beat, two lines, all kinds, output stalls
     - 6,953,293
     - 49 s
     - no error
   * - ``bank_chain``
     - 3 entries, 1 beat, one line, no UPGRADE, output stalls
     - 20,724,733
     - 216 s
     - no error

The full bank model (3 entries, 2 beats, all kinds) did not finish within 15 minutes, and two lines with 2 beats did not finish within 10 minutes, so the bank is run in three cut-down configurations. ``bank_pipeline`` covers the two beats of a line, the UPGRADE outcomes and the output stalls with two entries of one line. ``bank_two_lines`` adds a second line, so the CAM compare can miss, with one beat per line. ``bank_chain`` covers chains of three entries with one beat per line and without UPGRADE. No configuration has three entries together with two beats or with UPGRADE. The longest drain seen in ``bank_pipeline`` is 11 cycles (the run with a 10-cycle bound fails).

The message model holds one line. Left out of the message and bank pipeline models: configuration requests and quiet writes, resets, the hash and the other banks, the header SRAM's contents (only the reply's routing reads them), the response-table timing, and more than one home. Because the stops keep the rules, neither model sends what the Errors section counts as a protocol error (an OWNER code from a stop other than the writer on a write-back's train, an owner's beat for a write-back, writer's beats followed by a code other than OWNER), so the retire and counting of those cases are left to the testbench. The message model's home asserts that no owner's beat for a write-back and no unexpected writer's beat arrives. What a home in reset passes on is a matter of the ring and of other homes, and is left out with the resets.

Findings
--------

F1 An UPGRADE that lost its copy cannot answer later snoops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the table as written, an UPGRADE whose requester answered NONE completes with DATA_OWN when a train names an owner and with RETRY otherwise. The requester knows only its own code, so when a later snoop passes it before its reply it cannot know whether it will own the line. Both answers fail.

Answering NONE (run ``as_written_stale_upgrade``): B holds the line shared. RD_OWN from A (or UPGRADE from A, when A shares the line too) is ordered and invalidates B's copy while B's UPGRADE is still on the ring. A gets the line and writes. B's UPGRADE is ordered, A answers OWNER, sends its beats and goes to I. A sends RD_SHARED, which is ordered, and its snoop passes B before B's reply. B answers NONE. B's entry completes with DATA_OWN and A's beats, and A's read, which names no owner, returns memory's old line.

Answering OWNER (run ``as_written_stale_upgrade_owner``): B holds the line shared and its UPGRADE is on the ring. RD_OWN from A is ordered and invalidates B. A gets the line, sends WR_BACK, which is ordered, and then RD_SHARED. B's UPGRADE is ordered between the two, so no owner is named and B gets RETRY. B has promised its line to A's read, and A's read waits for owner beats that never come (deadlock).

Change: an UPGRADE whose requester's code is NONE always completes with RETRY. When a train names an owner, the owner has already given up the line, so the home writes the owner's two beats to the memory stop as it does for a write-back, and holds the entry for the 3 cycles that a write-back holds. For the chain search such an entry is a write-back: it holds the owner's line when an owner is named and is cancelled otherwise. The requester then knows its outcome at its own snoop (rule S7). The review case of two upgrades a cycle apart (DR-3) still completes correctly: the second requester gets RETRY, the first one's written line goes to memory, and the second requester's RD_OWN returns it. The outcome table and the chain search of the interface specification now state this change.

F2 A buffered RD_OWN must wait for its trains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``as_written_buffered_own``: B writes the line back, RD_SHARED from A is ordered next and takes the write-back's line, and RD_OWN from B is ordered after it. B's RD_OWN finds the write-back through A's read and replies at once with DATA_OWN. B is then a writer while A, which has not yet seen B's snoop, still holds its S copy.

Change: an RD_OWN that takes a buffered line replies only after both of its trains are in. The DATA_OWN grants a write, and only the trains show that every other copy has been invalidated. The 9-cycle bound of the buffered read applies to RD_SHARED. The buffered read of the interface specification now states this.

F3 A line source must outlive a search that has not ended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``as_written_open_search``: entry W holds a line for memory, a write-back C behind it has not yet got its trains, and RD_SHARED R behind C. R's search rests on C, so no read "still has to take" W's line, and W retires. C then turns out cancelled, R's search passes it and finds no line, and R returns memory's beats, which were read before W's memory write arrived.

Change: an entry does not retire while a read that has not sent its reply can still reach it, that is while the read's search rests on it or on a younger write-back or UPGRADE whose outcome is still open. In the bank this is rule B3. The retire conditions of the interface specification now state it.

F4 The write-back hold of 3 cycles has no spare cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``bank_dr2`` (hold of 2 cycles): the last MEM_WRITE beat of a write-back is handed to the lane in cycle 9 and enters the lane output register at edge 10. RD_SHARED ordered in cycle 9 arrives in cycle 11, the write-back retires in that cycle, the read is not linked, and its snoop can share the lane slot of the beat. With the snoop taken first at the memory stop, the read returns beat 0 new and beat 1 old. With 3 cycles the write-back is still live in cycle 11 and the read takes its line. The hold of 3 is therefore exact when the memory stop's order within one slot is left open, and 2 would do only if the memory stop took the data field before the request field.

F5 A stuck home can wait for good on a ring full of requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``claims_full_ring``, with the claim rules as specified: one rsv position, ``CLAIM_LIMIT`` of 2 on both homes and every other request slot full, so each home can send only in the rsv slot and only while it holds that cycle's return slot. Home 1 becomes stuck, releases its two slots at their next pass (rule 1) and takes the next free ones (rule 2), so its claims walk around the ring. Home 0 orders one request every three rotations. Its snoop takes the rsv slot in the one rotation in which home 1 holds the return slot of home 1's rsv cycle, and reaches home 1's output in that cycle, so home 1 cannot send. After 18 cycles every register and claim is as before, and home 1's snoop never leaves. The loop is written out cycle by cycle in ``tests/cases/claims_counterexample_1.txt``.

The specification first stated in section Deadlock freedom that each home's snoop queues always drain and that snoops wait without bound only when the limits add up to more than a rotation; here they add up to 4 of 6. The section now names this case, a busy home upstream that fills the rsv slots, and the design review carries it as DR-31. The ring as a whole does not stall (run ``claims_full_ring_progress``), and the release of a stuck home is what keeps it moving (run ``claims_stuck_keeps``). The claim rules are left as specified, and the case is open.

Review cases
~~~~~~~~~~~~

Every fix of the review is taken out in one run, and each run must find an error.

.. list-table::
   :header-rows: 1

   * - case
     - runs
     - fix taken out
     - error found
   * - DR-1
     - ``messages_dr1``, ``bank_dr1``
     - a read retires before memory's beats
     - stray memory beat; entry retires with a beat still due
   * - DR-2
     - ``messages_dr2``, ``bank_dr2``
     - no hold, or 2 cycles
     - reply with an old value
   * - DR-3
     - ``messages_dr3``
     - an UPGRADE that names an owner gets COMPLETE
     - COMPLETE to a stop without a copy
   * - DR-6
     - ``messages_dr6``, ``bank_dr6``
     - the search stops at a read
     - reply with memory's old line
   * - linked read after a new owner
     - ``messages_new_owner``, ``bank_new_owner``
     - the search passes RD_OWN and UPGRADE
     - reply with the old buffered line
   * - cancelled write-back
     - ``messages_cancelled``, ``bank_cancelled``
     - the search stops at a cancelled write-back
     - reply with memory's old line
   * - beat kind
     - ``messages_beat_kind``, ``bank_beat_kind``
     - a memory beat replaces an owner beat
     - reply with memory's old line
   * - arrival compare
     - ``bank_retiring_match``
     - an entry retiring in the arrival cycle is matched
     - link to a free entry
   * - open search
     - ``bank_open_search``
     - a pending write-back does not hold its source
     - reply with memory's old line
   * - DR-14
     - ``claims_send_unheld``, ``claims_release_due``
     - a snoop sent without its return slot held, a slot released while a train is due
     - two trains in one response slot
   * - DR-14 stuck homes
     - ``claims_stuck_keeps``
     - a stuck home keeps its slots
     - no home sends for 51 cycles on a full ring
   * - DR-14 reset
     - ``claims_own_claim_kept``
     - a claim naming the home's own stop is not free after its reset
     - stale claim left a rotation after the reset

Cases outside a single home
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two homes' response trains in one response slot cannot occur in a model of one home, because the slot a train uses follows from each home's R and snoop cycle. The claims model checks it with two homes (`Response-slot claims model`_). The memory stop's matching of memory-write beats by source stop and tag is likewise a matter of two homes, and the model matches by entry alone. Snoops starved by requests for one home are outside the model too: its stops always take their messages, which is what the rsv slots are meant to guarantee, so the model shows that the protocol has no deadlock given that guarantee. Finding F5 shows a case in which the rsv slots do not give it.

Bench cases
-----------

Each counterexample is a directed bench test. Cycle 0 is the ordering cycle of the first request named, stops are S1 to S3 with the memory stop M, and "trains in" means both trains have been captured.

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - expected
   * - stale upgrade, later read (F1)
     - S1 and S2 hold X shared. Cycle 0 UPGRADE X from S1, cycle 1 UPGRADE X from S2. S1 answers S2's snoop OWNER, gets COMPLETE, writes X and sends its beats to S2's entry. RD_SHARED X from S1 is ordered before S2's reply leaves.
     - S2 gets RETRY. The home sends S1's two beats to M as MEM_WRITE. S1's read returns S1's written line. S2's next RD_OWN returns it too.
   * - stale upgrade, no owner (F1)
     - S2 holds X shared with UPGRADE X on the ring. RD_OWN X from S1 at cycle 0. After DATA_OWN, WR_BACK X from S1, then S2's UPGRADE, then RD_SHARED X from S1, a cycle apart.
     - S2 gets RETRY and sends no beat. S1's read returns the line of S1's write-back. No entry waits for owner beats.
   * - buffered RD_OWN (F2)
     - S1 holds X modified. Cycle 0 WR_BACK X from S1, cycle 1 RD_SHARED X from S2, cycle 2 RD_OWN X from S3.
     - S2's DATA_SHARED has its last beat in the lane output register by cycle 8. S3's first DATA_OWN beat leaves only after S3's trains are in, and after S2 has answered S3's snoop.
   * - open search (F3)
     - S2 holds X modified with WR_BACK X on the ring. Cycle 0 RD_OWN X from S1 (S2 sends owner beats). S1 writes. WR_BACK X from S1, then S2's WR_BACK, then RD_SHARED X from S3, a cycle apart, with S2's WR_BACK trains delayed by the largest R.
     - S2's write-back is cancelled and sends no MEM_WRITE. S3's read returns S1's written line from S1's write-back, which retires only after that reply.
   * - write-back hold (F4, DR-2)
     - WR_BACK X whose last MEM_WRITE beat is handed over (``xdout_valid`` and ``xdout_ready``) in cycle h. RD_SHARED X ordered in each of cycles h − 2 to h + 2 in separate runs.
     - The write-back does not retire before cycle h + 3. Reads ordered up to cycle h are linked and return the write-back's line. Later reads return the same line from memory.
   * - DR-1
     - RD_SHARED X from S1 with an owner at S2 two stops away and M twelve stops away. The owner's beats and both trains arrive before memory's beats. Entry e is ordered again for RD_SHARED Y from S3 as soon as its credit returns.
     - Entry e retires only after memory's two beats. S3 gets line Y, and the stray counter stays 0.
   * - DR-3
     - S1 and S2 hold X shared. Cycle 0 UPGRADE X from S1, cycle 1 UPGRADE X from S2. S1 writes X after COMPLETE.
     - S2 gets RETRY (not COMPLETE), M receives S1's line, and S2's following RD_OWN returns it.
   * - DR-6
     - S1 holds X modified. Cycle 0 WR_BACK X from S1, cycle 1 RD_SHARED X from stop 10, cycle 2 RD_SHARED X from stop 14.
     - Both reads return the write-back's line, the second without waiting for the first to retire.
   * - linked read after a new owner
     - S1 holds X modified. Cycle 0 WR_BACK X from S1, cycle 1 RD_OWN X from S2, cycle 2 RD_SHARED X from S3. S2 writes X after DATA_OWN.
     - S3's read waits for S2's entry to retire, names S2 owner, and returns S2's written line.
   * - cancelled write-back
     - S2 holds X modified with WR_BACK X on the ring. RD_OWN X from S1 takes the line, S1 writes, then cycle 0 WR_BACK X from S1, cycle 1 S2's WR_BACK, cycle 2 RD_SHARED X from S3.
     - S2 answers NONE to its own snoop and sends no beats. S3 returns S1's written line. No protocol error is counted.
   * - beat kind
     - RD_SHARED X with an owner named. Beats arrive as owner 0, memory 0, memory 1, owner 1, and in a second run as memory 0, owner 0, owner 1, memory 1.
     - The reply carries both owner beats in both runs.
   * - arrival in the retire cycle
     - A request for X reaches the bank in the cycle in which the only live entry of X retires.
     - The request is not linked, takes no buffered line, and its reply follows its own trains. The retired entry's credit is returned.
