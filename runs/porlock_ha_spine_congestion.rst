porlock_ha spine congestion
===========================

The top at commit ``806166f`` (claim logic and the faster xdout_ready in the spine, 27,791 spine cells) was placed on the views of the bank's second route, with the 50.22 µm spine (186 rows). The tree and its repair closed the flow's timing, which now leaves setup on scan_en to the shift mode, at the cost of 7,734 hold buffers::

    final |  1 |   14 |  2 | 0 | 0 | +0.0% |  0.277 | -1154.1 |  0.0 |  0 | u_rsa_cw/due\[7\]$_SDFF_PP0_/D
    final |  0 | 7734 |  0 | +1.1% | 10.002 |   0.000 | u_lane_ccw/east_data[254]$_DFF_P_/D

Global routing then did not clear its overflow. After 25 of its 30 extra passes 222 regions were still over, 220 of them horizontal, and nearly all between x = 100 and 160 µm and y = 90 and 145 µm, the spine's centre::

    violation type: Horizontal congestion
        srcs: net:u_lane_ccw/net9274 net:net8697 net:u_lane_ccw/_2902_ net:u_lane_cw/_1999_ ... net:u_rsa_cw/_1271_ ...

The spine's horizontal tracks are only M2, M4 and M6, because M7 runs vertically and M8 and M9 carry the supply mesh. The two lanes' 778 wires cross the whole spine on M4 and M6, and the sequencer, the response tables with their claim state and the crossbar sit at the centre with the hold buffers of the port registers. The run was stopped, and the spine now has 230 rows (62.1 µm). The top becomes 255.528 x 248.94 µm, an aspect of 1.026.

The first top (previous RTL, 50.22 µm spine, bank of the first route) had cleared global routing with M4 at 61% and M6 at 59% overall, and its detailed routing stood at 21,660 violations after two passes of about 25 minutes each, when it was stopped. Its markers were not written, so where they lay was not seen; the taller spine answers the horizontal crowding that both runs showed.

With the 62.1 µm spine (commit ``3bd898d``, ``make top-final NUM_CORES=10``) the same RTL and bank views placed, took their tree and repair (setup +2.6 ps in the flow's timing, 7,099 hold buffers), and global routing converged after 6 extra passes with no overflow::

    M2              487632        205793           42.20%             0 /  0 /  0
    M4              493280        299884           60.79%             0 /  0 /  0
    M6              309492        175138           56.59%             0 /  0 /  0
    Total          2716984        954707           35.14%             0 /  0 /  0

Repair at global route left setup at +0.7 ps and hold at +10.0 ps in the flow's timing. The first detailed-routing pass took 16.5 minutes on 10 threads and ended with 16,758 violations over 558,361 µm of wire, most of them end-of-line keep-outs, shorts and spacing on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0      0    907      0    220      0    162      0     18      0      4      0
    Metal Spacing        4      0    413      0   1154      0    492      0     70      0     27      0
    Short                0      1   1615     54    276     10    472     26     41     12    241      0
    eolKeepOut           0      0   4329      0    815      0    770      0     66      0     30      0

That is about 30 violations per mm of wire, against 55 in the bank's first pass, which routed clean in seven passes. The second pass (19.5 minutes) brought the top to 2,637 violations and the third to 1,908::

    [INFO DRT-0199]   Number of violations = 2637.
    [INFO DRT-0199]   Number of violations = 1908.

The run was still routing when this record was written, so whether the top routes clean within its eight passes, and its timing after extraction, are not known.
