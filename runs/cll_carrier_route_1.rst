cll_carrier route 1: clock tree, routing, hold ECO and GDS
==========================================================

.. image:: cll_carrier_final.png

The carrier was taken from synthesis to GDS with ``make carrier-final`` (stages
cts, route and eco on the flow scripts of this commit; detailed routing on 8
threads, every other stage on 4). The floorplan and placement are those of
placement 7, with each scan chain now starting and ending on the clk_dsp flop
nearest its pins.

Clock tree
----------

The three trees came out 0.15 ns apart, so the two early ones got a buffer at
their root::

    mean arrival before balance: clk_dsp 1.294 clk_half 1.443 clk_qtr 1.289
    mean arrival after balance:  clk_dsp 1.417 clk_half 1.443 clk_qtr 1.412

A first try balanced with a delay cell on clk_qtr and overshot to 1.99 ns,
which put 0.55 ns of skew on every clk_qtr crossing and 600 hold misses into
repair. Buffers of about 0.12 ns each replaced it.

Hold repair stopped with RSZ-0064 after one pass, with 600 endpoints left
(most of them crossings among the three clocks, which carry 0.41 ns of hold
uncertainty). Calling it again until it converges, and then a delay cell in
front of each pin that it gave up on, left none at the fast corner on the
placement estimate.

Routing
-------

Global routing had no overflow (Metal2 66%, Metal3 42%, Metal4 32%). Setup
read worse on global routes (clk_qtr -1.27 ns, a gain register behind a hold
delay cell and a weak gate driving 0.13 pF), so the stage repairs slew and
setup again on the global routes and reroutes incrementally. Detailed routing
ended with 0 violations, and the antenna rounds with 0 violating nets. Wire
length 1,152,854 um.

Hold ECO on the extracted database
----------------------------------

Our extraction (the platform's rules) read hold worse than the router's
estimate::

    before ECO, fast   clk_dsp -0.067  clk_half -0.096  asynchronous +0.008
    after ECO, fast    clk_dsp +0.066  clk_half +0.016  asynchronous +0.004

The ECO stage lists every endpoint within 0.05 ns at the fast corner (the
sign-off reads minimum RC there) and every SRAM input left on a delay cell,
then inserts the cells in a fresh session on the routed database and reroutes
only those nets. Extraction drops the router's patches, so no session that
extracts writes a database.

Sign-off of the previous build
------------------------------

The full ``signoff run`` on the build before this one found what this build
fixes:

* slew 1.106 ns at an SRAM data pin (limit 0.595) behind a delay cell from
  repair_timing, now driven by a buffer;
* removal -0.019 ns from rst_n at two flops beyond the ECO's path count, now
  counted in full;
* shift-mode setup -1.45 ns on functional D inputs, which shift never captures,
  now bounded by the clk_qtr period with no hold check;
* unlisted clock crossings among the three DSP clocks, now declared related;
* gate-level runs that failed at 6 ns, because the bench's reset pins started
  low and never made an edge, so registers started from random values were
  not cleared.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - clock tree, placement estimate
     - +0.064 (clk_dsp)
     - +0.047
   * - global route, after repair
     - +0.045 (clk_qtr)
     - -0.155 (estimate)
   * - routed, own extraction, before ECO
     - +0.197
     - -0.096
   * - final, own extraction, ECO margin 0.1 ns
     - +0.162 (clk_dsp)
     - +0.055 (clk_half)
   * - sign-off, func (slow, fast)
     - +0.084
     - +0.008

With an ECO margin of 0.05 ns the sign-off still read removal -0.028 ns and
SRAM data hold -0.014 ns at the fast corner, so the margin is now 0.1 ns.

Sign-off
--------

``signoff run signoff/cll_carrier.toml --record`` at commit c6e8ed3 gave
SIGNOFF OPEN: 24 checks pass (timing in both modes at both corners, clocks,
electrical, crossings, routing, antenna, grid, IR 0.12%, DRC, LVS, equivalence
and the RTL match), and bench, coverage, mutants and gatesim are open on the
two listed bench misses (test=adjacent and test=envelope_lag), which fail on
the RTL and on both netlists alike. Our own scan-shift simulation passed on
all four chains (501, 501, 501 and 499 flops).

The figures above the sign-off row come from our own nominal-RC extraction.
