Run n2-grt-3: the derivative on the ring gap queue, through global route
========================================================================

The derivative shares the ingress stage, whose flush-timer gap queue
became a ring at 043b1cb. ``make cts LEVEL=auriga_cep_n2 NUM_CORES=3`` ran
on a fresh clone of fa3e915 from 15:19 to 15:51 UTC on 30 December, then
ORFS's ``5_1_grt`` with the same settings (15:59 to 16:24). ``make
ir-estimate`` and ``make signoff-early`` of the same level ran on its
placement. The flow, outline and pin stretches are those of n2-grt-2.

==============================  =============================  =============================
figure                          n2-grt-2                       n2-grt-3
                                (RTL of 0641e4d)               (RTL of fa3e915)
==============================  =============================  =============================
cells at synthesis              68,481                         68,179
cells placed                    66,572                         66,205
cell area at synthesis          17,563.1 µm²                   17,548.7 µm²
placed setup at SS, func and    +14.7 ps                       +46.9 ps
capture
placed setup at SS, shift       +462.0 ps                      **-70.5 ps**
static drop estimate, VDD       2.53% (17.7 mV)                2.53% (17.7 mV)
static drop estimate, VSS       1.63%                          1.63%
setup after the tree            +37.0 ps (margin 70)           +43.0 ps (margin 70)
hold buffers at the tree        1,387                          1,512
global route overflow           0 (26.1% of resources)         0 (24.26% of resources)
global route wire               766,162 µm                     717,916 µm
setup after global route        +5.5 ps                        +3.4 ps before repair,
                                                               +11.5 ps after
hold buffers at global route    297                            144
early sign-off                  SIGNOFF PARTIAL, 4 passed      SIGNOFF PARTIAL, 5 passed
==============================  =============================  =============================

The five worst placed paths in func are now in the tweak unit and the
order queue (``u_tweak.phase[0]`` to ``key_words[232]``, +46.9 ps, the
worst); no ingress path is among them. In n2-grt-2 the ingress timer's
paths through the check decision into the gap queue came next after the
tweak unit (+18.2 ps to ``gap_first[14]``).

The early sign-off passed lock, placement, constrained, exceptions and
sdc (72,601 timed endpoints, 15 exceptions).

The drop estimate is n2-grt-2's to the tenth of a millivolt, at the east
FIFO register file (``u_core.u_fifo_hi.u_ram``, 29.7 µm from the nearest
VDD feed point)::

    VDD: 63 feed points, worst drop 17.7 mV (2.53%, limit 3%), average 4.5 mV

The shift miss
--------------

The placement check in shift fails by 70.5 ps on ``scan_en`` to
``scan_out[4]``: ``scan_en`` reaches the scan-out gate through a chain of
36 repair buffers (BUFx2 and BUFx3, 22 to 32 loads each, 104 to 129 ps
each), not through a tree. A probe script outside the project timed the
same path in shift on ``4_cts.odb`` with propagated clocks and placement
parasitics: -381.1 ps, 38 buffers in series. The flow's repair builds this
chain under the 32-load fanout bound of ``flow.sdc``; ``flow.sdc`` leaves
``scan_en``'s setup paths out of repair, so nothing after placement
shortens it. n2-grt-2's placement happened to give a shorter chain
(+462.0 ps). auriga_cep's own placement on the same flow gives +733.4 ps
in shift (release-11). The derivative needs a buffer tree for ``scan_en``
before it can pass shift; none was built, and detailed routing, the ECO
and sign-off of the derivative were not run.

Bench, mutants and coverage
---------------------------

On the same RTL, in the project's checkout: ``make bench-n2`` passed 16 of
16 items, ``make mutants-n2`` killed 27 of 30 mutants and 18 of 20 in
control logic (90% and 90%; survivors in ``egress_writer.v:350``,
``clock_gate.v:12``, ``ingress_stage.v:516``, the reset value of
``timer_base``, ``dispatcher.v:315`` and ``packer.v:231``, those of
``bench-ports-1``), and ``make coverage-n2`` read 100% of lines and
99.52% of branches. ``make mutants`` at N = 1 left the five survivors of
``bench-ports-1`` (90% and 90%).
