ha_bank first synthesis and outline
===================================

The first synthesis of the complete bank RTL (``ENTRIES`` = 32) ran through ORFS at the WC corner with an empty adder map, ``SYNTH_ARGS = -noabc`` and ``ASAP7_USE_VT = LVT RVT SLVT``. The placement that followed used the plan's outline of 106 × 81 µm.

Cell count
----------

The report of ``synth_stat.txt``::

    23146 4.53E+03 cells
    Chip area for module '\ha_bank': 4525.986260
    3402  992.023   DFFHQNx1_ASAP7_75t_L

=============================  ================  =================
figure                         plan              first synthesis
=============================  ================  =================
cells                          24,000            23,146
flops                                            3,402
cell area besides the SRAMs    2,640 to 3,120    2,926 µm²
area per cell                  0.11 to 0.13      0.126 µm²
SLVT share                     at most 28%       18.8%
=============================  ================  =================

The count is within 4% of the estimate, so ``ENTRIES`` stays at 32.

Outline
-------

The plan sized the bank from the synthesized cells alone. The flow adds scan flops (3,402 × 0.073 µm² = 248 µm²), taps and the buffers of placement, and on the plan's outline the check reported::

    outline 106.056 x 81.000 um, core 103.896 x 78.840 um
    utilization 59.5% placed (cells 3218 um2, macros 1658 um2, core 8191 um2), 63.5% projected after tree and repair
    MISS: projected utilization 63.5% is outside 53 +- 2%

The projection takes the tree and timing repair as 10% more cell area. At 53% the core needs (1.10 × 3,218 + 1,658) / 0.53 = 9,808 µm². At the plan's aspect of 1.31 this is a core of 113.508 × 86.400 µm (320 rows) and, with a 1.08 µm margin for pin access, an outline of 115.668 × 88.560 µm. The top then becomes 2 × 115.668 + 10 = 241.3 µm wide and 2 × 88.56 + 50 = 227.1 µm tall, an aspect of 1.06.

Configuration inputs
--------------------

The SDC first gave the ``cfg_`` inputs the late budget of ``xdout_ready`` (700 ps). On the bank's RTL these feed the field index of the response collector ten gates deep::

    setup WNS -105.4 ps, TNS -2912.2 ps
       -105.4 ps  depth 10  cfg_stop_id[0] -> u_collect.field_index[127]$_DFFE_PP_/D

The spine's configuration decoder registers ``stop_id``, ``mem_stop`` and ``mem_dir``, so these inputs come from spine registers like the others and take the 350 ps budget. Timed again on the same placement, the worst slack became −3.7 ps (TNS −10.4 ps), on ``xdout_ready`` to the reply tag registers.

Runs
----

===========  =================  ==============  ===============  ===========  ========  =========
run          outline (µm)       placed util.    projected util.  WNS (ps)     TNS (ps)  check
===========  =================  ==============  ===============  ===========  ========  =========
1            106.056 × 81.000   59.5%           63.5%            −105.4       −2,912    1 miss
1, re-timed                                                      −3.7         −10.4
2            115.668 × 88.560   49.6%           52.9%            +3.9         0         0 misses
===========  =================  ==============  ===============  ===========  ========  =========

Timing is at SS with 5% derates, 35 ps of setup uncertainty, ideal clocks and placement parasitics. The tree, hold repair and routing were not run. The SRAM figures rest on typical-only views and are estimates.
