Run release-5: long-net repeaters and the ECO clock pass
=========================================================

``make signoff NUM_CORES=10`` on a fresh clone of the repository with
commit 14df026 checked out and no build folder, started at 20:56:10 UTC on
27 December. It carries two changes from release-4's flow, both described
in the specification: before global routing, one repeater on each long
near-critical net with one or two loads (``pre_global_route.tcl``), and a
clock pass at the start of the ECO stage that balances the gated clock
branches again on the extraction.

The run stopped at 23:10:18 in that clock pass. As first written, the pass
took 16 buffers ahead of late gates out and rerouted their 8 clock nets;
the incremental detailed route then ended in its second iteration with
``[ERROR DRT-1231] Pin u_config.tweak_key_high\[45\]$_DFF_P_/SE does not
have access point``. Commit f37b179 rewrote the pass to swap clock buffers
to their SLVT variants, which routes nothing. The same build folder was
then continued with ``make signoff NUM_CORES=10`` at f37b179 from 23:22:44:
ORFS found every stage up to the routed database done and rewrote only the
merged GDS of the base variant. The clock pass ran (below), and timing
pass 1 stopped at 00:03:20 with the same error on the same pin, in the
second iteration of its incremental detailed route. The removal was
therefore not the cause; the router fails on this routed database. No
sign-off step ran. The repeaters were then taken out of the flow again
(7b80165), and the clock pass went on in run ``eco-clock-1`` on
release-4's routed database.

Up to the clock tree it repeats release-4 exactly (same flow, same thread
count): 57 branch buffers relocated, 20 gate buffers, 753 hold buffers
after the tree.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     20:56 to 21:10
clock tree                 21:10 to 21:15, as release-4
global route               7 minutes 21 s; 48 launch flops swapped to SDFHx2 and 15
                           long nets buffered before it; 21 endpoints under the
                           15 ps margin after the estimate (worst +2.8 ps), 2
                           cells changed to another threshold voltage by repair,
                           93 hold buffers; no overflow
detailed route             62 minutes, 0 violations after the seventh pass (18,623,
                           2,339, 1,260, 26, 1, 1, 0), 431,595 µm of wire, 24.1 GB
                           peak
ECO, first start           clock pass from 22:31: 16 buffers taken out, stopped at
                           23:10 with DRT-1231 (above)
ECO, continued at f37b179  clock pass 23:24 to 23:26: 57 buffers to SLVT (below);
                           timing pass 1 from 23:27: 28 slew misses, setup
                           -19.8 ps, hold +5.8 ps before, 343 nets to reroute;
                           stopped at 00:03 with DRT-1231 on the same pin
sign-off steps             not run
=========================  ==========================================================

Global-route usage: M2 38.4%, M3 31.9%, M4 16.9%, M5 6.7%, M6 22.5%,
M7 0.4%, 20.1% in all, with no overflow on any layer.

RC correlation
--------------

``flow/scripts/rc_correlation.tcl`` on the routed database
(``base/5_route.odb``) by hand, 22:26 UTC, as the ``rc-correlation`` step
runs it::

    mean |est-ext|/ext: 1.37 % (limit 5 %) pass
    95th percentile: 3.10 % (limit 10 %) pass
    WNS estimated at global route: 26.0 ps, extracted: -13.7 ps, difference 39.7 ps (limit 20 ps) FAIL

The repeaters did what they were meant to: ``place8363``'s net is now
split, and the packer-to-ingress paths that set release-4's figure gained
about 20 ps extracted (``u_ingress.main_user[36]`` from -5.3 to +15.4 ps).
The worst extracted path is now ``u_round[0].u_unit.stage_a_valid`` to
``u_round[0].u_unit.stage_b_state[25]``, +34.8 ps on the estimate and
-13.7 ps extracted. Its launch and capture clocks arrive 31.8 and 30.7 ps
earlier extracted, and its data path reads 49.6 ps slower::

    stage (driver, loads)              extracted   estimated   delay, ps
    place10856/Y  BUFx2, 23 loads        95.3        93.8
    place10854/Y  BUFx3, 32 loads        72.6        77.6
    wire to _61396_/A                    56.6        37.7      edge 223.4 against 183.2 ps
    _61396_/Y     AND2x2                 44.2        38.4
    _61429_/Y     AOI21x1, 14 loads      87.9        81.9
    place9585/A   wire                    9.9         5.6

The valid flag fans out through the buffer tree that repair built for the
32-load bound, of BUFx2 and BUFx3; the BUFx3's net spans 53 µm between
its pins and has 104 µm of wire. The specification (RC table and fanout)
gives the decomposition over the 20 and 300 worst paths and the timing
probes made afterwards on this database and release-4's.

A stage restart from this run's tree database with one more change before
global routing (each BUFx2 to BUFx5 with 8 or more loads and less than
150 ps of setup slack to BUFx6f: 433 buffers) was started on 4 and 6
threads, from a clone outside the repository. Its global route ended
without a setup miss under the 15 ps margin; it was stopped during track
assignment, before the detailed route, to free memory for eco-clock-1, so
it gave no RC figure.

Clock pass and clock arrivals
-----------------------------

The clock pass of f37b179 on this database (``eco_0``): 57 LVT clock
buffers above or below late gates became SLVT, and the core_clk register
spread at SS went from 69.7 ps (307.8 to 377.5 ps) to 51.4 ps (307.8 to
359.2 ps), fab_clk from 15.7 to 11.0 ps, judged by the pass on the routed
extraction. Setup went from -13.7 to -19.8 ps and hold from -0.9 to
+5.8 ps, for the timing passes to repair.

No ECO finished on this database, so ``make clock-arrivals`` did not run.
