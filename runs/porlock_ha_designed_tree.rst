porlock_ha designed clock tree
==============================

The top's clock tree was built as a designed structure, ``TOP_CLOCK_TREE = designed`` (``flow/porlock_ha/tree_build.tcl`` before the tree step, ``tree_balance.tcl`` after it), on the placed top of the current RTL (main at ``5a4cc84``, with that build's bank views). The stock tree is that build's own tree stage on the same placement. Each designed variant ran ``make top-cts`` at 4 threads from the same ``place.odb``. The tree without the later hold steps was also rebuilt in scratch sessions, to read its arrivals before the ring input gates move. The stock tree stays the flow's default.

Structure
---------

A trunk of two drivers climbs the south channel from ``clk`` to the spine's centre (127.8, 124.5 µm). There one driver feeds two bank drivers, each placed beside its pair of bank clock pins, and a chain of delay stages ahead of the spine's root. The root drives an H-tree that halves the spine along its longer side down to 32 taps of 16 by 15.5 µm. The ungated registers of each tap's box are split into clusters of at most 16 by halving at the median, each behind a leaf driver at its centre, so that every ungated register sits exactly two stages below its tap. Every driver is a ``BUFx24_ASAP7_75t_L``. TritonCTS builds only the 161 gates' own trees (``-clk_nets``).

After the tree, ``tree_balance.tcl`` measures the arrivals at FF and places the rest by them.

* The bank's port registers see the edge 160.2 ps after the bank pin (the mean of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``). The delay stages are set so that the ungated registers meet that target. One stage was kept.
* The delay through a gate and its own tree does not depend on where the gate hangs, so each gate is hung on the node whose arrival plus that delay meets the same target. A gate hangs on a branch buffer beside an H-tree node, either directly (at most 4 a branch) or through a gate driver among its gates (at most 8 a driver), which keeps the H-tree's own nets loaded alike. The gates furthest off then move one at a time. A move that leaves the worst gate further off is taken back.

The stock flow's later steps follow unchanged: chains stitched leaf by leaf, the lanes' ring input gates moved up by their hold miss plus 30 ps, and hold repair. A gate driver that a moved gate leaves without loads is then removed. There was one, and the run before that removal, otherwise alike, took 2,234 hold buffers.

Arrivals and hold
-----------------

Arrivals are late arrivals in ps, read in one session for each corner with the flow's constraints and placement parasitics (``tree_report.tcl`` of the tree probe, and the same reading in the scratch sessions). The bank's port registers see the edge 143 to 176 ps after its clock pin at FF and 248 to 287 ps at SS, read on the bank's routed database with its SPEF. The "together" rows add those offsets to the pin arrivals and take the spread over the spine's 5,589 registers and the banks' port registers.

=================================  ===============  ===============  ===============  ===============
figure                             stock, built     stock, tree      designed,        designed, tree
                                                    stage            balanced         stage
=================================  ===============  ===============  ===============  ===============
spine registers, FF                321.4 to 371.7   291.2 to 373.6   256.1 to 294.9   234.3 to 300.0
bank clock pins, FF                166.8 to 183.6   166.8 to 183.6   110.0 to 110.4   110.0 to 110.4
together, FF                       309.8 to 371.7   291.2 to 373.6   253.0 to 294.9   234.3 to 300.0
spread together, FF                61.9             82.4             41.9             65.7
spine registers, SS                532.5 to 606.3   473.1 to 606.7   401.6 to 465.4   365.1 to 471.1
bank clock pins, SS                263.4 to 290.9   263.4 to 290.9   166.1 to 166.5   166.1 to 166.5
together, SS                       511.4 to 606.3   473.1 to 606.7   401.6 to 465.4   365.1 to 471.1
spread together, SS                94.9             133.6            63.8             106.0
mean spine arrival, FF / SS        347.1 / 567.9    343.3 / 561.6    274.2 / 431.5    274.8 / 430.3
worst clock pin slew, FF           \-               131.9            \-               48.1
worst clock pin slew, TT           \-               133.0            \-               49.2
worst clock pin slew, SS           \-               137.0            \-               54.1
hold buffers, tree stage           \-               2,686            \-               2,131
=================================  ===============  ===============  ===============  ===============

"Built" is the tree as its builder left it, before the chains are stitched again and the ring input gates move; "tree stage" is the step's result after hold repair.

