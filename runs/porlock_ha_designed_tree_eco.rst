porlock_ha designed tree with the route-mode ECO
================================================

The top was built once more with the designed clock tree (``TOP_CLOCK_TREE=designed``), this time through the ECO stage that is now the default (route step, then swaps), to see whether the tree's misses of *porlock_ha designed clock tree* clear. Both tops below come from the same placement and the same bank: a rebuild of release 1.0 from the checkout at ``7e21194`` (bank at 10 threads, top synthesis and placement at 10), after which the stock top ran at 6 threads and the designed one at 8, each with its ECO route step at the same count and its swap step at 4. The stock top of this rebuild printed the release run's figures at every step (final report +26.0 ps, route step -21.2 ps, the same three swaps), so it stands for release 1.0 below.

Result
------

The designed tree does not keep the skew aim on this build, and the top does not sign off with it. The stock tree stays the flow's default.

=========================================  =====================  =====================
figure                                     stock (rebuild)        designed
=========================================  =====================  =====================
clock arrival at FF, spine and bank ports  296.0 to 352.5 ps      240.5 to 300.2 ps
skew at FF (aim 50 ps)                     56.5 ps                59.7 ps
skew at SS                                 82.0 ps                91.1 ps
skew at FF before the ECO                  not run                59.1 ps
hold buffers, tree stage                   4,503                  3,480
hold buffers, global route                 518                    343
hold buffers, ECO route step               112                    693
hold buffers in all                        5,133                  4,516
final report, setup / hold (flow)          +26.0 / -5.6 ps        +22.9 / -19.9 ps
ECO route step, cells touched              138                    3,064
swap step                                  3 swaps                18 swaps
sign-off setup, func SS                    +13.5 ps               +2.7 ps
sign-off hold, func FF                     +8.2 ps                +7.6 ps
flat timing, func SS setup                 +18 ps                 -4.0 ps
detailed route, flow step                  65 min (6 threads)     48 min (8 threads)
detailed route, ECO route step             68.0 min (6 threads)   48.6 min (8 threads)
=========================================  =====================  =====================

The stock column is the rebuild's, whose clock arrivals and timing equal the release run's (*Release 1.0 clean-checkout make signoff*). Its hold buffers are counted by name in the databases of each stage (*Release 1.0 rebuilt with the levels check*). The designed figures come from ``make clock-skew`` and ``make flat-timing`` on the designed top's ECO result and from ``signoff run signoff/porlock_ha.toml -j 6`` on it. That run passed every check except ``ir`` (section IR below), with ``levels`` passing and ``lock`` not compared, since the run was made from a second work tree.

Why it missed
-------------

It is the tree and not the ECO. The skew was 59.1 ps at FF on the routed top before the ECO and 59.7 ps after it. The tree stage placed the ungated registers at 267.7 ps against a target of 270 ps, but the gates' own trees, which TritonCTS builds, ended up to 26.8 ps off their target (``tree: 134 gate steps in 47 s, worst gate 26.8 ps off``). After routing, the earliest registers are the lanes' output registers behind their gate (``u_lane_ccw/out_data[254]`` at 240.5 ps) and the latest are the response tables' rows (``u_rsa_cw/g_row[51].tag_q[*]`` at 300.2 ps). The earlier routed measure of 43.2 ps (*porlock_ha designed clock tree*) came from a renamed and re-extracted copy of another placement, and this build does not repeat it.

The lower insertion left the ring inputs with more hold to repair after routing (-19.9 ps in the flow against -5.6 ps stock), so the ECO route step added 693 hold buffers and resized or moved 3,064 cells. The swaps then took setup from -35.9 to +2.8 ps in the flow, which sign-off read as +2.7 ps, and flat timing found ``u_lane_ccw/second_free`` 4.0 ps short at SS. The designed tree saves 617 hold buffers in all, far from the aim of fewer than 1,000.

IR
--

Sign-off's ``ir`` failed on this top: 4.46% on VDD at ``u_bank0`` and 3.82% on VSS at ``u_bank3``, against 2%. The cause is not the tree. Since the bank's ``[[macro]]`` became a hardened block, the top's IR analysis counts each bank with the 23.3 mW of its own run, where the release run counted 0 mW for the banks. The analysis then places each bank's whole current on one node at the bank's centre, on one of its M6 supply pins (``ir/VDD.voltage.csv`` lists ``u_bank0`` once, at 61.29, 200.697 µm), while the bank's current enters the top through every crossing of its M6 supply pins with the top's M7 straps. The rebuilt stock top reads 4.47% and 3.82% (*Release 1.0 rebuilt with the levels check*).

Not checked
-----------

The designed top's views, bank arrivals and ring joint were not run. Its ``faults`` check had not ended when this record was written. The skew and hold figures at the tree stage were not read apart from the flow's own lines.
