porlock_ha designed clock tree
==============================

The top's clock tree was built as a designed structure, ``TOP_CLOCK_TREE = designed`` (``flow/porlock_ha/tree_build.tcl`` before the tree step, ``tree_balance.tcl`` after it), on the placed top of the current RTL (main at ``5a4cc84``, with that build's bank views). Every tree, stock or designed, ran ``make top-cts`` at 4 threads from that build's ``place.odb``, except the stock tree with the ring input gates moved, which is that build's own tree stage. The trees were also rebuilt without their later hold steps in scratch sessions, to find the causes below. The stock tree stays the flow's default.

Structure
---------

A trunk of two drivers climbs the south channel from ``clk`` to the spine's centre (127.8, 124.5 µm). There one driver feeds two bank drivers, each placed beside its pair of bank clock pins, and a chain of delay stages ahead of the spine's root. The root drives an H-tree that halves the spine along its longer side down to 32 taps of 16 by 15.5 µm. The ungated registers of each tap's box are split into clusters of at most 16 by halving at the median, each behind a leaf driver at its centre, so that every ungated register sits exactly two stages below its tap. Every driver is a ``BUFx24_ASAP7_75t_L``. TritonCTS builds only the 161 gates' own trees (``-clk_nets``).

After the tree, ``tree_balance.tcl`` measures the arrivals at FF and places the rest by them.

* The bank's port registers see the edge 160.2 ps after the bank pin (the mean of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``). The delay stages are set so that the ungated registers meet that target. One stage was kept.
* The delay through a gate and its own tree does not depend on where the gate hangs, so each gate is hung on the node whose arrival plus that delay meets the same target. A gate hangs on a branch buffer beside an H-tree node, either directly (at most 4 a branch) or through a gate driver among its gates (at most 8 a driver), which keeps the H-tree's own nets loaded alike. The gates furthest off then move one at a time. A move that leaves the worst gate further off is taken back.

The stock flow's later steps follow unchanged: the chains are stitched again leaf by leaf, the ring input gates move up where ``TOP_RING_EARLY`` asks for it, and hold is repaired.

Arrivals and hold
-----------------

Arrivals are late arrivals in ps at the tree stage's result, read in one session for each corner with the flow's constraints and placement parasitics (``tree_report.tcl`` of the tree probe). The bank's port registers see the edge 143 to 176 ps after its clock pin at FF and 248 to 287 ps at SS, read on the bank's routed database with its SPEF. The "together" rows add those offsets to the pin arrivals and take the spread over the spine's 5,589 registers and the banks' port registers. The port registers are the spine's 1,584 registers on paths from and to the top's ports, against sign-off's port skew of 55.6 ps.

With the lanes' ring input gates left where the tree put them (``TOP_RING_EARLY = -1``, the flow's setting), both trees ran ``make top-cts`` from the same placement:

=================================  ===============  ===============
figure                             stock            designed
=================================  ===============  ===============
spine registers, FF                321.4 to 371.7   256.1 to 294.9
bank clock pins, FF                166.8 to 183.6   110.0 to 110.4
together, FF                       309.8 to 371.7   253.0 to 294.9
spread together, FF                61.9             41.9
spine registers, SS                532.5 to 606.4   401.6 to 465.4
bank clock pins, SS                263.4 to 290.9   166.1 to 166.5
together, SS                       511.4 to 606.4   401.6 to 465.4
spread together, SS                95.0             63.8
mean spine arrival, FF / SS        347.1 / 567.9    274.2 / 431.5
port registers off their mean,     14.6 / 22.3      15.0 / 28.7
FF / SS (worst)
worst clock pin slew, FF           131.9            38.7
worst clock pin slew, TT           133.0            41.2
worst clock pin slew, SS           137.0            49.0
hold buffers, tree stage           4,142            3,275
=================================  ===============  ===============

The designed tree meets the skew aim of 50 ps at FF (41.9 ps against 61.9 stock), gives the four bank pins the same edge within 0.4 ps (16.8 ps stock), lowers the mean insertion by 73 ps at FF and 136 ps at SS, and moves the worst clock slew from a bank pin (133.0 ps at TT on ``u_bank3/clk``) to a gate's clock pin (41.2 ps). Both trees keep the port registers well within the port skew on placement parasitics.

The hold buffers fell by 21%, far from the aim of fewer than 1,000. Before repair the misses were, stock first::

    tree hold scan_in      323 endpoints  worst   -81.8 ps
    tree hold ring_input   581 endpoints  worst   -72.5 ps
    tree hold other        395 endpoints  worst   -36.0 ps
    [INFO RSZ-0032] Inserted 4142 hold buffers.

    tree hold ring_input   525 endpoints  worst   -61.9 ps
    tree hold scan_in       80 endpoints  worst   -29.6 ps
    tree hold other         32 endpoints  worst    -8.2 ps
    [INFO RSZ-0032] Inserted 3275 hold buffers.

The balanced tree removes most of the misses on scan and internal paths. What is left are the ring inputs. A ring input has a minimum delay of 0 against the register nearest the mean arrival, and OpenSTA credits no common path between that reference and the capturing register (``clock reconvergence pessimism 0.0`` on those paths), so the 5% derates on both clock paths cost about a tenth of the insertion, 43 ps at SS, at every ring input register however well the tree is balanced. A lower insertion helps only by a tenth of what it saves, and the bank's own 160 ps at FF, with the trunk to the bank pins, sets the spine's insertion.

Moving the ring input gates up meets most of those misses but moves them onto the paths that those registers launch, and takes the registers out of the port skew, which is why the flow no longer moves them. With the earlier setting (their hold miss plus 30 ps), on the same placement:

