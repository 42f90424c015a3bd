Run n2-grt-2: the derivative on the mended RTL, through global route
=====================================================================

The derivative's stages reached so far (placement, drop estimate, clock
tree, global route) were run again on the RTL with the three port mends.
``make cts LEVEL=auriga_cep_n2 NUM_CORES=2`` ran on a fresh clone of
0641e4d from 18:57 to 19:30 UTC on 29 December, then ORFS's ``5_1_grt``
with the same settings (about 37 minutes). ``make ir-estimate`` and
``make signoff-early`` of the same level ran on its placement. The flow,
outline and pin stretches are those of n2-grt-1.

==============================  =============================  =============================
figure                          n2-place-1, n2-grt-1           n2-grt-2
                                (RTL of 07b40ad)               (RTL of 0641e4d)
==============================  =============================  =============================
cells at synthesis              63,004                         68,481
cells placed                    61,093                         66,572
cell area at synthesis          16,985.5 µm²                   17,563.1 µm²
placed setup at SS, func and    +32.1 ps                       +14.7 ps
capture
placed setup at SS, shift       +727.9 ps                      +462.0 ps
static drop estimate, VDD       2.50%                          2.53% (17.7 mV)
static drop estimate, VSS       1.61%                          1.63%
setup after the tree            +69.1 ps (margin 70)           +37.0 ps (margin 70)
hold buffers at the tree        1,450                          1,387
global route overflow           0 (23.2% of resources)         0 (26.1% of resources)
global route wire               685,277 µm                     766,162 µm
setup after global route        no miss under 5 ps             +5.5 ps (25 endpoints under
                                                               5 ps before repair)
hold buffers at global route    17                             297
early sign-off                  SIGNOFF PARTIAL, 4 passed      SIGNOFF PARTIAL, 4 passed
==============================  =============================  =============================

The cell area grew by 3.4%. The mends add the eight-entry table, the
status beats and, at N > 1, the held 128-bit granule to the egress writer,
the skid buffer to the fab output and the gap queue to the ingress stage;
the growth was not measured by unit. The placed worst path in func is still in the tweak unit
(``u_tweak.phase[0]`` to ``key_words[235]``, +14.7 ps). Next come the
ingress timer's paths from ``timer_base`` through the head sum and the
check decision into the gap queue (+18.2 ps to ``gap_first[14]``). In
shift, the worst path is ``scan_en`` to ``scan_out[2]`` (+462.0 ps).

The drop estimate still peaks at the east FIFO register file
(``u_core.u_fifo_hi.u_ram``, 29.7 µm from the nearest VDD feed point)::

    VDD: 63 feed points, worst drop 17.7 mV (2.53%, limit 3%), average 4.5 mV

Global route needed 297 hold buffers against 17 before, and more of its
repair went to slew (104 buffers on 64 nets). Detailed routing, the ECO
and sign-off of the derivative were not run.
