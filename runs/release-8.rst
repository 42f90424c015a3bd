Run release-8: the clean run of release 1.2
==========================================

``make signoff NUM_CORES=10`` on a fresh clone of commit 609a92d with no
build folder, from 15:09:55 UTC on 28 December, in one go until it was
stopped by hand at 20:47 UTC in its path-reports step, to land the work. The flow is
release-7's (e51626f: the 5 ps global-route margin, the ECO clock pass,
and the weak drivers of near-critical wide and long nets swapped to twice
the drive before global routing) with one change in the ECO stage: each
timing pass routes in a session of its own (``flow/scripts/eco_route.sh``
and ``eco_route.tcl``) and starts again from the pass's global route when
the router stops with DRT-1231.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to the tree      15:10 to 15:32; ``4_cts.odb`` has the same MD5 as
                           release-4's and release-7's
global route               15:32 to 15:43; 48 launch flops to SDFHx2 and the same
                           490 wide-net and 27 long-net drivers as release-7; 2
                           endpoints under the 5 ps margin, +11.3 ps after repair,
                           110 hold buffers; no overflow
detailed route             15:47 to 17:01, 74 minutes, 0 violations after the
                           fifth pass (18,751, 2,265, 1,393, 17, 0, as in
                           release-7), 433,103 µm of wire, 23.4 GB peak
ECO clock pass (pass 0)    85 clock buffers to SLVT, as in release-7; core_clk
                           register spread at SS 68.6 to 50.4 ps on the pass's
                           extraction, fab_clk 16.9 to 12.2 ps; setup +6.5 ps,
                           hold -0.4 to +2.9 ps, 28 slew misses
ECO timing pass (pass 1)   repair: 17 buffers and 1 resize for 18 slew misses, no
                           setup miss, 192 hold buffers (12 ps margin); 475 nets
                           lost their wires. Route attempt 1 stopped at 17:49 in
                           the second iteration with DRT-1231 on
                           ``u_config.tweak_key_high[45]$_DFF_P_/SE``, as in
                           release-7; attempt 2 took the wires of that pin's net
                           too and routed from the pass's global route, 17:51 to
                           18:40, to 0 violations after the seventh iteration
                           (1,218, 305, 277, 3, 2, 2, 0), 433,066 µm. After: 2
                           slew misses, setup +7.3 ps, hold +10.9 ps
ECO timing pass (pass 2)   the repair found the 2 slew misses and changed nothing
                           for them; 16 hold buffers; 62 nets rerouted from
                           18:43 to 19:27 in one attempt, 0 violations after the
                           fourth iteration (198, 119, 118, 0), 433,073 µm.
                           After: the same 2 slew misses, setup +7.0 ps, hold
                           +11.8 ps
