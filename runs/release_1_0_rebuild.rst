Release 1.0 rebuilt with the levels check
=========================================

Release 1.0 was built again from the checkout at ``7e21194`` (its commit ``ad9844c`` with documents only), step by step into an empty ``build/``: the bank at 10 threads through its ECO stage and views, the top's synthesis and placement at 10 threads, the top's tree, routing and ECO route step at 6 threads and its swap step at 4. The bank printed the release run's figures at every step, and its own sign-off gave ``SIGNOFF PASS ha_bank`` with setup +3.2 ps and hold +8.4 ps, its ``record`` check matching ``runs/signoff.csv``. The top printed the release run's figures too (final report +26.0 ps, route step -21.2 ps, the same three swaps on ``ring_ccw_in_dhdr[22]``), and ``make clock-skew`` read the release run's 296.0 to 352.5 ps at FF (56.5 ps) and 82.0 ps at SS. Flat timing passed in func mode at SS. The rebuilt top stands for release 1.0 below.

The levels check at the top
---------------------------

The release run's top printed ``N/A levels: no macro is a hardened block with a gds and no netlist``. The bank's ``[[macro]]`` gave ``netlist = "build/ha_bank/views/6_final.v"``, and that key takes a SPICE netlist for LVS, which makes the bank a plain macro. With the key removed, the bank's run report stands for its DRC and LVS. A whole ``signoff run signoff/porlock_ha.toml -j 6`` on the rebuilt top (38 min) ran ``levels`` and passed it, and counted 128,146 cells over both levels (``all_levels_cells``) where the release run counted the spine's 26,906 alone::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL porlock_ha (not signed off): 29 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt

Setup (+13.5 ps), hold (+8.2 ps), port skew (40.6 ps) and clock slew (30.7 ps) equal the release run's. The earlier run records that say ``levels`` does not apply at the top are wrong on that point. It was not applicable only because of the key. The two failures follow from the banks' power, which the top now counts (next section): ``ir``, and ``record`` on ``power_mw``, 106.94 mW against the 13.736 mW that release 1.0 recorded. Both stand in ``signoff/pending``.

IR with the banks' current
--------------------------

Once the bank is a hardened block, the top's power and IR analysis count each bank with the 23.3 mW of its own run (``note: each ha_bank counts with the 23.3 mW of its own run``). In release 1.0 the power report gave each bank 0 mW, so the top's IR of 1.16% on VDD and 0.91% on VSS left the banks' current out. The top's ``ir`` now fails::

    FAIL  ir           0 of 2 items passed, 882 s
            fail drop/VDD: 4.4683 % (at most 2), 31.3 mV at u_bank0 (61.29, 200.697)
            fail drop/VSS: 3.8151 % (at most 2), 26.7 mV at u_bank3 (194.238, 48.627)

The designed-tree top read 4.46% and 3.82%. The analysis puts each bank's whole current on one node at the bank's centre. ``ir/VDD.voltage.csv`` lists each bank once, on the M6 supply pin through its centre, and the largest currents run on the M8 stub to the nearest VDD bump at (50, 200) µm. The bank itself takes its current through every crossing of its M6 supply pins with the top's M7 straps, so the figure overstates the drop, and the figure with the current spread over those pins is not known. This stands in ``signoff/pending`` as a fault of the command (``tool:``). No own check of the spread case exists yet, and ``make check-ir-split`` fails on these figures too.

Hold buffers
------------

The flow's logs count 4,629 hold buffers at the top (4,503 at the tree stage, 14 at global route, 112 in the ECO's route step), while ``make cell-counts`` finds 5,133 cells with hold-buffer names. The buffers were counted by name (``hold<N>`` at the top level and inside the kept units) in the database of each stage:

======================  ==================  ================  =====
stage                   resizer's line      in the database   added
======================  ==================  ================  =====
tree (``4_cts.odb``)    4,503               4,503             4,503
global route            14                  5,021             518
ECO route step          112                 5,133             112
======================  ==================  ================  =====

At global route the hold repair's progress table reached 484 buffers at iteration 450, stuck at -1.8 ps on ``u_lane_cw/beat_header[21]``, then started again at 1 and ended at 14::

          450 |       0 |     484 |            0 |    +0.1% |  -1.831 |  -3.618 | u_lane_cw/beat_header[21]$_DFF_P_/D
          460 |       0 |       1 |            0 |    +0.1% |   0.679 |   0.000 | u_lane_cw/beat_header[17]$_DFF_P_/D
        final |       0 |      14 |            0 |    +0.1% |  10.007 |   0.000 | u_lane_cw/req_payload[36]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 14 hold buffers.

The second pass's count starts at zero while the first pass's 504 buffers stay, so the resizer's closing line is wrong and the count by name is right. The plan's cell count table already gives 5,133, and its text and the README now take the stage counts from the databases.

The swap step's closing figure
------------------------------

The swap step's closing line read ``worst setup -1155.6 ps`` where ``report_checks`` gave +8.1 ps. Copies of the step on the rebuilt route step's result, with probes after each section, placed it::

    probe start: worst_slack_cmd max -29.0 ps, min 8.2 ps; worst path -28.984926 ps at u_lane_ccw/first_free$_DFF_P_/D
    probe after_setup: worst_slack_cmd max -1155.6 ps, min 8.2 ps; worst path 8.063438 ps at u_lane_ccw/first_free$_DFF_P_/D
    probe requireds: worst_slack_cmd max 8.1 ps, min 8.2 ps; worst path 8.063438 ps at u_lane_ccw/first_free$_DFF_P_/D

