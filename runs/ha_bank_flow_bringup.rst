ha_bank flow bring-up
=====================

The bank's flow (synthesis through detailed placement, scan insertion, the landing checks and ``signoff --early``) was first run while the bank's RTL was being written. It ran on a scratch module with the ports of ``ha_bank`` and both SRAM wrappers, which was not kept. The runs settled four points of the flow and the constraints. Their figures describe that module, not the bank, and are not repeated here.

Multicycle paths on the configuration inputs
--------------------------------------------

The first SDC gave the static ``cfg_`` inputs a two-cycle multicycle path. The early run passed it but asked for a proof::

    PASS  exceptions   3 of 3 items passed, 34 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
            or false paths inside one clock, at constraints/ha_bank.sdc:60, constraints/ha_bank.sdc:61

The exception rested on the quiet-write rule, which no assertion in the RTL states, so it was removed and the inputs were given a single-cycle budget. The first synthesis of the bank then settled that budget at 350 ps (*ha_bank first synthesis and outline*). The SDC has no exception beyond the case analysis on ``scan_en``.

Port entries for the early run
------------------------------

With no ``[[timing.port]]`` in the bank's configuration, the early run failed every port::

    FAIL  sdc          12 of 20 items passed, 35 s
            fail input_delay/func: bank_rst, cfg_mem_dir, cfg_mem_stop[0] and 353 more: no [[timing.port]] gives input_ns
            (the SDC has [0, 0.35] ns as written at SS); xdout_ready: no [[timing.port]] gives input_ns ...

The bank's configuration therefore needs the budgets as port entries, with ``xdout_ready`` ahead of ``*``:

============  ============  =============  ===================  =======
ports         input_ns      output_ns      driver               load_ff
============  ============  =============  ===================  =======
xdout_ready   [0.0, 0.7]                   BUFx4_ASAP7_75t_R    10
\*            [0.0, 0.35]   [0.0, 0.761]   BUFx4_ASAP7_75t_R    10
============  ============  =============  ===================  =======

With them the early run gave ``sdc 20 of 20``, ``constrained 19 of 19`` and ``SIGNOFF PARTIAL``.

Scan shift behind the root clock gate
-------------------------------------

In the shift mode, ``check_setup`` in OpenROAD found every gated register unconstrained::

    mode shift, 4582 instances
    Warning: There are 1486 unconstrained endpoints.

``scan_en`` drives the SE pin of the bank's root ICG, and OpenSTA passes no edge through an ICG whose SE is held at 1. The registers are clocked in silicon, and sign-off times them itself. The landing checks therefore skip the unconstrained-endpoint test in the shift mode only and keep the others (no clock, loops, multiple clocks) and the SDC name checks there.

Supplies of placement buffers
-----------------------------

The first landing check found the port buffers that global placement adds with their supply pins on no net::

    input232/VDD on no net
    FAIL: 1528 supply pins on no net after global_connect

The flow now runs ``global_connect`` after detailed placement (``POST_DETAIL_PLACE_TCL``), and the check passes in all three modes.

Not checked
-----------

These runs judged no timing figure, utilization or run time of the bank, which need its own RTL.
