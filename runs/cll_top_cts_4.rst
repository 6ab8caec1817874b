cll_top tree stage on the carrier with the neighbour cancellation
=================================================================

Build of commit 7922a45 (tree stage only; the top was not routed).
The top's synthesis, floorplan and placement ran on the views of the
carrier's final database (909.60 x 1,451.52 um). Floorplan by the 52% rule:
cells 566,488 um², SRAM 79,720 um², band 332.64 um, die 3,708.48 x 1,799.28
um (2.06:1). Placement (slow corner, estimated wires): setup -0.044 ns at
15 endpoints, all at the exports sum (u_carrier3/cancel_out into
u_cancel_sum's register), hold -0.437 ns before the tree.

First tree run: the stage stopped in the carrier H-trees::

    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'carrier_tree_dsp17277/A' is not connected to net 'clonenet_1_carrier_clk_dsp17239'.

Timing repair at placement had cloned the driver of each carrier clock branch
and moved two carrier pins of each clock to the clone's net, so the branch's
tree held only two of the four pins. The tree stage now puts every carrier
pin of the clock back on the branch net after taking the tree builder's
cells out (six pins moved back in the second run).

Second run: the tree was built, and its own check failed the stage, as it
must, on insertion at the slow corner::

    FAIL func slow clk_dsp insertion 5.369 ns at u_carrier2/clk_dsp, limit 4.6 ns
    FAIL func slow clk_half insertion 5.180 ns at u_carrier2/clk_half, limit 4.6 ns
    FAIL func slow clk_qtr insertion 5.237 ns at u_carrier1/clk_qtr, limit 4.6 ns

The carrier pins arrive at 3.43 to 3.53 ns (slow), each carrier's three pins
within 0.033 to 0.092 ns of one another, and the carrier's own tree adds its
mean of 1.85 ns (clk_dsp, slow view). In the build of f39f8cb the pins
arrived at 2.34 to 2.41 ns and the carrier's tree added about 1.6 ns. The
centre node stands at x 1,854 um, and each H-tree leg now spans a die 553 um
wider, with repeaters every 200 um. At the fast corner insertion is 2.47 ns
and the crossing skew is met; at the slow corner the widest crossing pair
is clk_dsp to clk_half at -0.438 ns (u_carrier_reset0/stage), inside 0.6 ns.

Open: the H-tree's depth at the slow corner (about 1.1 ns more than before)
must come down by at least 0.8 ns, or the carrier's own tree be shortened,
before routing; the clock slew (0.140 ns worst) is met.
