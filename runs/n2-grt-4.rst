Run n2-grt-4: the derivative's tree and global route on the flow of 6f709e0
===========================================================================

6f709e0 changes two hook scripts that the derivative shares: the clock
tree's buffer relocation (``clock_relocate.tcl``: leaf buffers count the
wire to their registers twice, and the builder's dummy loads move with
their buffer) and the drivers of long near-critical nets before global
routing (``pre_global_route.tcl``: long nets from 60 µm, drivers up to
size 6, and a BUFx12f repeater where the driver has no stronger cell).
Synthesis, floorplan and placement do not read either script, and the RTL
is that of fa3e915, so this run starts from n2-grt-3's placed database
(``3_place.odb``, copied into a new build folder) and runs ORFS's
``4_1_cts``, ``4_cts`` and ``5_1_grt`` with ``NUM_CORES=3`` from a fresh
clone of 6f709e0, 21:59 to 22:36 UTC on 30 December. The placed figures
and the early sign-off are n2-grt-3's, on the same placement.

==============================  =============================  =============================
figure                          n2-grt-3 (fa3e915)             n2-grt-4 (6f709e0)
==============================  =============================  =============================
clock buffers moved             53                             87 (``clock_relocate``)
setup after the tree            +43.0 ps (margin 70)           +42.4 ps (margin 70)
hold buffers at the tree        1,512                          1,520
drivers made stronger           843 wide, 52 long (80 µm)      829 wide, 103 long (60 µm);
                                                               18 repeaters
global route overflow           0 (24.26% of resources)        0 (24.28% of resources)
global route wire               717,916 µm                     718,618 µm
setup at global route           +3.4 ps before repair,         -36.6 ps before repair
                                +11.5 ps after                 (``u_core.u_tweak.u_gate_key``
                                                               clock gate enable), +5.4 ps
                                                               after, 4 endpoints repaired
hold buffers at global route    144                            281
==============================  =============================  =============================

The global-route repair reaches its 5 ps margin on every endpoint. Shift
is not repaired after placement, so the miss of n2-grt-3 (``scan_en``
through 36 repair buffers in series, -70.5 ps at placement) stands; the
derivative was not routed in detail, given an ECO or signed off.
