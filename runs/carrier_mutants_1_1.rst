Carrier mutants 14, 20, 95 and 106
==================================

The carrier's sign-off mutant run on the RTL of 161cb27 caught 26 of 30 mutants over all modules
and 17 of 20 in control logic. Survivors 6, 9 and 108 (registers never reset) keep their earlier
reasons. For the other four we read the mutant in the sign-off's own mutated netlist, found why the
bench missed it and added a test. The RTL is unchanged. The new tests sit in existing runs, because
the bench already has the twelve runs that sign-off allows (a thirteenth fails design with
``bench/runs: 13 runs (at most 12)``), so the plusargs of design.json and designs/cll_carrier.json
are unchanged.

Mutant 14
---------

Cause. The corrected feedback calls ``corrected()`` twice, and the mutant sits in the call for the
whole residual (cancellation off or open loop), not in the shares. Yosys builds each saturation as
one select for "saturate" and one for the value, and the mutant forces the over-range test in the
value select only (mutated netlist, ``_1184_`` is feedback_q's next value and ``_1947_`` is
exporting)::

    assign _1184_ = _1947_ ? _1156_ : _1189_;
    assign _1190_ = _2069_ | _2068_;
    assign _1191_ = _1372_ ? 2'h1 : 2'h2;
    assign _1372_ = _2068_ | _1524_[14];

So feedback_q differs only when filtered_q - N_q falls below -32768, where it becomes +32767. That
needs N non-zero with the decimator at full scale. The saturation runs of test=fullscale have every
carrier's cancellation off (N = 0), and the cancellation runs use ADC words of at most 400.

Test. test=fullscale gains a bit-exact run on the saturation ADC words with carriers 1 and 3
exporting (CANCEL 5 and 6) beside carriers 0 and 2 with the cancellation off, their bursts on Q and
on I. In the model the whole residual falls below -32768 in 5 samples on carrier 0's Q and 7 on
carrier 2's I (``make tables``). The first vectors did not match the RTL by one LSB at DAC word 41:
the model gave a carrier with the cancellation off the N of the current loop sample, while
cll_cancel takes N from its clk_qtr hold for the whole residual as for the shares. The model now
does the same once a carrier of the system uses the residual split. No earlier vector changed, and
``make model`` prints the same lines as before.

Mutant 20
---------

Cause. With the mutant, L reaches the own model one clk_qtr edge after the PHASE write, while K is
on time. Every PHASE write of the bit-exact runs comes before MODE CLOSED, when the delay line
holds zeros, and the switch runs, which write L at edge A, judge the settled loops but not the
words.

Test. test=workload gains a bit-exact run on the ADC words of cancellation case 0 (carriers 0 and 1
at shares 1/2 and 1/4, since case 0 leaves its low-pass state behind). The PHASE of carrier 0 is
written from K 150, L 9 to K 60, L 14 1,200 clk_dsp cycles after the first ADC word. The ports
don't show the edge that takes the write, so the model writes the DAC words for 16 clk_qtr edges
from 1,196 cycles on, and exactly one must fit inside the window of the write::

    bit-exact cancellation path with a PHASE write, carriers 0 and 1: 2400 DAC words match the model, PHASE taken 1220 clk_dsp cycles after the first ADC word, the write ran from 1198 to 1225

Mutants 95 and 106
------------------

test=resets now also resets two carriers of the bench's own (tb/cll_tb_release.sv) together
mid-run, with their own clk_dsp, clk_half and clk_qtr. One is released one clk_dsp edge after a
clk_qtr edge Q, as the top releases its carriers, and the other after Q, Q + 2 and Q + 3 in turn.
Every port is compared in every cycle. The second instance is the reference, so the bench reaches
nothing inside the design. The cases are worked through in the design review (Carrier release
phase).

