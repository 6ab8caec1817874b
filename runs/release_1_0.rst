Release 1.0: sign-off and release runs of both levels, and the wall time of make signoff
=========================================================================================

The build is the clean-checkout build of runs/cll_top_boundary_2.rst and runs/cll_top_signoff_6.rst:
every build began empty, the carrier and the top's stages up to the ECO ran on the flow inputs of
45980a2 and the top's final stage on those of 3f6ea76. At 64fb142 the checkout took the locked
limits of release 1.0, whose outline goals follow the floorplan rule on the design with the
neighbour cancellation (carrier at most 1,360,000 um2, top at most 6,888,000 um2), and the pending
list became empty. Nothing that a flow stage reads changed, so make redid no stage.

Runs, on 2026-12-26, in that checkout at 64fb142:

======================================================================= =========== ===========
command                                                                  threads     wall time
======================================================================= =========== ===========
``make signoff-carrier SIGNOFF_FLAGS="--record -j 14"``                  14          865 s
``make signoff-top SIGNOFF_FLAGS="--record -j 14"``                      14          2,456 s
``signoff run signoff/cll_carrier.toml --release -j 7 --out ...``        7           1,215 s
``signoff run signoff/cll_top.toml --release -j 7 --out ...``            7           1,399 s
``make four-state``                                                      1           2 s
======================================================================= =========== ===========

The two release runs ran side by side, each with its own --out (build/signoff_release/NAME).
--record wrote the sign-off runs' figures to runs/signoff.csv, and the file did not change: every
figure equals that of the sign-off runs at c1844c9.

Verdicts
--------

Each run's last line::

    SIGNOFF PASS cll_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cll_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cll_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS cll_top: 31 passed; not applicable: frozen, rebuilt, faults              (--release)

In the release runs the record check passed 26 of 26 figures at each level. goals: carrier
die_area_um2 1.3203e+06 (at most 1.36e+06); top bench_loop_latency_cycles 33 (at most 40),
search_cycles_per_lag 511.61 (at most 512), die_area_um2 6.6866e+06 (at most 6.888e+06). levels:
the top reads the carrier's report (build/signoff/cll_carrier/report.json says PASS). lock: 2 of 2
locked files equal.

Figures of the sign-off runs (the report's figures line)::

    cll_carrier: synth_cells=39935 die_area_um2=1.3203e+06 cell_area_um2=6.1748e+05 power_mw=44.698
                 setup_slack_ns=0.071068 hold_slack_ns=0.049536 timed_endpoints=18325
                 exceptions=13 excepted_endpoints=7478 multicycles=3
    cll_top:     synth_cells=39465 die_area_um2=6.6866e+06 cell_area_um2=7.6056e+05 power_mw=230.17
                 setup_slack_ns=0.078943 hold_slack_ns=0.05131 timed_endpoints=22400
                 exceptions=44 excepted_endpoints=11454 search_cycles_per_lag=511.61
    both:        bench_loop_latency_cycles=33 (33 on each clk_half phase) bench_retrain_cycles=32871

Coverage and mutants as at c1844c9: carrier 99.658% lines, 99.593% branches, mutants 28 of 30 and
17 of 20 (survivors 6, 9, 95, 106, 108); top 99.504% lines, 99.346% branches, 29 of 30 and 19 of
20 (survivors 24, 109). IR 0.073% (carrier) and 0.269% (top); size 37,872 and 36,158 cells,
buffers and ties aside.

The exceptions check passes at the carrier and notes that the multicycle paths at
flow/cll_carrier.func.sdc lines 104, 105, 116, 117, 127 and 128 need the project's proof or
assertion; the bench probes of ``make probes`` are that assertion. Two of the three groups cross
between clk_qtr and clk_dsp, an open deviation of release 1.0 from the requirements and the
specification (doc/plan.rst, Exceptions).

Wall time of make signoff
-------------------------

make signoff has not run as one command. Its steps ran as separate targets on this build, and
each flow stage printed its wall time and thread count at the end of its log. The carrier's flow
ran twice on 2026-12-25: the first run (15:47, 0d7fa48) gave synthesis and was stopped during
routing; the second (15:55, on the flow of c4e7af7) redid the stages from scan insertion on. The
top's flow ran twice: the first run (17:29, 45980a2) wrote the carrier's views and the top's
stages to placement and was stopped in the clock-tree stage, 19 minutes after the second run
(17:49) had started its own copy of that stage; the second run gave the tree, route and ECO. The
top's final stage ran again on the flow of 3f6ea76 (22:02). Other runs (trial builds, CI trials,
the carrier's sign-off) shared the machine's 15 cores during several stages, among them the
carrier's route and the top's placement and clock tree.

======================================================== ======= ==========
step                                                     threads wall time
======================================================== ======= ==========
carrier synthesis                                        4       55 s
carrier scan, floorplan, pins, power grid                4       7 s
carrier placement                                        4       217 s
carrier clock tree                                       4       164 s
carrier route                                            8       1,736 s
carrier ECO (search 58 s, rounds 1,331 s)                8       1,389 s
carrier final stage and GDS (68 s, 9 s)                  4       77 s
carrier views, one session a corner (86, 75, 75 s)       4       236 s
carrier sign-off                                         14      865 s
top synthesis                                            4       59 s
top scan, floorplan, pins, power grid                    4       17 s
top placement                                            4       787 s
top clock tree                                           4       1,257 s
top route                                                12      3,125 s
top ECO (search 0 s, rounds 3,737 s)                     12      3,737 s
top final stage and GDS (1,209 s, 9 s)                   12      1,218 s
top sign-off                                             14      2,456 s
views (make views, 3f6ea76)                              4       42 s
scan shift (make scan-sim, 3f6ea76)                      1       1,471 s
four-state (make four-state, 64fb142)                    1       2 s
utilization and IR between straps (3f6ea76)              1       5 s
flat timing, four runs (make flat-timing, 3f6ea76)       4       286 s
clock skew, two runs (make clock-skew, 3f6ea76)          4       419 s
======================================================== ======= ==========

Totals: carrier stages 3,645 s, carrier views 236 s, carrier sign-off 865 s, top stages 10,200 s,
top sign-off 2,456 s, views 42 s, own checks 2,183 s; 19,627 s, 5 h 27 min. The sources are the
stage logs under build/cll_carrier/logs and build/cll_top/logs with the make logs of each run,
and the start and end times of the logs of the views, the own checks and the sign-off runs. The
views and the own checks ran beside this build's release runs under the earlier limits
(scan-sim) or its top sign-off at 3f6ea76 (flat timing, clock skew).
