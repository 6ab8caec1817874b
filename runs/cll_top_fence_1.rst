cll_top fence 1: the summer held at the east end
================================================

Trial of commit 70d516c, stopped in the ECO's first round. The top was rebuilt
from its floorplan stage on the unchanged carrier (the carrier's stages ran
again on their edited scripts and gave the same database byte for byte). Flow
stages on 4 threads, detailed routing and the ECO on 8.

Idea
----

In sign-off 2 the two failing endpoints were carrier-pair sums. The pair adder
sat near the carriers' pins and its last bits about 1.5 mm away beside its
registers, so one carry node drove the band::

     1    0.247    1.200    0.941    7.985 v u_dac_sum/_453_/Y (sg13g2_nand2_2)

The plan puts the pair registers, the four-carrier sum and the DAC register at
the east end. The floorplan stage put every u_dac_sum cell (436 cells,
6,828 um2) in an exclusive region of 230 sites by 33 rows at the band's east
end (49.6% full), and the place stage removed the region after global
placement, since check_placement stops on a region with a vector range error
(place.tcl, first try of this build).

Result
------

The adder came out compact, but global placement lost ground everywhere else:

===================================== ============ ============
figure (slow corner)                   sign-off 2    fence 1
===================================== ============ ============
legalized HPWL (um)                     2,380,186    2,626,039
placed, ideal clocks, WNS (ns)             -0.010       -0.154
global route before repair, WNS (ns)       -0.071       -0.885
global route after repair, WNS / TNS       0.000 /      -0.154 /
                                            0.000       -0.619
ECO round 0, sign-off's extraction,        -0.730 /     -1.884 /
WNS / TNS (ns), failing endpoints          -2.668, 9    -31.073, 57
===================================== ============ ============

The wires from the carriers' tx_data pins account for about a third of the
wirelength that was lost. The rest came from the other units. u_cordic, which
had sat within 350 um of x = 1,750 to 2,100 um, spread over x = 1,989 to
2,960 um along the bottom rows beside the fence, and its worst path ran
through gates driving 0.14 pF at 2 ns edges::

    u_cordic/x[20]/D   -1.884  u_cordic/y[31]/Q
    u_search/acc_im[41]/D   -0.753
    u_dac_sum/pair_low[16]/D   -0.586  u_carrier0/tx_data[3]

The pair sum itself still missed. u_carrier0's tx_data[3] drove 0.245 pF of
wire toward the east end (3.163 ns from its clock pin), with two buffers over
2.7 mm. The useful-skew step of the round found u_cordic needing 0.7 to
1.4 ns, which hold did not allow.

The build was stopped in round 0. The fence was dropped, and the next build
keeps the placement of sign-off 2 and puts a strong buffer behind each gate
whose own stage takes over 0.6 ns on a failing path (ECO, slow stages).
