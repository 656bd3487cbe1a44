ha_bank scan flop sizing
========================

The first flow kept the platform's ban on ``SDF*`` cells in ``DONT_USE_CELLS``. After the swap every register of the bank is an ``SDFH`` cell, so repair could not size a single register. In run 5 the worst register-to-register path started at an ``SDFHx1`` driving ten loads::

    10   12.5  161.1  123.3  123.3 ^ ccw_entry[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

The list given to the flow no longer names ``SDF*``. Synthesis cannot map a flop onto the scan flop's mux function, and the swap script stops if it finds a scan flop before the swap, so the cells are used only where the swap puts them and repair resizes them. Run 6 placed the same RTL with the cells allowed:

=====  ========================  =============  ===========  ========  ===================
run    scan flops sized up       placed cells   WNS (ps)     TNS (ps)  worst reg to reg
=====  ========================  =============  ===========  ========  ===================
5      0 of 3,412                23,511         −7.5         −102.1    +66.0 ps, depth 15
6      67 of 3,412               23,488         +12.0        0         +78.3 ps, depth 15
=====  ========================  =============  ===========  ========  ===================

In both runs the worst endpoints are the reply registers behind ``xdout_ready``, whose budget leaves the bank 376 ps. Run 6 is the full landing run from an empty build: 9 min 57 s at 4 threads, with synthesis 1 min 47 s, floorplan 54 s, placement 4 min 29 s and the checks and timing report the rest. An early sign-off run on its database, with the port entries of *ha_bank flow bring-up*, gave ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc passing.
