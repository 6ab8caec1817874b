Top build of release 1.2
========================

The top was laid out again from the RTL of 3954e1d (interrupt level, control port, modem FIFOs,
control reset release) on the carrier's release 1.2 views (build of d4c3244,
runs/cll_carrier_build_1_2.rst), with the flow of release 1.1.

Stages
------

====================== ====================================================================
stage                  slow corner
====================== ====================================================================
synthesis              40,018 cells in the report (four carrier instances and the SRAM
                       among them)
floorplan              cells 569,678 um2, SRAM 79,720 um2, band 332.64 um, die 3,743.04 x
                       1,814.40 um (2.06:1), 6,791,372 um2 (goal 6,888,000 um2)
placement              -0.871 ns before repair, -0.022 ns after (u_search's product sums)
tree stage             met after repair; insertion 2.099 / 2.125 / 2.091 ns at the top's
                       sinks for clk_dsp / clk_half / clk_qtr, skew 0.209 / 0.287 / 0.314 ns
global route           no overflow; -0.453 ns after repair
detailed route         -0.088 ns on the estimate, 2,242 s on 12 threads
ECO                    round 0 met setup and hold in every mode and corner with 3 slew and
                       1 fanout misses, round 1 met everything (727 s)
====================== ====================================================================

Final stage
-----------

The boundary stage's first run met every target in round 2 and went on, because a clock pin's
window of 0.133 ns still asked for a pad:

::

    boundary round 2: views clean, 0 clock pin windows over 0.15 ns, 0 crossings over 0.6 ns,
      0 clocks with skew over 0.6 ns, 0 clocks spread over 0.15 ns across the carriers, flat worst slack 0.000 ns
    round 2: u_carrier1/clk_dsp at 2.042 ns in a window of 0.133 ns gets 1 sg13g2_buf_8 in front of carrier_leaf_dsp28203
    boundary round 3: views clean, 1 clock pin windows over 0.15 ns, ... flat worst slack -0.057 ns
    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin
    Error: final.tcl, 21 boundary repair failed (...boundary.log): child killed: segmentation violation

Round 4's incremental detailed route crashed in the router's pin access and the stage left no
database. The rounds now end after round 3 (7ef879f), and the stage keeps its best
round. Round 2 of release 1.1's build was kept the same way.

RESULTS_PENDING
