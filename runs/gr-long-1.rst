Run gr-long-1: stronger drivers on long near-critical nets
=========================================================

A stage restart of commit b6d94c3 from release-4's database after the
tree, 10 threads, 06:28 to 07:35 UTC on 28 December: a fresh clone with
release-4's results up to ``4_cts`` copied in, then the ORFS global-route
and detailed-route stages (``do-5_1_grt``, ``do-5_2_route``) and
``flow/scripts/rc_correlation.tcl`` on ``base/5_2_route.odb`` (the routed
database before filler cells, which carry no signal). The flow is
gr-margin-1's (5 ps global-route margin) with one change: before global
routing, each combinational cell of size 5 or less with under 200 ps of
setup slack on placement parasitics whose net spans more than 80 µm (half
perimeter of its pins) became the smallest cell of the same family and
threshold voltage with at least twice its drive. The timing probe of
gr-margin-1 had given 5.0 and 0.4 ps with that kind of change in place.
No ECO or sign-off step ran. The change was taken out again (commit
96c1fd1).

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
global route               7 minutes; 48 launch flops and 35 long-net drivers swapped
                           before it (BUFx3 to BUFx6f 18, BUFx5 to BUFx10 7, BUFx2
                           to BUFx4 5, AND2x2 to AND2x4 4, OR3x2 to OR3x4 1, among
                           them the three BUFx3 of the packer-to-ingress paths); 6
                           endpoints under the 5 ps margin (worst +1.8 ps), one Vt
                           swap, +14.8 ps after repair; 109 hold buffers; no overflow
detailed route             58 minutes, 0 violations after the seventh pass (18,608,
                           2,456, 1,576, 56, 5, 5, 0), 431,436 µm of wire, 22.6 GB
                           peak
=========================  ==========================================================

Global-route usage: M2 38.6%, M3 31.9%, M4 16.9%, M5 6.8%, M6 22.4%,
M7 0.3%, 20.1% in all.

RC correlation
--------------

::

    mean |est-ext|/ext: 1.42 % (limit 5 %) pass
    95th percentile: 3.29 % (limit 10 %) pass
    WNS estimated at global route: 14.8 ps, extracted: -17.2 ps, difference 32.0 ps (limit 20 ps) FAIL

The packer-to-ingress paths into ``main_user`` left the worst list, as the
probe said; the ingress data registers follow from +3.2 ps extracted
(+17.5 ps estimated). The worst extracted path is now
``u_round[0].u_unit.stage_a_valid`` to ``stage_b_state[25]``, as in
release-5: +35.7 ps estimated, -17.2 ps extracted. A script outside the
repository timed it with both parasitics: the launch clock arrives
32.1 ps and the capture clock 31.5 ps earlier extracted, and the data
path reads 53.5 ps slower, 29.3 ps of it on the stage of ``place10854``,
a BUFx3 that drives 32 loads over 52.9 µm. The valid flag's fanout tree
(BUFx2 and BUFx3 at the 32-load bound) reads 35 to 57 ps of slack on the
estimate from run to run (release-4 +56.6 ps on ``stage_b_state[114]``,
release-5 +34.8 ps, gr-long-1 +35.7 ps) and loses 40 to 53 ps in
extraction, so it sets the figure whenever its estimate lands low.

Reading
-------

Two families of paths lose 33 to 63 ps between the estimate at global
route and extraction, each through a weak buffer: the packer's ready
chain into the ingress load enable, through BUFx3 buffers that drive one
load over 115 to 122 µm, and the round unit's valid flag into its state
register, through BUFx2 and BUFx3 buffers with 23 to 32 loads. Curing one
family leaves the figure to the other. A probe in place on release-4
with both kinds of driver swapped (every driver of 8 or more loads, and
drivers of long nets, to at least twice the drive) gave 19.4 ps, with
the WNS at global route at +43.1 ps because nothing was repaired; in the
flow, the repair after global routing would hold it near its margin only
if some path still started under it. With drivers of 16 or more loads
instead of 8, the same probe lifted the extracted WNS above the estimate
on release-4 and gr-margin-1 (8.2 and 13.4 ps apart, see gr-margin-1).
Neither swap has been run together with the other in the flow.
