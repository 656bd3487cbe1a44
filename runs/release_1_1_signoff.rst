Release 1.1 clean-checkout make signoff
=======================================

Release 1.1 is to be the commit whose clean-checkout ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` gives ``SIGNOFF PASS`` at both levels with the project's checks passing or listed. Two runs were started, each from a clone of the repository with ``build/`` linked to an empty cache folder.

First run, stopped
------------------

The first run started from ``3c430e9``. While its bank was being routed, its checkout was moved forward to ``5c7039f`` (the views' slew tables) and then to ``07a6d36`` (``scan_in`` back to 350 ps in func mode), on the reasoning that neither commit changed a file that the bank's flow had read in its own mode. The second commit changed ``constraints/ha_bank.sdc``, on which the bank's ECO route step depends, after that step had written its result. The top's build then found the step out of date and ran it again at 4 threads in place of 10, while the bank's sign-off, started in the background, read the same results. That sign-off gave ``SIGNOFF PASS ha_bank`` with the new SDC (setup +3.2 ps, hold +8.4 ps), but the run no longer came from one checkout, and it was stopped in the bank's second ECO route step. A checkout must not change while its run lasts.

The bank of both runs reproduced the bank of release 1.0 exactly up to routing: ``base/6_final.v`` and ``base/5_route.odb`` have the same checksums as those of the release 1.0 rebuild at 10 threads.

Second run
----------

The second run started from a clean clone of ``144fbd4`` at 05:04 and ran alone apart from the trial top's ECO stage at 4 threads, which overlapped it from 05:32 to 07:17 and was then stopped before its end. The figures so far:

==========================================  =================================================
step                                        result
==========================================  =================================================
bank to views                               06:18, views with the clock-tree paths as tables
bank sign-off                               ``SIGNOFF PASS ha_bank``, setup +3.2 ps, hold +8.4 ps,
                                            power 23.301 mW
top tree stage                              repair ended at +4.2 ps (flow, ``u_bank0/xdout_ready``),
                                            3,871 hold buffers
top global route                            no overflow; repair ended at +28.7 ps (flow,
                                            ``u_bank0/xdout_ready``), 176 hold buffers
==========================================  =================================================

Up to global route the top added 4,047 hold buffers, against 5,021 in release 1.0. The run was in the top's detailed routing when this record was written. Its top, the top's sign-off and the project's checks follow in the next revision of this record.
