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

The clock pass ended at 00:13, pass 1 ran from 00:13 to 00:54 UTC and
pass 2 from 00:54 to 01:34, on 10 threads. Their detailed routes passed the second iteration where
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

The ``clock-arrivals`` step of ``make signoff`` later gave the same
figures. The slow corner is held to the 60 ps aim and passes: 55.1 ps against
release-4's 68.4 ps. The latest register is now an ungated one (368.6 ps,
as in release-4), so the gated branches no longer set the spread. At the
typical and fast corners the figures equal release-4's, which ungated
registers set there too. The pass's own figure after the swaps was
54.4 ps on the extraction before the timing passes; those passes reran
extraction after rerouting 367 signal nets, and the 0.7 ps between the two
figures was not traced.

Sign-off
--------

The sign-off run inside ``make signoff`` (``signoff run
signoff/auriga_cep.toml -D work=build/flow -D variant=eco -j 10``), 01:37:57
to 01:59:15 UTC::

    FAIL  rebuilt      2 of 8 items passed, 1 s
    PASS  slack        60 of 60 items passed, 190 s
    PASS  electrical   19 of 19 items passed, 187 s
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed, 842 s
    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

``rebuilt`` fails as it must: the six Liberty models in ``handoff/`` are
release-4's, and the swapped clock buffers change the clock pins' arcs
(``core_clk`` cell rise at SS 202.1 ps in the released model against
188.4 ps here); the LEF and pin table compare equal. Every other check
passed. Worst slack from the sign-off timing reports, extracted:

=========  ==========  ==========  ==========  ==========
mode       setup, SS   setup, TT   setup, FF   hold, FF
=========  ==========  ==========  ==========  ==========
func       +10.1 ps    +174.6 ps   +236.4 ps   +11.6 ps
shift      +732.6 ps   +787.1 ps   +817.0 ps   +11.6 ps
capture    +10.1 ps    +174.6 ps   +236.4 ps   +11.6 ps
=========  ==========  ==========  ==========  ==========

Hold at SS is +30.4 ps in every mode. Power 79.6 mW (SRAMs an estimate),
as in release-4.

The project's steps then ran to the end (02:14:27)::

    failed steps: signoff-run rc-correlation
    signoff steps: 11 passed, 2 failed

``clock-arrivals`` passed with the figures above (55.1 ps at SS). The RC
correlation reads the routed database before the ECO, which is
release-4's, and gives release-4's figures: mean 1.81%, 95th percentile
3.39%, +15.1 ps at global route against -5.3 ps extracted, 20.3 ps apart
(FAIL). Hold buffers: 1,018 (711 feeding logic, 304 scan inputs, 3 both).
SLVT share 0.6% (283 of 51,255 cells). Scan shift simulation, four-state
simulation and the floorplan check passed.
