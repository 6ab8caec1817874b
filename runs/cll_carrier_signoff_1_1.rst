cll_carrier sign-off of the single-cycle build
==============================================

``signoff run signoff/cll_carrier.toml --record -j 8`` on the build of
runs/cll_carrier_cancel_3.rst, with the repository at 685bac6 (RTL of
161cb27 for the carrier, the flow of e867fc9), 2,496 s::

    SIGNOFF PASS cll_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals: die_area_um2 1.3446e+06 (at most 1.36e+06)

--record wrote runs/signoff.csv. The bench ran the twelve runs of 685bac6,
before the runs that catch mutants 14, 20 and 106 (runs/carrier_mutants_1_1.rst)
joined them, so its mutant figures are the earlier ones.

=============================== =================================== ===========================
figure                          this build                          release 1.0
=============================== =================================== ===========================
func setup slow / typ / fast    +0.064 / +0.926 / +1.380 ns         +0.071 / +0.905 / +1.348 ns
func hold slow / typ / fast     +0.234 / +0.123 / +0.003 ns         +0.258 / +0.130 / +0.050 ns
recovery / removal, worst       +0.053 ns (slow) / +0.050 ns (fast) +0.127 / +0.052 ns
shift setup slow, hold fast     +2.095 / +0.045 ns                  +1.773 / +0.051 ns
cells by the size check         38,579                              37,872
die                             916.80 x 1,466.64 um, 1,344,615 um2 909.60 x 1,451.52 um
power at test=workload          45.88 mW                            44.7 mW
static IR drop                  0.07% (0.898 mV)                    0.073%
coverage lines / branches       100% / 100%                         99.66% / 99.59%
mutants all / control           26 of 30 / 17 of 20                 28 of 30 / 17 of 20
exceptions (functional SDC)     9, the multicycle pair of the       13, 3 multicycle groups
                                export inside clk_dsp
=============================== =================================== ===========================

The worst hold, +0.003 ns at the fast corner, is the crossing from the model
register (clk_qtr) into the rotation's operand register (clk_dsp), with the
inter-clock hold uncertainty of 0.41 ns. It leaves almost nothing for flat
timing, where a block's hold read 4 to 6 ps worse than alone in earlier
layouts; ``make flat-timing`` judges it with the top's own clock arrivals.

DRC (every deck), LVS, antenna, routing, equivalence, gate-level runs and
crossings pass. The mutant survivors of this run are 6, 9, 14, 20, 95, 106
and 108.
