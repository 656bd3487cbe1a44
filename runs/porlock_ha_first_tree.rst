porlock_ha first clock tree on the routed bank's views
======================================================

The top was placed on the views of the first routed bank (``ha_bank first route and sign-off run``), at the RTL of commit ``bf201d7``, and the stock tree builder ran with the hook ``flow/common/post_cts.tcl`` (SDC read again with ``clock_tree_built``, then setup and hold repair at SS and FF).

The builder read the banks' insertion delay from their Liberty views (``max_clock_tree_path`` 263 ps at SS) and put the bank clock pins and the 159 clock gates of the spine on one tree, balanced against the ungated registers with 81 delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 163 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 670 sinks.
    [INFO CTS-0036]  inserted 81 delay buffers

At SS the spine's registers then saw the clock between 473 and 541 ps, and each bank's clock pin at 227 to 234 ps, so that a bank's own registers (pin plus 217 to 263 ps) stand within the spine's spread. Bank port paths met hold at FF with 41 ps to spare. The repair still stopped::

    [INFO RSZ-0046] Found 3352 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5601 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were read from the paths:

* Hold. The ring input registers sit behind the lanes' clock gates and at FF see the clock about 50 ps after the register that the SDC takes as the mean arrival, so each of the 1,556 ring inputs, which come with no delay of their own, missed hold by up to 52 ps. Each needs two or three buffers, more than the repair's default share of 20% of the cells. The hook now allows 40%.
* Setup. In the flow's timing, with no sign-off mode, scan_mode was free, and the reset bypass from rst_n through reset_ctl into each bank's bank_rst (whose view asks for 306 ps of setup) missed by 311 ps. scan_mode only switches between test sessions, and each sign-off mode holds it, so the flow's timing now holds it at 0.

The second run, from the same placement, met hold after 6,794 buffers (1.1% of the area) and left setup at −231.7 ps, all on scan_en paths at the func cycle, such as the banks' scan_en pins with their 1,900 loads each::

    final |  0 | 6794 | 0 | +1.1% |  10.008 |   0.000 | u_cfg/bounced_count[14]$_SDFF_PP0_/SI
    final |  3 |  249 | 27 | 33 | 0 | +0.0% | -231.682 | -1747.8 | -278573.8 | 4027 | u_bank3/scan_en

scan_en changes only in shift mode, whose 10 ns cycle sign-off times on its own, so for the following runs the flow's timing drops setup (not hold) from scan_en. That run went on to routing as the first full pass.
