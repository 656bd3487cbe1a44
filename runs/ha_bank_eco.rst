ha_bank ECO on the routed database
==================================

The bank of the second route missed setup by 8.5 ps at sign-off, on five endpoints from the static input ``cfg_mem_dir`` to ``u_data.pick_entry``. The flow's own timing on the same database, with its extraction, read −5.8 ps on the same paths and +3.4 ps of hold. The ECO stage (``make bank-eco``, script ``flow/common/eco.tcl``) starts from the flow's ``6_final.odb`` and hands its result to the flow's final report and GDS stages in the variant ``eco``, from which the views, the sign-off configuration and the own checks now read.

Four tries led to the stage as it stands.

1. Setup repair with rebuffering stopped at once, because a database read back from disk does not hold whole global routes::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin '_48816_/Y' and net '_24321_' at grid (117705, 50445): found route to 1 pins, expected 8

   Setup is now repaired by sizing, Vt swaps and pin swaps only (``-skip_buffering -skip_buffer_removal -skip_gate_cloning``); buffer removal failed the same way once the margin grew.

2. With only the touched nets' wires removed (1,339 of 1,503 nets on the 869 cells that were resized, added or moved), detailed routing's first pass read 753,388 violations at 60% and was stopped. The stage now removes every signal wire and routes again from the incremental global route's guides, which took 51 minutes on 4 threads and ended clean.

3. With a 15 ps setup margin the flow read +2.9 ps and +7.9 ps of hold after routing, but sign-off failed ``routing`` and ``lvs``::

       fail rules/Min_Area/M2: 7572 in .../routing/violations.txt
       fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS
       note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

   The script extracted parasitics before it wrote the database. It now writes first. Sign-off's setup on that database was −0.4 ps on 2 endpoints.

4. With a 30 ps margin the new route moved the worst path by 33 ps, and the flow read −3.0 ps. The margin is now 60 ps.

=========================  ===============  ================  ================  ================
figure                     second route     margin 15         margin 30         margin 60
=========================  ===============  ================  ================  ================
cells resized              \-               5                 24                123
hold buffers added         \-               42                42                42
setup, flow (SS)           −5.8 ps          +2.9 ps           −3.0 ps           +25.7 ps
hold, flow                 +3.4 ps          +7.9 ps           +7.1 ps           +8.2 ps
setup, sign-off (SS)       −8.5 ps          −0.4 ps           not run           +22.6 ps
routing violations         0                0                 0                 0
=========================  ===============  ================  ================  ================

With the 60 ps margin the stage resized 123 cells (28 up, 95 to a faster Vt) and added 42 hold buffers, and the new route left the flow at +25.7 ps of setup and +8.2 ps of hold. Detailed routing ended clean in its fifth pass, after 21 minutes on 8 threads (13,053, 2,073, 1,606, 36, 0 violations). The ECO's result holds 30,790 cells at 52.7% utilization with an SLVT share of 16.8% (``make check-layout``).

A whole ``signoff run signoff/ha_bank.toml`` at commit ``7025b18`` (frozen RTL) then passed every check except two rows of ``signoff/pending`` under which nothing failed any longer, which were taken out::

    fail pending/setup/func/SS: nothing fails under the pending row ha_bank:slack:setup/func/SS: remove the row
    fail pending/*: nothing fails under the pending row ha_bank:record: remove the row

That run wrote the bank's row of ``runs/signoff.csv``. Its figures: setup +22.6 ps at SS (``cfg_mem_dir`` to ``u_data.pick_entry[4]``), hold +8.2 ps at FF, clock latency 280 ps with 29.9 ps of skew and 16.9 ps at the port registers, IR drop 0.70% on VDD and 0.57% on VSS, 24.2 mW in the workload (13.5 mW of it the SRAMs', an estimate), no slew or load over its limit, and no DRC marker outside the 13 rule classes that stock blocks break too (12,292 markers there).

With those rows gone, a second whole run on the same database (``signoff run signoff/ha_bank.toml -j 4``, 18 minutes) gave::

    SIGNOFF PASS ha_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The stage routes the whole bank again, so each run costs 20 to 50 minutes of detailed routing on 4 to 8 threads and moves the worst path by tens of picoseconds. An incremental route that keeps the untouched wires would be cheaper and steadier, but the first try at one failed as described above and was not taken further.
