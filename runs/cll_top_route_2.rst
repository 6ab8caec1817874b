cll_top route 2: channel table at the west end
==============================================

Floorplan of commit b2276c6: the channel table in MX over the port-free part
of u_carrier0, east edge flush with the carrier's (359.94 to 776.58 um); all
else as in route 1 (layer shares 0.5, 0.25 and 0.05 at the top). Stages
floorplan to route, 4 threads, detailed routing on 8.

Placement and clock tree
------------------------

Placement: the cells fill 51.3% of the rows (target density 0.61); after
repair the slow corner reads -0.224 ns at one u_search multiplier path.
Clock tree (build/cll_top/logs/cts.log)::

    tree target T 4.011 ns
    after round 2: carrier_dsp    sinks    4 min 3.977 mean 4.022 max 4.067
    after round 2: register_dsp   sinks   62 min 3.947 mean 3.984 max 4.149
    after round 2: carrier_half   sinks    4 min 3.953 mean 4.005 max 4.046
    after round 2: register_half  sinks  942 min 3.943 mean 4.015 max 4.071
    after round 2: carrier_qtr    sinks    4 min 3.948 mean 4.044 max 4.176
    after round 2: register_qtr   sinks 1339 min 3.980 mean 4.056 max 4.102
    tree balance buffers: 265

After the tree's repair, slow corner: clk_dsp -0.016 ns (one endpoint),
clk_half and the rest met; fast corner met.

Global routing
--------------

A five-round probe with congestion allowed had no overflow, and the route
stage's own global route ended after four extra rounds::

    Metal3          261870        142973           54.60%             0 /  0 /  0
    Metal5          313970        120233           38.29%             0 /  0 /  0
    Total          1022668        370793           36.26%             0 /  0 /  0

Route 1 (table at the centre) ended with 121 after all its rounds.

Repair on the global routes (slow): before, clk_half -1.560 ns at 140
endpoints, all inside u_search; after, -0.265 ns at 110 (u_search
best_square compare), every other group met; fast corner met.

Detailed routing
----------------

871 antenna diodes beside the carriers' pins first. Violations by router
round, with the two antenna rounds that each reroute::

    19873 6019 5402 85 7 7 0 | 946 60 40 0 | 76 2 1 0
    ANT-0002 Found 0 net violations.
    route: 2365 s on 8 threads

The extracted timing, the hold ECO and the sign-off run follow in the top's
sign-off record.
