# CALIBRATED WIRE ESTIMATE (top only)
# Sourced by open_stage after the platform's RC, so placement, the tree stage and routing repair on
# it. On the top's route of 728a60c, sign-off's slow extraction gave 1.20 times the placement
# estimate's wire capacitance on nets under 5 fF, 1.23 on 5 to 20 fF, 1.26 on 20 to 50 fF, 1.35 on
# 50 to 100 fF and 1.58 on nets over 100 fF (1,768 nets, one in 25 of those with 2 to 20 pins;
# runs/cll_top_eco_2.rst). Repairs on the platform's figures left long nets in the band to small
# drivers, and the ECO's first extraction read -3.025 ns where the route stage's estimate read
# -0.026 ns. The top's signal wires are therefore estimated with 1.4 times the platform's
# capacitance per micron, between the short nets' ratio and the long ones' that the repairs act on;
# the ECO, which edits only failing paths, uses 1.5. The clock tree's placement estimate is left as
# the platform gives it, so that the tree stage balances as before; once routed, the layer figures
# below apply to every net.
set top_estimate_scale 1.4
foreach {layer resistance capacitance} {Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $top_estimate_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $top_estimate_scale}]

# EDGE LIMIT
# The functional SDC reads this before it sets the design's max_transition: 1.0 ns in the flow's
# stages before the ECO, against the kit's 2.507 ns that sign-off and the ECO judge. At placement
# with the estimate above, 377 of 45,301 outputs were over 1.0 ns and 48 over 1.5 ns.
set ::top_flow_edge 1.0
