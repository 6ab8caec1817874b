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

The second run repeated rounds 0 to 3 exactly and kept round 2 (``kept round 2`` in
build/cll_top/reports/boundary_rounds.txt). The final stage then read setup and hold met in
every mode and corner on the views. Round 2's flat timing and clock figures:

====================================== ===============================================
figure                                 round 2, flat
====================================== ===============================================
func setup / hold, slow                +0.150 / +0.197 ns
func setup / hold, fast                +1.007 / +0.057 ns
carrier pin windows, slow              0.009 to 0.133 ns (limit 0.15)
pins across the carriers, slow         clk_dsp 0.025, clk_half 0.115, clk_qtr 0.134 ns
                                       (release 1.1: clk_qtr 0.170 ns)
skew within each clock, slow           clk_dsp 0.446, clk_half 0.433, clk_qtr 0.497 ns
====================================== ===============================================

Sign-off and own checks
-----------------------

``signoff run signoff/cll_top.toml --record -j 10`` on this build, after the carrier's
``signoff run signoff/cll_carrier.toml --record -j 4`` (SIGNOFF PASS cll_carrier: 29 passed):

::

    SIGNOFF PASS cll_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================ ====================================================
figure                       value
============================ ====================================================
func setup, slow/typ/fast    +0.071 / +0.859 / +1.118 ns
func hold, slow/typ/fast     +0.197 / +0.115 / +0.057 ns
shift setup slow, hold fast  +4.042 / +0.057 ns
power, IR                    226.3 mW, 0.163%
cells                        36,782 by the size check, 40,013 in synthesis
mutants, coverage            29 of 30 and 20 of 20 (survivor 24); lines 100%,
                             branches 99.79%
flat timing                  PASS in both modes at both corners (func slow setup
                             +0.150 ns, func fast hold +0.057 ns)
clock skew                   within clk_dsp / clk_half / clk_qtr 0.446 / 0.433 /
                             0.497 ns slow; crossing skew at most 0.464 ns
scan shift, utilization,     PASS (top chains 4,828 / 4,828 / 4,828 / 4,798);
IR between straps            top 67.1% final; 0.265% in all
============================ ====================================================

The sign-off took 2,095 s on 10 workers beside the scan shift simulation. Not run on this build:
the release run from a clean checkout (``--release``), which also compares the figures with
runs/signoff.csv as written by these two runs.
