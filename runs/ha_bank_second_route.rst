ha_bank second route and sign-off run
=====================================

The bank RTL of commit ``8302f48`` (the protocol-model fixes, the third output buffer place, the beat swap, and the header selects that Icarus reads) ran from synthesis to GDS (``make bank-final BANK_CORES=6``, 64 minutes on a loaded machine) and then through a whole ``signoff run signoff/ha_bank.toml`` at commit ``51d2dc7`` (15 minutes at ``-j 4``).

Two tries came first. On the old 115.7 x 88.6 µm outline the new RTL placed 3,779 µm² of cells against 3,248, which projects to 59.3% after the tree and repair, and global routing overflowed::

    check_floorplan: MISS: projected utilization 59.3% is outside 53 +- 2%
    Total          1133899        369395           32.58%             5 /  1 / 22
    [ERROR GRT-0116] Global routing finished with congestion.

The bank grew to 122.580 x 93.420 µm (*Porlock-HA design plan*, section Floorplan). On that outline the overflow (37) stood at the east end of the 5.4 µm channel under the line SRAM, where the output data nets turn into it::

    violation type: Horizontal congestion
        srcs: net:xdout_data[97] net:xdout_data[87] ... net:beat_data\[15\] ...
        bbox = (33.6300, 0.5700) - (34.2000, 1.1400)

With a 10.8 µm channel global routing had no overflow (M2 44%, M4 26%), and detailed routing ended clean after 3,840 s in all. Setup repair at global route could not close the output buffer's enables behind xdout_ready, whose budget then was 700 ps::

    final | 5 | 1347 | 131 | 29 | 158 | +0.4% | -36.311 | -36.3 | -9029.9 | 619 | u_data.skid_data\[0\]\[30\]$_DFFE_PP_/D

The spine's crossbar now grants from registered lane state and reaches the bank pins by 569 ps, so the bank's budget became 600 ps before sign-off. Sign-off timed the routed bank with that budget.

=====================  =======================  =================================
figure                 first route              second route
=====================  =======================  =================================
outline                115.668 x 88.560 µm      122.580 x 93.420 µm
synthesized cells      23,699                   27,344
placed cells           26,598                   30,716
utilization            53.4%                    52.6%
SLVT share             10.8%                    16.5%
setup slack (SS)       +5.1 ps                  −8.5 ps (5 endpoints)
hold slack (FF)        +5.5 ps                  +3.4 ps
IR drop                1.25% (limit 1.0%)       0.70%
slew                   45 pins over             none
mutants                21 of 30                 30 of 30, 19 of 20 control
coverage               crash in ``test=reset``  lines 99.6%, branches 99.5%
power (workload)       22.6 mW                  24.3 mW (13.5 mW SRAMs, estimate)
clock latency, skew    217 to 263 ps (view)     281 ps, 29.6 ps
=====================  =======================  =================================

Sign-off gave ``SIGNOFF FAIL`` with 26 checks passed. The misses are setup on 5 endpoints from the static input cfg_mem_dir to ``u_data.pick_entry`` (−8.5 ps, TNS −33 ps), which an ECO on the routed database has not yet been run for, and ``record``, since runs/signoff.csv has no row. DRC passed with 12,116 markers in the 13 rule classes that stock blocks break too. Figures through the SRAMs are estimates, because their views are typical only.
