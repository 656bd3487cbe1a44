ha_bank area after the tree and repair
======================================

The floorplan check projects the placed cell area 10% higher for the clock tree and timing repair. One run continued a placed database (23,511 cells) through ORFS's tree step to measure that growth.

With the stock tree step, which repairs against the SDC as the flow wrote it before the tree, hold repair did not end::

    [INFO RSZ-0046] Found 5074 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5077 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

That SDC still counts the port delays from the ideal clock, so every port register looked 200 ps or more late against its inputs. The tree step now skips its own repair (``SKIP_CTS_REPAIR_TIMING = 1``) and the hook ``flow/common/post_cts.tcl`` sets ``clock_tree_built``, reads the committed SDC again, so that the budgets count from the tree's mean arrival, and then repairs setup and hold. ``flow/common/pre_cts.tcl`` estimates clock wires on M5 in place of the platform's 51 ohm/µm. The step then took under a minute::

    worst slack max -61.17     (after the tree, before repair)
    worst slack min -60.47
    [INFO RSZ-0046] Found 407 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 646 hold buffers.
    worst slack max 1.58
    worst slack min 0.05

=========================  ==============  ==============  ===========
database                   cell area       utilization     tree
=========================  ==============  ==============  ===========
placed                     3,269 µm²       50.2%
after tree and repair      3,440 µm²       52.0%           215 buffers
=========================  ==============  ==============  ===========

The tree and repair added 5.2%, against the 10% that the check assumes, and the bank reached 52.0%. The check keeps 10%, because routing repair and the final hold repair at both corners come later, and its tolerance of 2 points covers both figures. Slack here is at SS with placement parasitics only. The fast corner, the SRAMs' own clock branch and routing were not examined.
