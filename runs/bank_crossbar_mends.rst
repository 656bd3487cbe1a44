Bank and crossbar mends: trial and candidate builds
===================================================

Three faults of release 1.2's RTL were mended, and sign-off's shift mode was changed to time ``rst_n`` and ``scan_en`` as south-edge inputs (*Porlock-HA interface*, sections Chain search, Data paths and sharing and Reset). The changes reach both levels, so ``make signoff`` again builds the bank and the top from the RTL, as releases 1.0 and 1.1 did. This record gives the trial builds that decided the form of the mends and the first clean-checkout run of the result. No release is named from them.

The changes
-----------

* ``bank_data`` drops a pick whose entry no longer wants in the cycle in which it would load the reply slot, and returns a chosen but unstarted forwarded read whose holder waits for its cancel to be passed on. A reply that has read its first beat holds its line holder in ``need_hit`` until its second beat is read, in the reply slot or parked.
* A direction may hold at most two of the output buffer's three places, counting a beat that the lane takes in the same cycle as gone. A started reply whose direction is full is parked in a register of its own, an unstarted one is returned when the pick holds work of the other direction, and a pick waiting behind an unstarted reply of its own full direction gives way.
* ``xbar_ctl`` puts nearly full banks in one class whatever their tap, and works out the next cycle's order for every bank that may be granted, so that the grant only selects it.
* The top's shift mode holds only ``scan_mode`` at 1 and the bank's holds nothing, ``rst_n`` has 610 ps and its hold check in shift mode, and the flow keeps that hold check. The bank keeps 300 ps for ``xdout_valid`` and ``xdout_dir`` (section Trial top), takes ``scan_en`` at 3,000 ps in shift mode and ``bank_rst`` at 900 ps.

Trial bank
----------

The bank of commit ``2e2c149`` was built with ``make bank-final bank-views BANK_CORES=10`` in the main checkout (17:18 to 18:14 on 27 December). Its refused-lane mend then had a third skid place, so that a refusing lane, whose first refusal reached the read a cycle late, could not fill every place. Global route's repair ended at −27.1 ps at ``u_data.skid_data[1][239]`` (paths from ``xdout_ready``), routing left −14.5 ps, and the ECO stage's route step reached +8.4 ps and hold +7.7 ps by the flow's report. ``signoff run signoff/ha_bank.toml -j 3`` on it passed every layout and timing check (setup +8.2 ps, hold +7.7 ps, port skew 12.5 ps) and failed only the checks that run the bench, on ``+test=reset`` (section Bench), and ``record``.

===================  ======================  ========================
figure               release 1.1's bank      trial bank (``2e2c149``)
===================  ======================  ========================
synthesized cells    27,922                  29,789
cell area            4,116.7 µm²             4,425.3 µm²
utilization          52.9%                   55.7%
setup, hold          +3.2 ps, +8.4 ps        +8.2 ps, +7.7 ps
===================  ======================  ========================

The third place took the bank outside its 53% utilization (2% either way in ``make check-layout``) in the outline frozen at RTL freeze. The mend was therefore rewritten to count the pop of the present cycle before the bank reads a beat, which leaves the skid at two places. ``xdout_ready`` then reached the pick and ``work_request`` registers through the slot's free condition: the synthesized bank of ``df00004`` read −8.8 ps at ``u_data.pick_entry[3]`` from ``xdout_ready`` with no wires, and the first candidate run's tree stage ended at −66.4 ps there before it was stopped. With every pop-dependent decision worked out for both outcomes and selected by the pop (``4d59e19``), the same synthesis read +107 ps at ``pick_entry`` and +84 ps at ``skid_data[0]``, the output buffer's enable, as the worst path from ``xdout_ready``.

Trial top
---------

The top was built on the trial bank with ``make top-eco top-views NUM_CORES=10`` (18:15 to 20:40), with the crossbar of ``2e2c149``. The tree stage's repair ended at −39.2 ps at ``u_bank2/xdout_ready`` against the budget view, global route's at −25.8 ps, routing left −33.6 ps and the ECO stage's route step −30.2 ps, where release 1.1's top had +28.7 ps at global route. The path runs from ``u_bank2/xdout_valid`` through the crossbar's grant to ``u_bank2/xdout_ready``. In the synthesized netlists with no wires the crossbar of ``2e2c149`` took 275.8 ps on it against 246.4 ps for release 1.2's, because the new classes let the rotation decide every pair of nearly full banks and the grant logic shared gates with the order's update. Choosing the order by the grant (``e73af4e``) brought it to 263.1 ps. The budgets gave that loop 250 ps in the spine, while the bank's own arc on ``xdout_valid`` leaves it about 230 ps after the bank's mean clock arrival of the 350 ps that it keeps, so the bank now keeps 300 ps for ``xdout_valid`` and ``xdout_dir`` and the spine has 300 ps (``b915850``).

