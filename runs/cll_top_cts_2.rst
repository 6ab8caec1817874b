cll_top clock tree 2: branches padded where they branch
=======================================================

Same RTL and placement flow as clock tree 1, rebuilt from synthesis on the
carrier's views (``make top-cts``); the scan-path SDC of commit 315752e also
rebuilt the carrier from its scan stage.

Diagnosis of clock tree 1
-------------------------

* The balance step selected the top's clk_dsp registers with ``all_registers
  -clock clk_dsp``. The master clock passes the swallowing gates, so that list
  also held every clk_half and clk_qtr register (2,355 pins, of which 62 hang
  on the clk_dsp register branch). Buffers at the branch's root hardly moved
  the list's mean, and the step put 54 sg13g2_buf_8 in series (5.4 ns) in
  front of the divider counter, the reset release and the other clk_dsp
  registers. That is the 7.76 ns at ``u_clkgen.phase[0]`` and the gate-enable
  and recovery misses of the first record.
* ``insert_buffer -location`` takes microns; the stage passed database units,
  so the branch root buffers were placed off the die and legalized far away
  (a probe of the same call showed a displacement of 2,117,286 um).

What the stage does now
-----------------------

* The sinks of each of the six branches (carriers' pins and top registers for
  clk_dsp, clk_half, clk_qtr) are found by walking the branch's buffers from
  the branch net; CTS dummy loads and the scan clock muxes' clk_dsp inputs
  are not sinks.
* A carrier pin's time is its arrival plus that clock's mean tree delay inside
  the carrier (the carrier's slow timing-view session); a register's time is
  its clock pin arrival.
* Target T is the latest sink time. Top-down, each tree net gets sg13g2_buf_8
  stages in front of its driver until the latest sink below it meets T, and a
  sink that shares its leaf with a later one gets stages of its own beside it.
  Three rounds, each followed by legalization and a new estimate.

Result (slow corner, placement estimate; ``build/cll_top/logs/cts.log``)
--------------------------------------------------------------------------

::

    before balance: carrier_dsp    sinks    4 min 3.537 mean 3.585 max 3.634
    before balance: register_dsp   sinks   62 min 2.332 mean 2.411 max 3.312
    before balance: carrier_half   sinks    4 min 3.782 mean 3.907 max 4.032
    before balance: register_half  sinks  942 min 2.494 mean 2.608 max 2.920
    before balance: carrier_qtr    sinks    4 min 3.584 mean 3.632 max 3.680
    before balance: register_qtr   sinks 1339 min 2.439 mean 2.482 max 2.953
    tree target T 4.032 ns
    after round 2: carrier_dsp    sinks    4 min 4.032 mean 4.084 max 4.135
    after round 2: register_dsp   sinks   62 min 3.979 mean 4.027 max 4.163
    after round 2: carrier_half   sinks    4 min 3.976 mean 4.033 max 4.080
    after round 2: register_half  sinks  942 min 3.991 mean 4.056 max 4.139
    after round 2: carrier_qtr    sinks    4 min 3.991 mean 4.038 max 4.085
    after round 2: register_qtr   sinks 1339 min 3.957 mean 4.023 max 4.077
    tree balance buffers: 400

All six branches lie within 3.957 to 4.163 ns (carrier pins counted with the
carrier's own tree), against 2.33 to 8.76 ns in clock tree 1. After setup and
hold repair::

    group          setup_wns   setup_tns   failing  hold_wns    (slow)
    clk_dsp           -0.034      -0.043         2     0.295
    clk_half           0.023       0.000         0     0.366
    clk_qtr            0.682       0.000         0     0.164
    asynchronous       0.239       0.000         0     0.669

Fast corner: every group met (clk_dsp +0.650, hold +0.044 or more). The two
misses are u_carrier0 tx_data into the pair sums at the east end, 2.7 mm away.
Clock tree 1 had setup -4.098 ns and recovery -2.613 ns at 1,993 registers.

These are placement estimates with the carriers' timing views. The sign-off
figures for skew and insertion come from the flat routed design (clock-skew
script) and are recorded with the top's sign-off run.
