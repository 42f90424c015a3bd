Run release-7: both path families cured before global routing
=============================================================

``make signoff NUM_CORES=10`` on a fresh clone of commit e51626f with no
build folder, started 09:00:12 UTC on 28 December. The flow is release-4's
with the 5 ps global-route margin (241a5ca) and one new step before global
routing (``flow/scripts/pre_global_route.tcl``): each combinational cell of
size 5 or less with under 200 ps of setup slack on placement parasitics,
whose net has 16 loads or more or spans more than 80 µm, becomes the
smallest cell of its family and threshold voltage with at least twice the
drive. The run stopped in the ECO stage (below), so it is not a release
and no sign-off step ran.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to the tree      09:00 to 09:18; ``4_cts.odb`` has the same MD5 as
                           release-4's, so everything up to the tree is release-4's
global route               09:18 to 09:27; 48 launch flops to SDFHx2, then 490
                           drivers of nets with 16 or more loads and 27 of nets
                           over 80 µm (214 BUFx2, 153 BUFx3, 68 BUFx5 among them),
                           largest legalization move 0.8 µm; 2 endpoints under the
                           5 ps margin (worst -4.9 ps), +11.3 ps after repair
                           (3 cells resized, 1 buffer), 110 hold buffers; no
                           overflow
detailed route             09:27 to 10:30, 59 minutes, 0 violations after the
                           fifth pass (18,751, 2,265, 1,393, 17, 0), 433,103 µm of
                           wire, 22.6 GB peak
ECO clock pass (pass 0)    85 clock buffers to SLVT; core_clk register spread at SS
                           68.6 to 50.4 ps on the pass's extraction, fab_clk 16.9
                           to 12.2 ps; setup +6.5 ps, hold -0.4 to +2.9 ps
ECO timing pass (pass 1)   stopped at 11:13: the incremental detailed route ended
                           in its second iteration with ``DRT-1231``, pin
                           ``u_config.tweak_key_high[45]$_DFF_P_/SE`` without an
                           access point; ``make signoff`` exited 2
=========================  ==========================================================

Global-route usage: M2 38.8%, M3 32.2%, M4 17.3%, M5 6.7%, M6 21.6%,
M7 0.5%, 20.2% in all, with no overflow on any layer.

RC correlation
--------------

``make rc-correlation NUM_CORES=4 RC_DIR=...`` by hand on the routed
database ``5_route.odb``, while the ECO ran (10:28 to 10:35 UTC)::

    mean |est-ext|/ext: 0.96 % (limit 5 %) pass
    95th percentile: 2.33 % (limit 10 %) pass
    data path from the startpoint alone: mean 3.50 %, 95th percentile 6.18 %
    WNS estimated at global route: 11.3 ps, extracted: 6.5 ps, difference 4.8 ps (limit 20 ps) pass
    RC correlation passed

All three figures pass, the best WNS figure of any clean run to its routed
database (release-3 14.5 ps, release-4 20.3 ps). The largest per-path
errors are 4.73% and 4.69% (``u_egress.flush`` to ``u_egress.used[6]`` and
``[7]``). The step of ``make signoff`` that runs the same script on the
same database was not reached.

The ECO stop
------------

The same pin stopped the ECO's incremental detailed route of release-5
twice (see the specification, Clock trees), and release-4's routed
database never did. The clock pass routes nothing, so the stop is in the
timing pass's reroute of the nets it touched. The stock-flow note for this
error is to destroy the wires of the nets on the named pin as well and to
route again; the ECO script did not do that when this run was made
(609a92d adds it, run release-8). Until it is, the new step before global
routing cannot finish a clean run, though it meets the RC figure.
