ha_bank sign-off on the RTL after the review fixes
==================================================

The bank's RTL changed after the freeze for DR-24 and DR-25 (``bank_collect``, ``bank_entry``), so the signed-off database of *ha_bank ECO on the routed database* no longer matched it. The bank was built again from synthesis to its ECO stage and its views (``make bank-views``, ``BANK_CORES=6``) at commit ``04c49d0``. The bank's RTL, SDC, configuration and hooks at that commit are those of the commit that records this run. Since then ``flow/common/eco.tcl`` gained the top's incremental routing mode and ``scripts/scan_stitch.tcl`` a leaf order for the top, and the bank's stage sets neither.

The ECO stage found the routed bank 50 ps short of its 60 ps margin and fixed it by sizing and Vt swaps, then routed the bank again from its guides::

    eco before: worst setup -50.2 ps, worst hold 4.3 ps
    eco: 1435 cells new, resized or moved; wires of 28656 nets removed
    eco: detailed routing left 0 violations
    eco after: worst setup 5.3 ps, worst hold 8.6 ps

A whole ``signoff run signoff/ha_bank.toml -j 4 --record`` on that database (17 minutes) gave::

    SIGNOFF PASS ha_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the bank's rows of ``runs/signoff.csv``.

=====================================  ==========================  ==========================
figure                                 frozen RTL (``7025b18``)    RTL after DR-24, DR-25
=====================================  ==========================  ==========================
synthesized cells                      27,344                      27,922
setup, func SS                         +22.6 ps                    +6.7 ps
hold, func FF                          +8.2 ps                     +8.6 ps
clock latency at SS                    280 ps                      283 ps
clock skew / port register skew, SS    29.9 / 16.9 ps              35.3 / 19.7 ps
IR drop VDD / VSS                      0.70% / 0.57%               0.69% / 0.57%
power in the workload (TT)             24.2 mW                     23.3 mW
DRC markers outside stock rules        0                           0
=====================================  ==========================  ==========================

The worst setup path runs from the input ``xdout_ready`` to ``u_data.skid_data[0][255]``, and the worst hold is a scan path at FF (``u_cam.line[1][132]`` to ``u_cam.line[1][143]``). The power and IR figures take the SRAMs' power from the specification and rest on their typical-only views, so they are estimates. The mutant run keeps its control survivor 94 (``pick_blocked`` in ``bank_data``), as listed in the README.
