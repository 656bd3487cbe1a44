porlock_ha flow bring-up
========================

The top's flow (synthesis with ``ha_bank`` as a black box, floorplan, power grid, scan and placement) was first run before the spine's RTL existed. It ran on a scratch top with the ports of ``porlock_ha``, and on a scratch bank of the planned size (106.002 × 81 µm, 300 rows) with the ports of ``ha_bank``. The scratch bank holds only port registers, so its abstract has the pins and supply straps of the plan but no real timing. The runs settled the points below. None of them depends on the scratch logic.

Core cut to whole sites
-----------------------

The first outline was 2 × 106.002 + 10 = 222.004 µm wide, moved up to 222.024 µm so that the mirrored east banks keep their M5 pins on the top's tracks. Macro placement then refused the east banks::

    [ERROR MPL-0034] Cannot place u_bank1 at (116.022, 131.22) (222.024, 212.22), outside of the core (0, 0) (221.994, 212.22).

``initialize_floorplan`` cuts the core to whole sites (54 nm), so the die width must be a multiple of 54 nm and, for the mirrored banks, sit at 24 nm modulo the 48 nm M5 pitch. Both hold every 432 nm. ``flow/porlock_ha/outline.tcl`` now takes the smallest such width at or above two banks and the channel, and the height as whole rows.

=============  ============  ============
               first cut     now
=============  ============  ============
die width      222.024 µm    222.264 µm
channel        10.020 µm     10.262 µm
core width     221.994 µm    222.264 µm
=============  ============  ============

With the bank's own planned width of 106.056 µm the same rule gives 222.264 µm and a channel of 10.152 µm.

Black box in synthesis
----------------------

Two faults came from slang. It checks the modules under a black box, so ``ha_bank`` parses only with the bank's sources and, under them, the SRAM models::

    rtl/ha_bank.sv:155:5: error: unknown module 'bank_gate'
    rtl/sram_line_64x256.sv:10:5: error: unknown module 'fakeram7_64x256'

The flow therefore reads every source of the design file and the two models. Slang also writes the bank's default ``ENTRIES`` on each black-box instance, which OpenROAD cannot read::

    [ERROR STA-0171] .../1_2_yosys.v line 20180, syntax error

The RTL instantiates ``ha_bank`` with no parameter, so ``flow/porlock_ha/synth_blackbox.tcl`` removes the value before synthesis.

Bank timing views from a gated clock
------------------------------------

The first views of the scratch bank were written from its placed database, with its root clock gate driving 1,695 registers through one unbuffered net. The Liberty model then carried that net as clock latency, and OpenSTA took it off every output::

    max_clock_tree_path: 4872.55322
    -4680.3 -4680.3 ^ u_bank1/xdout_valid (ha_bank)

Every path from a bank output read 4.7 ns early, so the top's placement could not see them. Views written without the gate give 186 ps from ``clk`` to ``xdout_valid``. The bank's own views must come from a database whose clock is ideal or built, never from a placed one with the gate in front of an unbuffered tree.

Rails on the die edge
---------------------

The core is the die, so the lowest row's VSS rail lies on the south edge, half outside the die. pdngen dropped its vias to the M5 straps::

    [WARNING PDN-0195] Removing 225 via(s) between M1 and M2 at (111.1320 um, 0.0010 um) for VSS

and ``check_power_grid`` found the rail and the port buffers on it floating in the south channel::

    [WARNING PSM-0038] Unconnected shape on net VSS at (107.082um, -0.009um) - (115.182um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The macro placement step now removes the rows on the south and north edges. After it both nets pass ``check_power_grid`` on the placed database, with every bank's M6 pins joined to the M7 straps, and ``analyze_power_grid`` runs once M8 and M9 have a resistance.

Sign-off modes
--------------

``signoff run --early`` on the synthesized netlist passed ``sdc`` (20 of 20), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3) once the configuration named the two modes and ``ha_bank``. Without a ``[[mode]]`` table the single default mode is ``func``, and the locked ``shift`` entries then match nothing::

    fail unmatched: 1 tighter limits bind nothing ...: [[timing.port]] shift matches no mode

The top's sign-off configuration therefore needs ``[[mode]]`` entries for ``func`` and ``shift``, both reading ``constraints/porlock_ha.sdc``, and a ``[[macro]]`` entry for ``ha_bank``.

Not checked
-----------

These runs judged no timing figure of the spine. The scratch bank's abstract stands in for the bank's, so the outline, the channel widths and every figure that uses bank timing are estimates until the bank's flow writes its views.
