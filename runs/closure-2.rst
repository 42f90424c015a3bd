Run closure-2: the first clean run, cut off in its ECO stage
=============================================================

``make signoff`` on a fresh checkout of commit 71bfd08, with an empty
build folder and 10 threads. The machine was shut down while the ECO
stage was routing, so the run has no sign-off, no hand-off views and no
record of its own steps; its build folder was lost with the machine.
What it gave before then is below.

Synthesis to global route
-------------------------

Synthesis, placement, the tree and global routing came out as c3 of
closure-1 (``closure-1.rst``): the same 20 buffers ahead of clock gates,
1,221 hold buffers after the tree and 254 more at global route, no
overflow, no endpoint below +10 ps in the flow's SDC at global route. That
run and closure-2 used the RC table of full-pass-3.

Detailed routing
----------------

82 minutes to 0 violations, 426,117 µm of wire. Violations after each
pass: 18,757, 2,285, 1,485, 26, 2, 2, 0.

The ECO stage
-------------

Before the ECO, on the routed design's own extraction at SS (flow SDC):
40 slew misses, setup WNS -35.3 ps, hold WNS -3.6 ps. The ECO inserted 21
buffers for slew, resized cells for setup and inserted 390 hold buffers
(about 1,865 in all), and rerouted 1,022 nets. The router was in its
second pass of the ECO with 1,190 violations when the machine stopped.

RC correlation
--------------

The routed database of closure-2 served for a new fit of the RC table
(commit 55bffdd). With the table of full-pass-3, the estimate read WNS
+11.3 ps against -35.3 ps extracted, 46.6 ps apart, with mean and
95th-percentile path errors of 2.66% and 4.95%, so ``make rc-correlation``
of this run would have failed on the WNS figure. Fits on this database:

=============================================  ========  ===============  ==========
fit                                            mean      95th percentile  WNS apart
=============================================  ========  ===============  ==========
all nets, as fitted                            n/a       n/a              38.7 ps
nets of the 1,000 worst paths only             4.80%     7.71%            67.4 ps
all nets, every value scaled by 1.10           1.97%     3.55%            4.3 ps
all nets, scaled by 1.20                       n/a       n/a              38.5 ps
=============================================  ========  ===============  ==========

("n/a": the figure was not written down when the fit was judged on its
WNS.) The data paths alone were 5.0% short with the unscaled fit, which is
the reason for the scale; 1.10 is the committed table, and the clean run
closure-3 is the first to use it in every stage.
