# ANTENNAS AFTER ROUTING
# Diodes need free sites, so the fill is taken out around each round of repair and put back.
proc repair_routed_antennas {report drc_report} {
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas -report_file $report]} break
        remove_fillers
        repair_antennas -iterations 1 -ratio_margin 20
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement -verbose
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $report
}