``signoff run signoff/porlock_ha.toml --only slack,clocks,electrical,sdc,constrained,exceptions,crossings,parasitics -j 4`` on the trial top passed every check but ``slack``, which failed on one endpoint in shift mode::

    fail hold/shift/SS: -0.057695 ns (at least 0), rst_n to u_rst/u_sync/stage1$_DFF_P_/D; 1 of 18705 endpoints miss
    fail hold/shift/FF: -0.043429 ns (at least 0), rst_n to u_rst/u_sync/stage1$_DFF_P_/D; 1 of 18705 endpoints miss

The flow's own mode had cut ``rst_n``'s hold as func mode does, so nothing repaired that path. The flow now keeps the check (``9e83b07``). ``make bank-arrivals`` on the trial top failed on ``scan_en`` in shift mode (1,803 ps at ``u_bank0`` against 900 ps, since the flow cuts ``scan_en``'s setup and its tree reached the banks 1.5 to 2.3 ns after their mean clock arrival), on its group ``xdout_control`` mixing the new 811 ps of ``xdout_valid`` and ``xdout_dir`` with 761 ps, and on two hold rows of ``u_bank1`` past the bank's promise of 35 ps: ``xcred_entry[0]`` by 1.0 ps (both modes) and ``cfg_error[0]`` by 9.0 ps (shift). The first two were answered in ``9e83b07``: the bank takes ``scan_en`` at 3,000 ps in shift mode, and the report gives ``xdout_valid`` and ``xdout_dir`` as the group ``xdout_grant``. The hold rows were not answered.

Bench
-----

The bank's mends were judged on the bench as it grew. The refused-lane section of ``+test=cancel_and_lanes`` counts the cw replies while every ccw data slot arrives full for 2,000 cycles:

=========================================================  ===================  ====================
RTL                                                        cw replies before    during the refusal
=========================================================  ===================  ====================
release 1.2                                                401                  6
``2e2c149`` (third skid place)                             397                  16
``e73af4e`` (pick gives way)                               397                  403
``df00004`` and later (pop counted, two skid places)       401                  401
=========================================================  ===================  ====================

The workload run's figures moved with the crossbar's classes, which let a second-tap bank take a slot that a first-tap bank could have filled: release 1.2's RTL gave 1,000 ordered and 1,005 beats out per 1,000 cycles, the new crossbar with release 1.2's bank 984 and 972 (each run alone in Verilator), and the present RTL 995 and 1,000 in sign-off's bench (992 and 991 on ``e73af4e``). Each form of the pick was run against that figure. Letting the pick give way whenever its lane was full cost 7 ordered per 1,000 cycles, so it gives way only behind an unstarted reply of its own full direction.

``+test=reset`` failed after the crossbar change, on a memory beat for the home that its planned traffic was to replace (section Verification notes of *Porlock-HA integration notes*). With the pop counted, the bench's model held a cancelled write-back until its reply's second beat was sent, where the specification keeps it until that beat is read.

Candidate run
-------------

``make signoff THREADS=10 SIGNOFF_RECORD=--record`` started at 20:28 in a fresh clone of ``b915850`` with an empty ``build/``. The bank's flow, ECO stage and views took 50 minutes (to 21:18), and its sign-off run 21 minutes beside the top's flow. Its ECO stage's route step took the bank from −10.2 to +11.4 ps and the swap step to +17.0 ps by the flow's report. Its sign-off run passed every layout, timing and power check and failed the checks that run the bench, on that commit's bench (13 runs, ``+test=reset``, and the cancelled write-back's reuse in ``+test=cancel_and_lanes``).

=======================  ======================  ==============================
figure                   release 1.1's bank      candidate bank (``b915850``)
=======================  ======================  ==============================
synthesized cells        27,922                  27,348
placed cells             31,069                  30,725
cell area                4,116.7 µm²             4,108.2 µm²
utilization              52.9%                   52.8%
setup, hold              +3.2 ps, +8.4 ps        +17.0 ps, +7.5 ps
port skew                19.2 ps                 20.8 ps
power                    23.302 mW               23.489 mW
static IR drop           0.69%                   0.69%
=======================  ======================  ==============================

The top's tree stage ended its repair at +12.6 ps against the budget view (``u_bank3/xdout_ready``), where the trial top had −39.2 ps, and its routed top read +6.8 ps of setup and −8.1 ps of hold by the flow before the ECO stage, which was running at 22:44 when this record was written. The top's sign-off and the project checks had not run.

What was not done
-----------------

No ECO or spare-cell work was done. The candidate run of ``b915850`` came before the flow kept ``rst_n``'s hold check and before the arrivals report's new group, and its top's sign-off was not run. The clean-checkout run of ``f004d03``, which follows it, gives release 1.3 (*Release 1.3 clean-checkout make signoff*). Its bank reproduced the candidate bank, and on its top the hold rows of ``u_bank1`` hold.
