porlock_ha clock tree and hold buffers
======================================

The first routed top (*porlock_ha first route and sign-off run*) carried 8,232 hold buffers. The tree stage was run again on that top's placed database (spine RTL of ``fab62f4``, bank views of the bank's ECO), with the flow's own timing at FF after the tree (placement parasitics, clock wires at M5's resistance), to find where the buffers go and what removes them. Each variant ran ``make top-cts`` from the same ``place.odb`` at 4 threads.

The hook ``flow/porlock_ha/tree_hold.tcl`` sorts the hold misses before repair by endpoint. With the stock tree::

    tree hold scan_in     1028 endpoints  worst   -88.0 ps
    tree hold ring_input   649 endpoints  worst   -62.4 ps
    tree hold other        116 endpoints  worst   -43.6 ps
    [INFO RSZ-0046] Found 3544 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7115 hold buffers.

Two causes were read from the paths.

* Scan. The spine's chains were stitched after global placement in columns, so neighbours on a chain lie close together but hang on different leaves of the tree, often under different clock gates. The tree builder gives the 161 gated branches trees of their own (7 to 278 registers each), so two neighbours can see the clock tens of picoseconds apart, and every such step on a chain needs buffers.
* Ring inputs. The budgets count from the register nearest the mean arrival (``at_mean_arrival``), and a ring input comes with no minimum delay. The lanes' input registers sit under the lanes' clock gates, one gate and two levels of buffers below the rest: at FF the register of ``ring_cw_in_req[39]`` saw the clock at 331.9 ps against a reference of 269.6 ps, and missed hold by 2.3 ps with 73 ps of input path, its neighbours by up to 62 ps.

Fixes, in ``flow/porlock_ha/post_cts.tcl`` after the tree and before repair:

* The spine's two chains are stitched again, leaf by leaf. The registers of each leaf net follow each other, and the leaves come in the order of their registers' mean place in the column order, so that each chain keeps its registers and its length (2,779 and 2,780).
* The gates of the lanes' ring input registers are moved up the tree, one buffer at a time, while the move gains no more than the registers' worst ring input hold miss plus ``TOP_RING_EARLY`` (30 ps).

================================================  ============  ============  ======================  ======================
variant (tree stage, placed top of ``fab62f4``)   hold misses   hold buffers  spine arrival FF (ps)   spine arrival SS (ps)
================================================  ============  ============  ======================  ======================
stock tree                                        3,544         7,115         280.0 to 344.2 (64.2)   459.4 to 558.7 (99.4)
chains by leaf                                    1,327         3,921         \-                      \-
chains by leaf, gates moved (no limit, +15 ps)    1,909         2,791         \-                      \-
chains by leaf, gates moved (limit, +0 ps)        1,598         3,113         \-                      \-
chains by leaf, gates moved (limit, +20 ps)       1,788         2,861         269.9 to 344.5 (74.7)   434.1 to 563.5 (129.4)
new spine, full flow, gates moved (+30 ps)        2,069         1,971         284.3 to 366.6 (82.3)   457.9 to 595.3 (137.4)
================================================  ============  ============  ======================  ======================

The last row is the top built from synthesis on the RTL of the reset and write-back fixes (before the claim-limit fix), with the flow's setup margin of 60 ps, on the same bank views. There the lanes' data input gates moved up 4 and 2 levels (107 and 65 ps) and the request input gates one level each.

Arrivals are at the spine's 5,559 registers, read after the tree with placement parasitics and the flow's constraints. The banks' clock pins saw the clock at 150.6 to 156.2 ps at FF and 238.8 to 244.5 ps at SS in both trees, which with the bank's own insertion (137 to 176 ps at FF, 222 to 274 ps at SS, from its Liberty view) puts the bank's registers within the spine's spread.

The leaf stitch halves the buffers, and moving the input gates takes off another tenth, at the price of skew: the moved gates bring their registers up to 60 ps ahead of the rest, which shows as the lower minimum arrival. The figures stay well above the aim of fewer than 1,000 buffers. What remains is the spread itself, about 64 ps at FF and 99 ps at SS with the stock builder, which balances gated branches against ungated registers only coarsely. The routed top's spread, measured by ``make clock-skew`` over the spine's registers and the banks' port registers with extracted parasitics, was 61.3 ps at FF and SS. A trunk and distribution of placed drivers, as the plan asks, has not been built yet.

That top, with the flow's setup margin of 60 ps, reached global route with no overflow on any layer (28.9% of the routing resource used), the flow's setup at +65.0 ps and hold at +10.0 ps after 75 more hold buffers, 2,046 in all::

    final |       0 |      66 |        1 |      0 |     2 |    +0.0% |   65.001 |    -1177.5 |        0.0 |      0 | u_bank0/scan_in[0]
    [INFO RSZ-0032] Inserted 75 hold buffers.

Not checked: the variants were not routed, and their figures are from the flow's placement parasitics only.
