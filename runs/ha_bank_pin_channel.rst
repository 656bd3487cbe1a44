ha_bank data pins below the line SRAM
=====================================

The plan puts the line SRAM in the outer corner with its lower edge on the crossbar edge, and the 512 data pins along the outer half of that edge. About 340 of those pins then lie below the macro, which blocks M1 to M4.

Run 2 placed cleanly (WNS +3.9 ps), but a global route of its placed database, outside the flow, overflowed at the pins::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              225515         60208           26.70%             5 /  0 / 46
    M5              233541         21602            9.25%             0 /  5 / 816
    Total          1133122        302937           26.73%            12 /  8 / 971

Every overflow lay within x = 0 to 40 µm and y = 0 to 10 µm, on ``xdin_data`` and ``xdout_data`` nets. Below the macro those nets had only M5 and M6 to leave by, shared with the macro's M5 straps.

The line SRAM now sits 5.4 µm (20 rows) above the core's lower edge. The channel holds the data port registers next to their pins, and the nets below the macro leave on M2 to M4. The macro's M5 straps moved from a 2.7 µm to a 5.4 µm pitch, which still gives each of its M4 supply bars six vias a rail. The header SRAM keeps the 2.7 µm pitch, so that its 6.08 µm width carries two pairs.

=====  ============================  ===================  ==========  ========
run    line SRAM lower edge          global route         WNS (ps)    TNS (ps)
=====  ============================  ===================  ==========  ========
2      on the core edge (1.104 µm)   971 overflow         +3.9        0
3      5.4 µm above it (6.480 µm)    no overflow          +20.1       0
=====  ============================  ===================  ==========  ========

Run 3 also had a newer RTL (23,399 placed cells against 22,916), so its slack is not due to the channel alone. The global route used the platform's layer adjustment of 0.25 on M2 to M6 and no clock tree. Detailed routing was not run.