Mutant 106 (half_toggle never toggles) differs from the design only for the release after Q,
where a clk_half edge that is not a clk_qtr edge comes while dsp_phase is still wrong. That release
lies in the same clk_half cycle as the top's, one clk_dsp edge earlier. Releases in the other
clk_half cycle (after Q + 2 and Q + 3) see no such edge and can't show it. The release after Q is
driven from the first clk_qtr edge, and a reference sample at that edge loses its newest tap::

    BENCH FAIL: 206941.0 ns carrier released 0 clk_dsp edges after a clk_qtr edge: 17 cycles differ from one released after 1, first after clk_dsp edge Q + 22, tx_data ffff 0000, ...

Mutant 95 (export_i_on loaded at the ends of beats 3, 0 and 1) has no input sequence at the
carrier's ports that shows it. Both versions sample exporting in the same clk_qtr cycle once
dsp_phase is right, and exporting is 0 until then (Design review, Carrier release phase). The
sign-off proof stopped at its conflict limit, and the mutant stays a survivor. With it planted all
three releases agree.

The releases after Q + 2 and Q + 3 showed a weakness of the design. dsp_phase is still wrong in the
clk_dsp cycle after the first clk_qtr edge, so a reference sample at that edge loses a tap. The
sign-off run drives these two releases from 8 clk_qtr cycles after that edge. ``+release_early``
drives them from the first edge and fails, a listed miss (finding P1)::

    BENCH FAIL: 220462.0 ns carrier released 2 clk_dsp edges after a clk_qtr edge: 17 cycles differ from one released after 1, first after clk_dsp edge Q + 22, tx_data ffff 0000, ...
    BENCH FAIL: 233983.0 ns carrier released 3 clk_dsp edges after a clk_qtr edge: 17 cycles differ from one released after 1, first after clk_dsp edge Q + 22, tx_data ffff 0000, ...

Runs
----

Each mutant was first run by hand on a bench built from the sign-off's mutated netlist of 161cb27
(the RTL has not changed since), with ``+signoff_mutant=N``. Mutants 20 and 106 were also built as
one-line copies of rtl/cll_carrier.sv in build/. All runs fail as listed above (mutant 14:
``DAC word 46 is 0x3d6e, the model gives 0x3d76``, 3135 of 3200 words differ; mutant 20:
``0 of 16 write edges fit``, at best the first 1220 words), and with no mutant every run passes.
Then, at c735984::

    signoff run signoff/cll_carrier.toml --only lock,design,bench,coverage,mutants -j 4
    PASS  bench        17 of 17 items passed, 423 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 1100 s
            note: survivor 6 (all): rtl/cll_nco.sv:23: u_transmit_nco.clear_high is never reset
            note: survivor 9 (all): rtl/cll_decim2.sv:15: u_decim2.delay_i is never reset
            note: survivor 95 (control): rtl/cll_cancel.sv:350: 'dsp_phase == 2'd2' inverted ...
            note: survivor 108 (control): rtl/cll_carrier.sv:63: write_port is never reset

    signoff run signoff/cll_top.toml --only lock,design,bench -j 4
    PASS  bench        17 of 17 items passed, 160 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

.. list-table:: carrier sign-off, lock, design, bench, coverage and mutants
   :header-rows: 1

   * - figure
     - 161cb27
     - c735984
   * - mutants, all modules
     - 26 of 30 (survivors 6, 9, 14, 20)
     - 28 of 30 (survivors 6, 9)
   * - mutants, control logic
     - 17 of 20 (survivors 95, 106, 108)
     - 18 of 20 (survivors 95, 108)
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - bench runs, all together
     - 49.6 s
     - 57.4 s
   * - test=fullscale, resets, workload (simulated)
     - 499 us, 193 us, 2 ms
     - 531 us, 234 us, 2 ms

The new work adds about 100 us of simulated time to three runs. The runs that did not change grew
too (test=switch 7.1 to 8.2 s), so most of the rise is the machine's load, about 12 on 15 cores
during this run. Both totals are over the bench's 40 s, as before.

Not done or not checked: gatesim and the top's coverage and mutant runs were not run with the new
bench. The README still lists 95 and 106 as reasoned survivors and was not changed here. Finding
P1 is open, and its run with ``+release_early`` fails.