load buffers               one BUFx6f on ``net10236`` at (50.4, 70.5) µm for its
                           2 failing loads; 12 nets rerouted from 19:34 to 20:11
                           in one attempt, 0 violations after the sixth iteration
                           (170, 92, 92, 2, 2, 0). After: 0 slew and 0
                           capacitance misses, setup +7.4 ps, hold +11.8 ps (the
                           ECO's own extraction); then the GDS at 20:12
sign-off steps             from 20:12: handoff-views passed (215 s);
                           signoff-run 20:16 to 20:38: ``SIGNOFF FAIL ... 28
                           passed; failed: rebuilt`` (2 of 8 views equal: the
                           LEF and pin table; the Liberty models are release
                           1.1's); then handoff-ir, handoff-check, scan-sim,
                           fourstate, vt-share-final, check-floorplan,
                           rc-correlation, clock-arrivals and hold-loads
                           passed; stopped in path-reports at 20:47, so it and
                           image-units did not run
=========================  ==========================================================

Global-route usage: M2 38.75%, M3 32.18%, M4 17.32%, M5 6.67%, M6 21.62%,
M7 0.54%, 20.21% in all, with no overflow on any layer.

RC correlation
--------------

``make rc-correlation NUM_CORES=4 RC_DIR=...`` by hand on the routed
database ``5_route.odb`` while the ECO ran (18:48 to 18:52 UTC); the step
of ``make signoff`` runs the same script on the same database later::

    mean |est-ext|/ext: 0.96 % (limit 5 %) pass
    95th percentile: 2.33 % (limit 10 %) pass
    data path from the startpoint alone: mean 3.50 %, 95th percentile 6.18 %
    WNS estimated at global route: 11.3 ps, extracted: 6.5 ps, difference 4.8 ps (limit 20 ps) pass
    RC correlation passed

The figures, and the five largest per-path errors, equal release-7's.

The ECO's routing after DRT-1231
--------------------------------

Attempt 1 of pass 1 repeated release-7's stop exactly: the same first
iteration (1,207 violations, then 297) and the same pin at the start of the
second iteration. ``eco_route.sh`` read the pin from the log, and attempt 2,
a new session on the pass's ``_grt.odb``, took the wires of its net
(``net11275``, the ``scan_en`` branch with 33 pins) before routing. It
passed the second iteration and routed clean. The stop cost 38 minutes.

A script outside the repository compared pass 1's input with its
global-route database: 242 cells were added, moved or resized, and none
of them lies within 1.9 µm sideways and 1.6 µm (six rows) of the flop, and
no pin of ``net11275`` was touched. So the stop does not come from a
changed neighbour or from the net itself, and no rule to take such nets
out beforehand was found.

Pass 2's repair shows why a second pass cannot mend the misses that the
first leaves: the pass reads the extraction and estimates nothing, so
``repair_design`` judges each net it changes with wire load models
(``EST-0027``), which the kit's libraries do not define. It found the 2
slew misses, reported them repaired, and changed no cell for them.

Time
----

The flow up to the routed database took 1 hour 53 minutes (detailed
route 74 minutes on 10 threads, against 59 in release-7 for the same
result). The ECO took from 17:07 to 20:12, 3 hours 5 minutes: its clock pass 3 minutes;
pass 1's two route attempts 38 and 50 minutes; pass 2 44 minutes, for 16
hold buffers and nothing against the 2 slew misses that sent it; the load
buffers 43 minutes. Each incremental detailed route walks the whole die in
its first iteration (14 to 20 minutes), however few nets it reroutes.

Two changes would shorten the stage by about 80 minutes, and neither is
made, so that a clean run of main repeats this one: going to the load
buffers as soon as a pass meets setup and hold (pass 2 here), and
preventing the DRT-1231 stop instead of routing again after it (no rule
for the nets to take out beforehand was found, above).

Clock arrivals
--------------

``flow/scripts/clock_arrivals.tcl`` by hand on the ECO's final database
and its SPEF, one corner a session with the step's settings (60 ps limit
at SS), 20:13 to 20:16 UTC; the step of ``make signoff`` ran it again at 20:45
and passed with the same figures::

    slow:    core_clk: 7632 registers, arrival min 311.8 mean 332.5 max 362.4 ps, spread 50.5 ps, 1st to 99th percentile 45.5 ps
             fab_clk: 513 registers, arrival min 180.4 mean 186.4 max 192.7 ps, spread 12.3 ps
    typical: core_clk: spread 43.4 ps (235.9 to 279.3 ps); fab_clk 11.1 ps
    fast:    core_clk: spread 40.3 ps (191.5 to 231.8 ps); fab_clk 10.8 ps

The core_clk spread at SS meets the 60 ps aim (release-4 68.4 ps), with an
ungated register at the late end at every corner, as in eco-clock-1.

Sign-off run of ``make signoff``
--------------------------------

From the log::

    FAIL  rebuilt      2 of 8 items passed, 2 s
    PASS  slack        60 of 60 items passed, 231 s
    PASS  clocks       24 of 24 items passed, 615 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1170 s
    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

The figures it wrote into ``runs/signoff.csv`` of the run's checkout (not
committed): setup slack +7.4 ps and hold slack +12.3 ps, power 79.7 mW,
cell area 7,300.64 µm², 433,072 µm of wire. Release-4's were +10.9 ps,
+11.2 ps and 79.6 mW.