The figure appears after the setup section's swaps and path queries. The timer's worst-slack call then reads required times that the swaps invalidated, and one full search of required times (``sta::find_requireds``) gives +8.1 ps, the worst path's slack. The closing lines of both ECO steps now search the required times first, and so does the slew section's hold comparison, the one decision of the step that reads that call. On the same database the corrected step made the same three swaps and printed ``eco after: worst setup 8.1 ps, worst hold 8.2 ps``. The route step's closing figure (-21.2 ps, where the swap step's opening line reads -29.0 ps on the same database and parasitics) may have the same cause, and it was not run again.

Bank arrivals
-------------

``make bank-arrivals`` now fails on any row over its budget, setup or hold. On the rebuilt top it failed on 8 of 32 rows in func mode and 7 of 31 in shift mode::

    FAIL: xreq setup 440.8 ps at u_bank3/xreq_tag[6] against a budget of 350 ps, over in u_bank1, u_bank2, u_bank3
    FAIL: xdout_control setup 811.8 ps at u_bank2/xdout_dir against a budget of 761 ps, over in u_bank0, u_bank2
    FAIL: xdout_data hold -14.8 ps at u_bank2/xdout_data[3] against a budget of 0 ps, over in u_bank2
    bank arrivals func SS: FAIL, 8 of 32 rows over budget, 0 other failures

The output rows used to count the bank's setup uncertainty twice, since the top's required times already hold it, and are now 35 ps lower for setup and 8 ps higher for hold than in the release's notes. The causes and proposed closures are in *Porlock-HA integration notes*, section Open budget rows. None of them has been built, so the check stands in ``signoff/pending``.

Slice views
-----------

On the rebuilt top's ECO database at FF, ``report_clock_latency -include_internal_latency`` chose ``u_bank0/clk`` for the longest clock path, with 142.344 ps to the pin and 180.461 ps inside the bank, 322.805 ps in all. The Liberty writer wrote 142.34381, the arrival at the pin, which is release 1.0's 142.3 ps. At SS it wrote 167.34 ps for the shortest path, the arrival at a bank pin, where the path with the bank's tree is 391.13 ps. A case of one flop and a small macro with a 260 ps tree gave a longest path of 0 from the writer. The writer's clock-to-output tables also leave out the wire after each output buffer (``ring_cw_out_req[78]`` has 19 fF of wire after its buffer), and they were off by -59.0 to +26.9 ps at SS and -26.7 to +12.4 ps at FF. The candidates that were ruled out: each corner's session reads the bank view of that corner, the bank views' own tree paths equal the bank alone at FF, and the SDC's reference pin and the source latency of 0 change nothing in the written file.

``make check-views`` with the corrected views of the rebuilt top, in ps, view less flat:

======  =====================  =====================  ======================  ==========================  ==============  ==========
corner  setup, 778 inputs      hold                   clock to output, 10 fF  shortest tree path, r / f   longest path    result
======  =====================  =====================  ======================  ==========================  ==============  ==========
SS      0.0                    0.0                    -0.4 to +0.8            -9.9 / -13.1                0.0             FAIL, 2
TT      0.0                    0.0                    within 0.3              -2.8 / -6.9                 0.0             FAIL, 1
FF      0.0                    0.0                    within 0.2              0.0                         +0.1            PASS
======  =====================  =====================  ======================  ==========================  ==============  ==========

With release 1.0's views script the same check fails with 1,551 pins at SS and 1,521 at FF. The shortest tree path stays early at SS and TT because the bank's view gives its tree for an ideal edge at its ``clk`` pin, while the top's tree reaches the banks' clock gates with 143 to 155 ps of slew at SS, and bank-alone timing at SS already adds 7.5 ps for an input slew of 60 ps. ``make check-views-bad`` moves the setup arc of ``ring_cw_in_req[5]`` 20 ps late in a copy of the fast view, and the check refuses it (``FAIL: setup ring_cw_in_req[5] rise: view -172.7 ps, flat -192.7 ps, +20.0 ps``).

The bank's views in this rebuild were written by the earlier script. With the corrected script its clock-to-output agrees with the bank alone within 0.2 ps at FF, where the earlier views are off by -4.9 to +12.4 ps on 317 of 572 arcs.

Ring joint
----------

``make ring-joint`` joined two copies of the rebuilt top by their ring pins, with the banks as their Liberty views, and passed in all four sessions (func and shift, SS and FF, 437 s in all at 4 threads, 1.3 GB a session). At zero skew the worst slacks across the joint were +231.4 ps of setup (ccw, SS) and +44.4 ps of hold (cw, FF). The tolerated skew is B's edge up to 44 ps later or 82 ps earlier than A's, both set by hold at FF, and the runs at those skews passed with 0.4 and 0.3 ps left. ``make ring-joint-bad`` failed as it must::

    FAIL: cw hold slack is -0.6 ps at a skew of 45.0 ps
    ring joint func FF: FAIL

A flat load of both slices (322,708 instances) gave the same joint slacks within 0.1 ps in func mode at SS and FF, and took about three times as long and 4.6 GB a session. Shift mode was not compared flat. The figures and the rule for the chip are in *Porlock-HA integration notes*, section Ring timing between slices.

Not run
-------

The whole ``make signoff`` was not run on this rebuild, so ``runs/signoff.csv`` keeps the release run's figures. The own checks run on it were flat timing (all four sessions passed, as in the release run), clock skew, bank arrivals, the views and the ring joint. The idle-power runs, the scan and reset simulations and the layout checks were not run again.