The designed tree meets the skew aim of 50 ps at FF as built and balanced (41.9 ps against 61.9 stock), gives the four bank pins the same edge within 0.4 ps (16.8 ps stock), and lowers the mean insertion by 73 ps at FF and 136 ps at SS. At the tree stage, after the ring input gates move, the spread is 65.7 ps, because the lanes' ring input data registers are then 69 and 70 ps early. The worst clock slew moved from a bank pin (131.9 ps at ``u_bank3/clk``) to a lane gate's clock pin (48.1 ps).

The hold buffers fell by 21%, far from the aim of fewer than 1,000. Before repair, with the ring input gates moved, the misses were::

    tree hold scan_in       92 endpoints  worst   -36.0 ps
    tree hold other        309 endpoints  worst   -26.3 ps
    tree hold ring_input   211 endpoints  worst   -10.6 ps
    [INFO RSZ-0046] Found 1440 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2131 hold buffers.

The cause is the ring inputs, not the spread. A ring input has a minimum delay of 0 against the register nearest the mean arrival, and OpenSTA credits no common path between that reference and the capturing register (``clock reconvergence pessimism 0.0`` on those paths), so the 5% derates on both clock paths cost about a tenth of the insertion, 43 ps at SS. On a balanced variant with no gate moved, 529 ring input registers missed hold by up to 72.6 ps, 29 ns in all. Moving their gates up meets most of them but moves the misses onto the paths that those registers launch. After the moves, 458 crossbar beat registers (4.5 ns in all) and 78 lane registers (0.7 ns) missed, beside 267 ring inputs (1.3 ns) and 82 scan inputs (1.2 ns). The crossbar beat gates cannot follow them up, because the paths that their own registers launch have about 15 ps of hold slack, less than one level of the tree. The repair works to the flow's hold margin of 10 ps at both corners. A lower insertion helps only by a tenth of what it saves, and the bank's own 160 ps at FF, with the trunk to the bank pins, sets the spine's insertion.

Causes found on the way
-----------------------

Each try was read at the tree stage before the later hold steps.

* One driver for all four bank pins gave 128 ps of slew at FF (about 76 fF). Drivers at the centre, one for each pair, still gave 95 ps over their 31 µm of wire. Drivers beside each pair keep every pin's slew under 50 ps and the four arrivals within 0.4 ps.
* With the ungated registers left to TritonCTS below each tap, the taps' trees came out one to three levels deep, and the taps' registers saw the edge between 249 and 285 ps at FF. The leaf drivers of 16 registers brought them to 260 to 273 ps.
* Gates hung directly on H-tree nets loaded them unevenly (one node drove 58 gates, with 45 ps of wire delay), and taps under loaded nodes were 30 ps late. Branch buffers keep one short extra load on each node.
* Moving all gates at once in each round oscillated (worst gate 30 to 45 ps off after 12 rounds), since every move changes the load of its branch. One gate at a time, measured again after each move, converged to a worst gate of 22 to 25 ps. Full parasitics for each step took 846 s for 123 steps; estimating only the touched nets took 39 s for 131.
* A gate driver of a weaker cell, meant to give half-stage steps, made the spread worse (51.4 against 38.9 ps) and was dropped.

Global route
------------

The designed tree's tree stage went on to global route (ORFS step ``5_1_grt`` at 4 threads, 8 minutes), beside the stock build's own global route on the same placement. Setup is the flow's own timing at SS, hold the flow's at both corners after the step's repair.

===================================  ============  ============
figure at global route               stock         designed
===================================  ============  ============
overflow, every layer                0             0
routing resource used                28.77%        28.70%
worst setup slack (flow)             +54.3 ps      +58.2 ps
hold after repair (flow)             +10.0 ps      +10.0 ps
hold buffers added at global route   596           415
hold buffers in all                  3,282         2,546
===================================  ============  ============

::

    Total          2716737        779739           28.70%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 415 hold buffers.
    worst slack max 58.17

Not checked
-----------

The designed tree was not routed in detail and has no extracted figures, so neither the skew of the port registers nor the clock slew (60 ps at the typical corner) was read against sign-off's limits. The arrivals and slews rest on placement parasitics with the flow's clock wire setting. The aim of fewer than 1,000 hold buffers was missed for the reason above, and the skew aim holds for the tree as balanced but not after the ring input gates move.
