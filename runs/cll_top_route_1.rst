cll_top route 1: global routing with the channel table at the centre
======================================================================

Databases: the top's clock-tree database of clock tree 1 for the first probe,
and of clock tree 2 (runs/cll_top_cts_2.rst) for the route stage. Global
routing on Metal2 to TopMetal1.

First probe: the carrier's layer shares
---------------------------------------

Layer shares 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4 and up), as on the
carrier; five extra rounds with congestion allowed, to read the map::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           94893         57128           60.20%             1 /  3 / 434
    Metal3          175789        118076           67.17%             5 /  1 / 5402
    Metal4          231923         69159           29.82%             1 /  5 / 135
    Metal5          275237        142329           51.71%             9 /  0 / 2359
    TopMetal1        41110          1453            3.53%             1 /  2 / 31
    Total           818952        388145           47.40%            17 / 11 / 8361

By place (from the congestion report): 2,786 of the band's overflows lie
between x = 1,200 and 1,800 um, where the channel table fills 191 um of the
336 um band, and 5,015 lie over the carriers, where the capacity is zero:
wires that the router sent round the congested centre. Counting nets whose
placed pins lie on both sides of a vertical line gives about 690 at
x = 1,400 um, 330 to 480 at the west end and 300 to 460 at the east end. Most
of the nets at the centre belong to one unit each (u_search 170,
u_regs 143, u_chan_seq 47), spread round the table.

Second probe and the route stage: the band's layer shares
---------------------------------------------------------

At the top all east-west wiring runs in the band, so the top now holds back
0.5 on Metal2, 0.25 on Metal3 and 0.05 above (flow/scripts/route.tcl; the
carrier keeps its shares). The same five-round probe gave a total overflow of
518 (483 in the band between 1,200 and 1,800 um). The route stage on clock
tree 2, with all its extra rounds::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Metal2          136621         78923           57.77%             0 /  0 /  0
    Metal3          262192        152206           58.05%             3 /  0 / 24
    Metal4          269073         55245           20.53%             0 /  1 /  1
    Metal5          313256        114745           36.63%             3 /  0 / 96
    TopMetal1        41110           131            0.32%             0 /  0 /  0
    Total          1022252        401250           39.25%             6 /  1 / 121
    [ERROR GRT-0116] Global routing finished with congestion.
    route: 1254 s on 8 threads

All 121 lie between x = 1,300 and 1,600 um and y = 1,350 and 1,560 um: over
the west half of the channel table and the rows above it.

Decision
--------

Detailed routing was not started. The channel table moves to the west end of
the band, over the port-free part of u_carrier0 (finding L1 in the design
review, runs/cll_top_route_2.rst for the result).
