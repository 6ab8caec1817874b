Release 1.1: make signoff as one command from a clean checkout, with the release bars
======================================================================================

The release commit is 01cfc46. A clean clone of it, with build/ a link to an empty folder and
the locked limits in place, ran on 2026-12-26 and 2026-12-27 (UTC)::

    make signoff SIGNOFF_FLAGS="--release -j 11"

as one command: every level from synthesis to GDS, ECOs and the top's final stage included, the
carrier's views, ``signoff run signoff/cll_carrier.toml --release -j 11`` beside the top's build,
``signoff run signoff/cll_top.toml --release -j 11``, the hand-off views and the own checks.
--release applies the release bars (an open item fails, and the record check compares the run's
main figures with runs/signoff.csv, which the sign-off runs at a442b09 and 67fa43f wrote), so
the sign-off runs of this build are the release runs. Nothing else ran on the machine during it.
The flow stages run on 4 threads, the carrier's route and ECO on 8, the top's route, ECO and
final stage on 12; the sign-off on 11, so that the carrier's sign-off and the top's 4-thread
stages beside it fill the 15 cores.

The build repeats the earlier one: the carrier's placement (3_place.def) and routed netlist
(6_final.v), and the top's routed netlist (6_final.v), are byte for byte those of the build
behind the sign-off runs at a442b09 and 67fa43f (md5sum; the synthesis netlists differ only in
the source paths of their attributes, the SPEF and GDS files in their dates).

Verdicts
--------

The last line of each sign-off run::

    SIGNOFF PASS cll_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cll_top: 31 passed; not applicable: frozen, rebuilt, faults

record passed 26 of 26 figures at each level (every figure equal to the recorded one). goals:
carrier die_area_um2 1.3446e+06 (at most 1.36e+06); top bench_loop_latency_cycles 33 (at most
40), search_cycles_per_lag 511.61 (at most 512), die_area_um2 6.7809e+06 (at most 6.888e+06).
levels: the top reads the carrier's report of this run, which says PASS. lock: 2 of 2 locked
files equal at each level. signoff/pending is empty.

