Run release-6: stronger drivers on near-critical nets of many loads
==================================================================

An attempt at the RC correlation's WNS figure in a clean run. ``make
signoff NUM_CORES=10`` on a fresh clone with no build folder, commit
cec250e, from 03:21:19 UTC on 28 December. It was stopped by hand at
04:58 in the ECO's first timing pass, once the figure had missed, and no
sign-off step ran. The change was taken out again (commit 91649f8).

The change (ba5f09a, cec250e)
-----------------------------

Before global routing, after the launch-flop swap, each combinational
cell of size 5 or less with under 200 ps of setup slack on placement
parasitics and 8 or more loads became the smallest cell of the same family
and threshold voltage with at least twice its drive. The worst extracted
paths of release-4 and release-5 run through such nets, and a timing
probe in place on release-4's routed database (drivers of 8 or more loads
under 150 ps of extracted slack, to twice the drive) had brought the two
WNS figures from 20.3 to 8.8 ps apart. The same probe limited to drivers
of size 5 or less, run afterwards, gave 15.2 ps, and with drivers of long
nets of one or two loads added (52 nets over 80 µm) 19.4 ps.

The swap did not take the smallest such cell. Its candidate list was
sorted by size and then by name, so the name order won, and it took the
first cell by name of at least twice the drive. Counted afterwards by
comparing release-4's database after the tree with release-6's after
global routing, the 998 swaps were 620 buffers of size 2 to 5 to BUFx10
(BUFx2 389, BUFx3 169, BUFx5 61, BUFx4 and BUFx4f one each), 5 inverters
to INVx11, and 373 gates to their next size (AND2x2 to AND2x4 224,
AO21x1 to AO21x2 83, NOR2x1 to NOR2x2 31, OR2x2 to OR2x4 27, 8 others).
The run therefore tried a stronger change than the probe's, and the
probe's change itself has not been run in the flow.

A first start at ba5f09a stopped after 22 minutes in the global-route
stage: ORFS sources the hook inside a procedure, and the procedures of the
swap read tables that were local to it (``can't read
"::dont_use_patterns"``). cec250e makes them global; its clone started
from an empty build folder again.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to clock tree    03:21 to 03:38; ``4_cts.odb`` is byte for byte release-4's
                           (same MD5), so the flow up to the tree repeats exactly at
                           10 threads
global route               8 minutes; 48 launch flops and 998 drivers swapped before
                           it; repair found no setup violation under the 15 ps
                           margin, 79 hold buffers; no overflow
detailed route             55 minutes, 0 violations after the seventh pass (18,641,
                           2,360, 1,367, 25, 1, 1, 0), 430,494 µm of wire, 23.3 GB
                           peak
ECO                        clock pass: 47 clock buffers to SLVT; on the pass's
                           extraction core_clk 57.2 to 39.6 ps and fab_clk 15.7 to
                           11.0 ps at SS; first timing pass stopped by hand
=========================  ==========================================================

Global-route usage: M2 38.5%, M3 31.8%, M4 16.7%, M5 6.5%, M6 22.7%,
M7 0.3%, 20.1% in all.

RC correlation
--------------

``flow/scripts/rc_correlation.tcl`` run by hand on ``base/5_route.odb``
(4 threads), the same script as ``make rc-correlation``::

    mean |est-ext|/ext: 1.08 % (limit 5 %) pass
    95th percentile: 2.52 % (limit 10 %) pass
    WNS estimated at global route: 53.7 ps, extracted: -1.1 ps, difference 54.8 ps (limit 20 ps) FAIL

The swap lifted every path above the 15 ps margin, so the repair after
global routing had no path to lift, and the WNS at global route was the
natural worst path at +53.7 ps instead of the margin. The worst extracted
path is again ``u_packer.write_left[1]`` to ``u_ingress.main_user[36]``:
-1.1 ps extracted (release-4: -5.3 ps) and +62.0 ps estimated. A script
outside the repository timed the 20 worst extracted paths with both
parasitics: the launch clock arrives 34.3 ps earlier extracted, the
capture clock 29.4 ps earlier, and the data path reads 46.3 ps slower (in
release-4, 14 ps on the ingress data registers). Per stage, the excess
sits on weak cells over long wires along the packer's ready chain into
the ingress load enable:

==================  ==========  ========  =====  ==================
driver              cell        loads     span   extracted minus
                                                 estimated, mean
==================  ==========  ========  =====  ==================
``place8361``       BUFx3       1         119 µm 44.2 ps (1 path)
``place8363``       BUFx3       1         122 µm 39.4 ps (1 path)
``place8362``       BUFx3       1         115 µm 37.0 ps (1 path)
``place8367``       BUFx10      28        26 µm  18.7 ps (1 path)
``_50049_``         AO221x1     4         12 µm  11.2 ps (20 paths)
``place8439``       BUFx10      24        58 µm  11.1 ps (16 paths)
``_50055_``         OAI21x1     3         63 µm  8.7 ps (20 paths)
==================  ==========  ========  =====  ==================

Of the paths within 40 ps of zero extracted, only the packer-to-ingress
paths (7 into ``main_user``, 49 into ``main_data``) and two
``u_tweak.block_out`` to ``key_words`` paths (+33.3 ps) remain. The
change raised the extracted WNS by 4.2 ps and the estimate of the same
paths by much more, so the offset grew.

Reading
-------

The WNS figure compares the worst slack of two timings, and the repair
after global routing stops at its margin, so the figure at global route is
the margin whenever some path starts below it, while the paths that lose
most in extraction lie above it. Release-3 (10 ps margin) and release-4
(15 ps) lay 14.5 and 20.3 ps apart, each about the margin plus 5 ps, and
release-6, with no path under the margin, lay 54.8 ps apart. The next
attempt (commit 241a5ca) keeps release-4's flow and lowers the
global-route margin to 5 ps.
