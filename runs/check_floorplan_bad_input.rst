Floorplan and scan check on a bad input
=======================================

scripts/check_floorplan.tcl was run on a scratch copy of the third carrier placement in which the
feedback SRAM (u_sram_fb/u_sram) had been turned from MX to R180, all else unchanged::

    checking 3_place_r180.odb
    ok   signal routing up to Metal5
    MISS macro u_sram_fb/u_sram leaves the core
    MISS SRAM u_sram_fb/u_sram in R180, allowed R0 MX
    ok   SRAM u_sram_ref/u_sram in R0
    ok   SRAM u_sram_ref/u_sram pin edge faces 41.6 um of rows
    ok   10 um halo around every SRAM is free of cells
    ok   utilization 57.5% (floorplan 54%)
    ok   every port on its edge
    ok   1789 scan flops on 4 chains
    2 misses

It exited with status 1. On the unchanged database it reports 0 misses and exits with 0. Its first
run on the top found a real miss: a scan chain that ended on a synchronizer's first stage
(u_modem_if/g_fifo[0].u_fifo.g_sync[0].u_wr_to_rd.meta), which the stitching then avoided.
