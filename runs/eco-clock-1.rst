Run eco-clock-1: the ECO clock pass on release-4's routed database
==================================================================

A stage restart: release-4's build folder (``make signoff NUM_CORES=10``
of 6043ed3) was copied into a fresh clone at commit 7b80165, the ECO
results and sign-off folders were deleted, every file of the build folder
was given the same time stamp so that make would not rebuild the stages
before it, and ``make signoff NUM_CORES=10`` ran from 00:09:19 UTC on 28
December. Up to the routed database, 7b80165's flow is release-4's (same
scripts, same thread count), so the stages ORFS found done are the ones a
clean run of 7b80165 would make; everything from the ECO on ran afresh
with 7b80165's ECO stage, whose pass 0 is the clock pass
(``eco_clock.tcl``). It is a stage restart, not a clean run.

Clock pass
----------

Pass 0 on release-4's extraction, from ``eco_0.log``::

    before: 40 slew and 0 capacitance violations, setup WNS -5.3 ps, hold WNS -0.7 ps
    clock before: core_clk register arrival 313.1 to 382.3 ps, spread 69.2 ps
    clock before: fab_clk register arrival 180.2 to 197.0 ps, spread 16.8 ps
    clock buffers to SLVT: 67
    clock after: core_clk register arrival 313.1 to 367.5 ps, spread 54.4 ps
    clock after: fab_clk register arrival 180.2 to 192.3 ps, spread 12.1 ps
    after: 40 slew and 0 capacitance violations, setup WNS -5.3 ps, hold WNS 4.4 ps

Timing passes
-------------

From ``eco.rpt``::

    pass 1
    before: 40 slew and 0 capacitance violations, setup WNS -5.3 ps, hold WNS 4.4 ps
    nets rerouted: 334
    detailed route violations: 0
    after: 0 slew and 0 capacitance violations, setup WNS 10.1 ps, hold WNS -1.2 ps
    pass 2
    before: 0 slew and 0 capacitance violations, setup WNS 10.1 ps, hold WNS -1.2 ps
    nets rerouted: 33
    detailed route violations: 0
    after: 0 slew and 0 capacitance violations, setup WNS 10.1 ps, hold WNS 9.5 ps

Pass 1 ran from 00:12 to 00:59 UTC and pass 2 from 00:59 to 01:34, on 10
threads. Their detailed routes passed the second iteration where
release-5's stopped, and ended with 0 violations. Release-4's own ECO had
needed one pass (after: setup +10.9 ps, hold +11.6 ps). Here the first
pass left one hold miss of -1.2 ps after rerouting, which the second
repaired; the figures are the ECO's own, with ``flow.sdc`` at the slow and
fast corners.

Clock arrivals
--------------

``flow/scripts/clock_arrivals.tcl`` on the ECO's ``6_final.odb`` and
``6_final.spef``, run by hand as the ``clock-arrivals`` step runs it (one
session per corner, 2 threads each, 01:34 to 01:37)::

    slow     core_clk: 7632 registers, arrival min 313.5 mean 333.8 max 368.6 ps, spread 55.1 ps, 1st to 99th percentile 50.8 ps
               ungated: 4338 registers, 313.5 to 368.6 ps
             fab_clk: 513 registers, spread 11.9 ps
    typical  core_clk: spread 47.4 ps (237.7 to 285.1 ps); fab_clk 10.9 ps
    fast     core_clk: spread 43.7 ps (193.3 to 237.0 ps); fab_clk 10.6 ps

The slow corner is held to the 60 ps aim and passes: 55.1 ps against
release-4's 68.4 ps. The latest register is now an ungated one (368.6 ps,
as in release-4), so the gated branches no longer set the spread. At the
typical and fast corners the figures equal release-4's, which ungated
registers set there too. The pass's own figure after the swaps was
54.4 ps on the extraction before the timing passes; those passes reran
extraction after rerouting 367 signal nets, and the 0.7 ps between the two
figures was not traced.

Sign-off
--------

``make signoff`` went on to the hand-off views and the sign-off run after
the ECO. It was stopped at STOPPED_AT, before the project's steps, so no
sign-off verdict, RC correlation or path report of this database is
recorded here. The RC correlation is computed on the routed database
before the ECO, which is release-4's, so its figure is release-4's 20.3 ps.
