ha_bank first route and sign-off run
====================================

The bank at commit ``ce88c12`` (RTL of commit ``bf201d7``) ran from synthesis to GDS in one flow run (``make bank-final BANK_CORES=8``, 38 minutes) and then through a whole ``signoff run signoff/ha_bank.toml`` (20 minutes at ``-j 4``). The flow now repairs at SS and FF (``CORNERS = slow fast``) with a 10 ps hold margin.

After the tree, hold repair at both corners inserted 2,700 buffers (3.9% of the area) before it met the margin. Most were on port registers fed straight from inputs and on the line SRAM's write data::

    0 |  0 |    0 | 0 | +0.0% | -52.945 | -18144.248 | cw_codes[6]$_DFF_P_/D
 1300 |  0 | 2574 | 0 | +3.7% |   0.098 |      0.000 | beat_data[56]$_DFF_P_/D

Global routing had no overflow (M2 44%, M3 38%), antenna repair found nothing, and detailed routing ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 177370 um.

Sign-off (``SIGNOFF FAIL``, 21 checks passed) gave these misses:

============  ==========================================================  =======================================
check         figure                                                      cause and fix
============  ==========================================================  =======================================
ir            VDD 1.25%, VSS 1.18% (limit 1.0%) at the header SRAM        two strap pairs fed its 6 um supply bars;
                                                                          a pair now crosses every 1.35 um
electrical    45 pins over the 320 ps slew limit, worst 386 ps at FF      90 loads behind one BUFx10, met at global
                                                                          route; repair now keeps 20% margin
equiv, rtl    scan_out and every scan flop's next state differ            the chains are stitched after synthesis;
                                                                          [[inserted]] now holds scan_en low
coverage      run ``test=reset`` crashed under coverage                   null handle in the ring model's memory
                                                                          lookup, a bench fault (open)
mutants       21 of 30 caught (limit 85%), survivors in bank_chain        the bench reaches too few chain cases
                                                                          (open)
record        no row in runs/signoff.csv                                  run with ``--record`` once closed
============  ==========================================================  =======================================

Timing passed in both modes at every corner: setup slack +5.1 ps and hold slack +5.5 ps, on 15,082 endpoints with extracted parasitics. DRC passed (13,963 markers in the 14 rule classes that stock blocks break too), and so did LVS, routing, placement, grid, crossings, gatesim (24 runs) and the bench at this level.

==================  ==========================
figure              value
==================  ==========================
synthesized cells   23,699
die                 115.668 x 88.560 µm, 10,244 µm²
cell area           3,546.6 µm² (no fill or taps)
power (workload)    22.6 mW, of which the SRAMs' figures are the specification's estimates
clock insertion     217 to 263 ps at SS, 134 to 170 ps at FF (bank view)
==================  ==========================
