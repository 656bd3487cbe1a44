porlock_ha with the bank budgets in the flow
============================================

On the rebuilt release top, ``make bank-arrivals`` found 8 of 32 rows over the bank's budgets in func mode and 7 of 31 in shift mode (*Release 1.0 rebuilt with the levels check*). The top's flow timed each bank pin against the bank's own arcs, which left the pins 17 to 648 ps of slack, so repair had no reason to shorten a path that broke a budget. This record gives the closures and a trial build of the top with them.

Closures
--------

* The top's flow times the banks up to routing by a copy of the bank's slow view in which every budgeted port takes its budget where that is later than the bank's own arc (``flow/porlock_ha/budget_view.tcl``, *Porlock-HA integration notes*, section Bank port budgets). The final report, the ECO stage, the views and sign-off keep the bank's own arcs.
* The bank holds its outputs 35 ps past its mean clock arrival at sign-off, where the budget's 0 ps promised nothing and the top needed 15 ps (``xdout_data[3]``) and 7 ps (``xdout_tag[3]``). The bank's flow keeps its 0 ps.
* ``scan_in`` has a shift-mode budget of 900 ps from the south-edge budget and the route to the farthest bank. In func mode the bank keeps 350 ps: with 900 ps there, ``signoff run signoff/ha_bank.toml --only slack,sdc,constrained,exceptions`` on the release bank failed func setup at SS by 84.6 ps (``scan_in[1]`` to ``request_line[4]$_DFF_P_/SI``). The arrivals report judges the scan rows in shift mode only, since in func mode ``scan_en`` holds every scan flop on D.
* The loop from ``xdout_valid`` through the grant to ``xdout_ready`` stays combinational. The budgets of its ends leave the spine 250 ps for it, which the budget view gives the flow.

With the new bank SDC, the release bank's sign-off passed (``SIGNOFF PASS ha_bank``, setup +3.2 ps, hold +8.4 ps) in a first clean-checkout run that was stopped later in the top's build.

Trial build
-----------

The trial top was built from the synthesized netlist and the bank views of the release 1.0 rebuild (views written before the clock-tree paths became tables), with the budget view, the stock tree and the release 1.0 power grid, from placement to the flow's final report at 4 threads (placement and tree at 8), without the ECO stage. ``make bank-arrivals`` then read its ``final.v`` and ``final.spef`` with the rebuild's slow bank view.

=============================================  ====================  ====================
figure                                         release 1.0 rebuild   trial
=============================================  ====================  ====================
placement, worst share of the cycle, ``xreq``  315 ps                258 ps
placement, ``xdout_ready``                     650 ps                522 ps
placement, ``xdout_control``                   924 ps                840 ps
tree stage repair, worst slack (flow)          not recorded          +4.5 ps
global route repair, worst slack (flow)        not recorded          −12.6 ps (``u_bank1/bank_rst``)
hold buffers, tree stage and global route      4,503 and 518         3,518 and 473
final report, setup / hold (flow)              +26.0 / −5.6 ps       +39.2 / −1.3 ps
detailed route violations at the end           0                     0
arrivals, ``xreq`` (budget 350)                441 ps                286 ps
arrivals, ``xrsp_cw`` (350)                    409 ps                279 ps
arrivals, ``cfg_in`` (350)                     403 ps                262 ps
arrivals, ``bank_rst`` (350)                   328 ps                281 ps
arrivals, ``xdout_ready`` (600)                629 ps                520 ps
arrivals, ``xdout_control`` (761)              812 ps                731 ps
arrivals, output hold (−35)                    −15 ps                +13 ps
rows over budget, func / shift                 5 / 4                 0 / 0
=============================================  ====================  ====================

The release column's rows over budget are counted with the new bank SDC and the scan rows judged in shift mode, where the old SDC gave 8 and 7. The placement figures are the placement report's share of the cycle that the spine uses outside each group, with ideal clocks. The placement's timing in the sign-off's func mode read −51.8 ps against −5.0 ps for the release (``u_rst/bank_rst_q[0]`` to ``u_xbar/g_beat[2].data_q[198]``), which the tree stage's repair cleared. ``bank_rst`` was the last budget that repair worked on at global route, and it ended 69 ps inside its budget after routing.

Not checked
-----------

The trial had no ECO stage, views, sign-off or flat timing, and it used the release 1.0 grid and bank views. Those come from the release run.
