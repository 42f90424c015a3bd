Run closure-1: the closure changes judged at the tree and global route
=====================================================================

Before the clean run, the changes of this round were tried on one
placement and judged after the clock tree and after global routing: the
3:2 die, fanout bound at 32 in repair, the fitted RC table in every stage,
the gated branches lifted after the tree, and the chains stitched again by
leaf clock net. Three variants share the placement of ``build/flow_c1``
(commit ec5b58c with the synthesis of full-pass-3, which the changes do
not touch).

Placement
---------

Synthesis to global placement with the placement checks took 16 minutes on
8 threads. All four modes passed the checks: func setup +9.5 ps at SS with
placement parasitics and ideal clocks, shift +730.0 ps, 48,017 instances
without taps and fill. The floorplan check passed with the core at
210.44 x 137.43 µm and 55.8% utilization (taps and fill left out).

The tree
--------

The tree builder printed::

    [WARNING CTS-0132] -balance_levels is obsolete.

so the flag had done nothing in earlier runs either, and it is gone from
``CTS_ARGS``. The gated branches were lifted by 20 BUFx8 ahead of their
gates, and the chains stitched again::

    balance_gates: core_clk ungated mean 332.6 ps, branch means 326.9 to 350.2 ps
    balance_gates: 20 clock buffers ahead of clock gates
    scan_restitch: chain lengths 1090 1090 1090 1090 1090 1090 1090 511, leaf changes 5368 before and 914 after, 8 buffers removed

=============================================  ==============  ==============  ==============
figure                                         c1              c2              c3
=============================================  ==============  ==============  ==============
post-CTS setup margin                          40 ps           70 ps           70 ps
chain order within a stripe                    south to north  south to north  bands, latest
                                                                               clock first
setup after the tree's repair                  +39.8 ps        +70.1 ps        +70.0 ps
hold buffers after the tree                    1,453           1,453           1,221
global route, setup before repair              -37.8 ps        -5.5 ps         no endpoint
                                                                               below +10 ps
global route, setup after repair               +10.4 ps        +10.8 ps        no repair
hold buffers added at global route             301             307             254
hold buffers after global route                1,754           1,760           1,475
=============================================  ==============  ==============  ==============

Setup in func mode at SS (flow SDC); the tree's figures use placement
parasitics and the global route's its own estimate, both with the fitted
table. Global routing read 77.6 ps worse than the estimate after the tree
in c1 and 75.5 ps in c2, against 48.6 ps with the platform's table in
full-pass-2. The post-CTS margin is therefore 70 ps, and the global-route
repair of c2 needed four resized cells.

Clock arrivals on ``4_cts.odb`` of c1 (``clock_arrivals.tcl``, SS,
placement estimate)::

    core_clk: 7632 registers, arrival min 322.2 mean 341.7 max 362.4 ps, spread 40.2 ps, 1st to 99th percentile 33.7 ps
    fab_clk: 513 registers, arrival min 179.5 mean 189.7 max 198.7 ps, spread 19.2 ps, 1st to 99th percentile 14.4 ps

The same script on the tree of full-pass-3 gave a core_clk spread of
82.8 ps (278.1 to 360.9 ps), with ``u_tweak.u_gate_key`` earliest.

Hold buffers
------------

The hold buffers of c2 after global routing, by what they feed
(``hold_loads.tcl``): 1,193 logic only, 531 scan inputs only, 36 both. A
walk back from each buffer to its source showed that every one of the 351
scan hops that carried a hold buffer joined two different leaf nets, and
that about 256 buffers sit behind input ports, whose hold budget is 0 ps
from the mean clock arrival. The chains of c3 therefore take the leaf
clusters of each 20 µm band from the latest clock to the earliest, so that
a hop between clusters mostly lands on an earlier clock::

    scan_restitch: hops onto a later clock 1478 before and 51 after

That took 232 buffers off the tree's repair and 53 off the global route's.
After global routing c3 has 1,475 hold buffers: 1,164 feeding logic only,
298 scan inputs only and 13 both.

Global-route usage of c3 (no overflow on any layer): M2 38.1%, M3 30.2%,
M4 17.2%, M5 6.7%, M6 23.0%, M7 0.5%.

Detailed routing of c1 started on 6 threads beside the clean run and
reported 17,799 violations after its first pass, about as many as
full-pass-3. It was stopped in its second pass, when the two routers
together held 42 of the machine's 47 GB, to leave the memory to the clean
run. Not run: detailed routing of c2 and c3. The clean run closure-2 rebuilt
everything from the commit that holds the c3 order, and its tree and
global route came out exactly as c3's (the same 20 gate buffers, 1,221
and 254 hold buffers); see ``closure-2.rst``.