Figures (each report's figures line)::

    cll_carrier: synth_cells=40683 die_area_um2=1.3446e+06 core_area_um2=1.3168e+06
                 cell_area_um2=6.2954e+05 wire_length_um=1.8668e+06 power_mw=45.71
                 setup_slack_ns=0.053012 hold_slack_ns=0.003306 timed_endpoints=18875
                 exceptions=9 excepted_endpoints=7406 multicycles=3
    cll_top:     synth_cells=40150 die_area_um2=6.7809e+06 core_area_um2=6.7071e+06
                 cell_area_um2=7.7015e+05 wire_length_um=3.8072e+06 power_mw=231.89
                 setup_slack_ns=0.036064 hold_slack_ns=0.050183 timed_endpoints=22320
                 exceptions=44 excepted_endpoints=11422 search_cycles_per_lag=511.61
    both:        bench_loop_latency_cycles=33 (33 on each clk_half phase)
                 bench_retrain_cycles=32871 bench_retrain_cycles_port_bound=32903
                 bench_modem_words_per_second_carrier0..3=2.7004e+06 2.7001e+06 2.7004e+06 2.7e+06

Worst slack by mode and corner (ns; setup includes recovery where recovery is the worse)::

    level    mode   corner  setup    hold     endpoint of the worse of the two
    carrier  func   slow    +0.053   +0.234   rst_n recovery into u_cancel/back_i[56]
    carrier  func   typ     +0.920   +0.123
    carrier  func   fast    +1.159   +0.003   u_cancel/model_i[10] to second_operand[10] (hold)
    carrier  shift  slow    +2.095   +0.235
    carrier  shift  fast    +4.928   +0.045   u_cancel/feedback_q[15] to u_sram_fb A_DIN (hold)
    top      func   slow    +0.036   +0.259   u_carrier2/cancel_out[1] to u_cancel_sum/low_bits[7]
    top      func   typ     +0.742   +0.131
    top      func   fast    +1.042   +0.050   u_search partial_re[14] to energy_partial[46] (hold)
    top      shift  slow    +3.909   +0.259
    top      shift  fast    +4.817   +0.050

(Output paths give the carrier's typ and fast func setup figures, +0.920 and +1.159 ns against
+0.926 and +1.380 ns register to register, its fast shift setup, and the top's typ and fast
setup figures in both modes, all to scan_out or cancel_out; the top's func slow setup is
register to register, its output setup there +0.209 ns.) TNS is 0 in every mode and corner. The top
is timed with the carrier's Liberty views; flat timing is an own check (below).

Other items: DRC on every deck, LVS, routing, antenna, gate-level runs, electrical and the
crossing schemes pass at both levels. Static IR drop 0.088% (carrier) and 0.191% (top). Power
45.71 mW (carrier) and 231.9 mW (top, each carrier at its own 45.71 mW) on test=workload at the
typical corner. Size 38,579 carrier cells and 36,837 top cells, buffers and ties aside (cells
inside the carriers not counted at the top).

Coverage and mutants: carrier lines 100% (1,188), branches 100% (497); mutants 28 of 30 and 18
of 20 (survivors 6, 9, 95 and 108). Top lines 100% (2,276), branches 99.787% (936 of 938);
mutants 29 of 30 and 19 of 20 (survivors 24 and 108). The carrier's control draw counted mutant
108 (write_port never reset, rtl/cll_carrier.sv) as a survivor in this run; the sign-off run at
a442b09 had set it aside by rule and drawn 112 in its place (caught), so that run read 19 of 20.
Both runs pass the bar of 70%.

Wall time of make signoff
-------------------------

Started 21:49:40 on 2026-12-26. Each flow stage prints its wall time and thread count at the
end of its log (build/cll_carrier/logs, build/cll_top/logs); the sign-off runs and the views by
their files' times.

======================================================== ======= ==========
step                                                     threads wall time
======================================================== ======= ==========
carrier synthesis                                        4       57 s
carrier scan, floorplan, pins, power grid                4       5 s
carrier placement                                        4       184 s
carrier clock tree                                       4       156 s
carrier route                                            8       2,023 s
carrier ECO (search 47 s, rounds 1,469 s)                8       1,516 s
carrier final stage and GDS (65 s, 9 s)                  4       74 s
carrier views, one session a corner (79, 81, 81 s)       4       241 s
carrier sign-off (beside the top's stages)               11      1,884 s
top synthesis                                            4       60 s
top scan, floorplan, pins, power grid                    4       18 s
top placement                                            4       599 s
top clock tree                                           4       930 s
top route                                                12      3,546 s
top ECO (search 1 s, rounds 1,630 s)                     12      1,631 s
top final stage and GDS (2,426 s, 17 s)                  12      2,443 s
top sign-off                                             11      1,862 s
views (make views)                                       4       73 s
scan shift, carrier and top (make scan-sim)              1       2,529 s
four-state and utilization                               1       about 5 s
flat timing, four runs (make flat-timing)                4       about 450 s
clock skew, two runs (make clock-skew)                   4       674 s
IR between straps, SDC crossings (three runs)            1, 4    44 s
======================================================== ======= ==========

Totals: carrier stages 4,015 s, carrier views 241 s, top stages 9,227 s (from 23:00, while
the carrier's sign-off ran beside them for 1,884 s), top sign-off 1,862 s, views 73 s, own checks
3,701 s (02:06:50 to 03:08:31). make signoff took 5:18:50 (19,130 s) by /usr/bin/time, with
533% CPU on average and 7.7 GB of peak resident memory, and exited 0 at 03:08:31 on 2026-12-27.

Own checks
----------

Every own check passed, and each log equals that of the build of 67fa43f (runs/
cll_top_build_1_1c.rst) but for the checkout's path:

* scan shift: top chains of 4,827 / 4,827 / 4,827 / 4,794 flops through the four carriers, carrier
  chains of 928 / 928 / 928 / 921, each flushed through the routed netlist;
* four-state: PASS;
* utilization: carrier 54.1% at the floorplan and 59.9% final (target 54%), top band 53.2% and
  68.5% (target 52%);
* flat timing (both netlists, both extractions): func slow setup +0.064 ns, hold +0.235 ns; func
  fast setup +0.956 ns, hold +0.050 ns; shift slow setup +2.095 ns, hold +0.235 ns; shift fast
  setup +4.798 ns, hold +0.050 ns; TNS 0;
* clock skew: within clk_dsp / clk_half / clk_qtr 0.512 / 0.520 / 0.514 ns slow and 0.331 /
  0.291 / 0.278 ns fast (limit 0.6); crossing skew at most 0.538 ns slow and 0.226 ns fast;
  insertion 4.246 ns slow and 1.931 ns fast (limit 4.6); carrier pin windows 0.028 to 0.108 ns
  slow and 0.023 to 0.118 ns fast;
* IR between the straps 0.0035% (u_carrier1 VSS), 0.283% in all with both levels' drops;
* SDC crossings: no exception between two of clk_dsp, clk_half and clk_qtr in the carrier's
  SDC (2 exceptions read), the top's (28) or flat (36).

Open after the release
----------------------

The README's open list stands: clk_qtr's pins spread 0.170 ns across the carriers (no limit);
carrier mutant survivors 6, 9, 95 and 108 and top survivors 24 and 108; finding P1 (listed miss,
+release_early), C3 and C4 without runs, S4; the carrier's fast hold of +0.003 ns; no PA model;
no abstract or timing model of cll_top; the bench's twelve runs take 79 to 81 s in the sign-off
runs, over the 40 s that sign-off notes as slow for gate-level runs and mutants.
