ha_bank placement time
======================

Global placement ran timing-driven and routability-driven. The routability rounds never met their target, because the estimate stays high along the dense pin edge, and each round went back to its snapshot::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1451
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

Run 3 took 7 such rounds and run 7 took 14, so global placement took 155 s and 268 s, and the landing run 12 min 51 s. A global route of placements made with and without the rounds showed no overflow in either. Routability-driven placement is now off (``GPL_ROUTABILITY_DRIVEN = 0``) and placement stays timing-driven.

=====  ===========  ==============  ============  ===========  ========  ====================
run    routability  global place.   landing run   WNS (ps)     TNS (ps)  global route
=====  ===========  ==============  ============  ===========  ========  ====================
3      on           155 s           11 min 0 s    +20.1        0         no overflow
7      on           268 s           12 min 51 s   +19.1        0         not run
8      off          143 s           8 min 29 s    +32.6        0         no overflow, 24.5%
=====  ===========  ==============  ============  ===========  ========  ====================

Runs 7 and 8 had newer RTL than run 3 (23,908 and 23,701 synthesized cells), and other jobs shared the machine, so the times vary by about a minute. Run 8 started from an empty build. Its figures: 50.0% placed utilization (53.3% projected after tree and repair), 3,482 scan flops in two chains of 1,741, SLVT 11.9% of cells, and worst paths of each kind:

=====================  ===========  =====  =============================================================
kind                   slack (ps)   depth  path
=====================  ===========  =====  =============================================================
input to register      +32.6        6      ``xdout_ready`` to ``u_entry.sent[3]``
register to register   +141.1       13     ``cw_entry[0]`` to ``u_collect.requester_code[63]``
register to output     +79.5        2      ``u_retire.xcred_valid`` to ``xcred_valid``
register to SRAM       +257.4       14     ``beat_entry[1]`` to the line SRAM's ``ce_in``
=====================  ===========  =====  =============================================================