=================================  ===============  ===============
figure                             stock            designed
=================================  ===============  ===============
spread together, FF                82.4             65.7
spread together, SS                133.6            106.0
worst clock pin slew, FF           131.9            48.1
hold buffers, tree stage           2,686            2,131
=================================  ===============  ===============

There 458 crossbar beat registers (4.5 ns of misses in all) and 78 lane registers (0.7 ns) missed instead, beside 267 ring inputs (1.3 ns) and 82 scan inputs (1.2 ns), on a balanced variant read before repair. The crossbar beat gates cannot follow them up, because the paths that their own registers launch have about 15 ps of hold slack, less than one level of the tree. A gate driver that a moved gate leaves without loads is removed after the moves.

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

Each tree stage went on to global route (ORFS step ``5_1_grt`` at 4 threads, about 8 minutes), except the stock tree with the ring input gates moved, whose figures are that build's own global route. Setup is the flow's own timing at SS, hold the flow's at both corners after the step's repair. No run had slew, capacitance or fanout violations after the step.

==================================  ============  ============  ============  ============
figure at global route              stock,        designed,     stock,        designed,
                                    gates stay    gates stay    gates moved   gates moved
==================================  ============  ============  ============  ============
overflow, every layer               0             0             0             0
routing resource used               28.98%        28.88%        28.77%        28.70%
worst setup slack (flow)            +53.1 ps      +61.2 ps      +54.3 ps      +58.2 ps
hold after repair (flow)            +10.0 ps      +10.0 ps      +10.0 ps      +10.0 ps
hold buffers added                  7             249           596           415
hold buffers in all                 4,149         3,524         3,282         2,546
==================================  ============  ============  ============  ============

With the gates left in place the designed tree needs 15% fewer hold buffers up to global route (3,524 against 4,149) and has 8 ps more setup slack. The stock run's repair at global route showed 358 buffers in its progress table and reported 7 at its end, and the table gives the reported figure. The designed tree with the gates left in place, at global route::

    Total          2716737        784643           28.88%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 249 hold buffers.
    worst slack max 61.20

Routed
------

The designed tree was then routed: a top built from the fourth build's placement with the signed-off bank's views and ``TOP_CLOCK_TREE = designed``, on the flow of ``22c9a7b`` at 5 threads, through ``make top-final``. The tree stage inserted 3,275 hold buffers and global route 107 more (3,382, against 4,149 for the stock tree on the same placement). Detailed routing took 1 h 57 min and ended clean.

The flow's final report read +6.1 ps of setup, against +59.6 ps at global route. The cause was the tree script's names, not the wires: each driver's output net had the driver's own name, so a SPEF node such as ``clk_leaf_60:16`` read as a pin of the instance ``clk_leaf_60``, and 1,542 drivers lost their parasitics (``make clock-skew`` refused the SPEF for it). ``tree_edit.tcl`` now names the nets ``<driver>_net`` (``41c2b28``). For the figures below, a copy of the routed database had its 195 such nets renamed and was extracted again by OpenRCX in a scratch session; the flat figures use the signed-off bank's netlist and SPEF.

Clock arrival from ``clk`` in ps, ``make clock-skew`` on that copy against the signed-off stock top (the spine's 5,589 registers and the banks' 8,248 port registers):

=================================  ===================  ===================
figure                             stock (signed off)   designed (routed)
=================================  ===================  ===================
FF, spine registers                298.4 to 351.8       256.0 to 299.2
FF, together                       53.4 (mean 328.1)    43.2 (mean 276.8)
SS, together                       82.6 (mean 521.9)    65.0 (mean 433.5)
=================================  ===================  ===================

The designed tree keeps the skew aim of 50 ps at FF after routing, with 51 ps less insertion.

Timing of the same copy, before and after the top's swap ECO (``eco_swap.tcl`` of ``22c9a7b``, 4 threads), from ``signoff run signoff/porlock_ha.toml --only slack,electrical,clocks,parasitics -j 4``, and ``make flat-timing`` before the ECO:

* Before the ECO: setup +40.5 ps at SS; hold -7.1 ps at FF on ``stop_id[4]`` to ``u_cfg/stop[4]`` (3 endpoints); slew over its limit on 13 pins at FF, worst 335.7 ps against 320 at ``u_lane_ccw/_6988_/A1``, all loads of one net driven by ``u_lane_ccw/place7524`` (``BUFx10``, 55 loads); ``clocks`` and ``parasitics`` pass, so the port registers keep sign-off's port skew. Flat timing: func SS setup +57 ps and hold +3 ps, func FF hold -6 ps, shift SS hold -6 ps, shift FF hold -9 ps; across a bank edge setup +58 ps and hold at least +37 ps.
* The swap ECO slowed ``input823`` to ``input827`` from LVT to RVT, which took the flow's hold from -8.6 to -4.1 ps and sign-off's from -7.1 to -2.6 ps at FF (2 endpoints). It reported the slews at load pins as having no driver to swap. With the load pins taken to their driver (``cbe4f3c``), it swapped ``place7524`` to SLVT, which left the worst slew at 334.0 ps.

The designed tree is therefore not signed off: the stop identifier's hold and the one lane net's slew need a buffer, which a swap cannot give, and the ECO's route mode does not converge on the top (*porlock_ha ECO on the routed top*). The stock tree stays the default for the release build.

Not checked
-----------

The figures above the section Routed rest on placement parasitics with the flow's clock wire setting. The routed figures come from a renamed and re-extracted copy, not from a build of ``41c2b28``, and no whole sign-off run was made on it (DRC, LVS, power and the function checks were not run). The aim of fewer than 1,000 hold buffers was missed for the reason above. The skew aim holds at the tree stage with the flow's setting, and not with the ring input gates moved.
