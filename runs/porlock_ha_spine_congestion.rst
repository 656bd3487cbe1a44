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
