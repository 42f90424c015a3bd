Run release-1: the clean run of the release
===========================================

``make signoff NUM_CORES=10`` on a fresh checkout of commit 2f67668, with
an empty build folder, from 15:59 UTC. It was the first build of the design
with the extraction fix of closure-3 in place from the start, so its ECO
ran once, with the kit's resistances. The flow reached the ECO's GDS at
18:39, 2 hours 40 minutes in.

Its sign-off run then failed one check, ``rebuilt``, which compares the
committed hand-off views with freshly built ones::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/handoff/auriga_cep.lef
    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

``make signoff`` ran the sign-off command first and ``make handoff`` last,
so in a clean build the views did not exist yet when the command looked
for them. In closure-3 the views were not yet listed, and the release
sign-off of faaf388 ran after a hand-off build. Commit 52fc501 splits the
hand-off target: ``handoff-views`` (LEF, pin table, Liberty, netlists,
SPEF, SDC, timing reports, set-up) now comes ahead of the sign-off run,
and ``handoff-ir`` and ``handoff-check`` after it, since the drop and power
views read that run.

We stopped the first pass at 19:06, while it ran the scan simulation, and
ran the sign-off steps again in the same build with commit 52fc501
checked out, by ``scripts/signoff.sh`` with the step list of ``make
signoff``. The ECO was not run again: its inputs had not changed, and its
report from 2f67668 was equal to closure-3's line for line. So the flow and
the ECO of this run come from one uninterrupted ``make signoff``, and the
sign-off steps from a second pass in the same build.

Stages
------

Every stage gave closure-3's figures, since the flow had not changed and
both ran on 10 threads. The ECO's report is equal line for line.

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     18 minutes; placement checks passed in every mode
clock tree                 6 minutes
global route               7 minutes; no overflow (M2 38.08%, M3 30.22%, M4 17.46%,
                           M5 6.58%, M6 23.01%, M7 0.71%); 219 hold buffers, as in
                           closure-3
detailed route             69 minutes, 0 violations after the fifth pass, 427,151 µm
                           of wire, 23.8 GB peak
ECO, before                36 slew misses, setup -31.6 ps, hold -0.3 ps (flow SDC,
                           extraction with the kit's resistances)
ECO                        14 buffers for slew, 190 hold buffers, 484 nets rerouted;
                           after: 0 slew misses, setup +4.2 ps, hold +9.5 ps
=========================  ==========================================================

Sign-off
--------

Second pass, 19:07 to 19:52 UTC::

    === signoff step handoff-views passed in 251 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 273 s
    PASS  slack        60 of 60 items passed, 300 s
    PASS  ir           2 of 2 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 1304 s
    SIGNOFF PASS auriga_cep: 29 passed; not applicable: lock, frozen, antenna, levels, record
    failed steps: rc-correlation
    signoff steps: 12 passed, 1 failed

=========  ==========  ==========  ==========
mode       setup, SS   setup, TT   hold, FF
=========  ==========  ==========  ==========
func       +4.2 ps     +170.3 ps   +9.7 ps
shift      +733.9 ps   +788.4 ps   +9.7 ps
capture    +4.2 ps     +170.3 ps   +9.7 ps
=========  ==========  ==========  ==========

The figures that the command records (``runs/signoff.csv``) are equal to
closure-3's, and so are the clock arrivals, the path reports, the hold
buffers by load, the RC correlation, the timing summaries, the drop and
power, the scan description and the picture by unit. The eight released
views in ``handoff/`` were rebuilt byte for byte. Static drop 2.24% on VDD
(15.7 mV) and 1.73% on VSS, power 79.55 mW at TT (SRAMs 56.1 mW, an
estimate), SLVT 0.5%, register spread of core_clk at SS 57.9 ps.

The one failed step is the RC correlation, with closure-3's figures::

    mean |est-ext|/ext: 1.90 % (limit 5 %) pass
    95th percentile: 3.44 % (limit 10 %) pass
    WNS estimated at global route: 28.3 ps, extracted: -31.6 ps, difference 59.9 ps (limit 20 ps) FAIL

Release sign-off
----------------

``signoff run signoff/auriga_cep.toml --release -j 5`` on commit 52fc501
in the same build, 19:11 to 19:52 UTC, next to the second pass::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  drc          3 of 3 items passed, 2231 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS auriga_cep: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check has nothing to compare in a checkout without a lock folder
beside it. The command does not run the project's own steps, so the RC
correlation stays open beside this pass.

Not done
--------

A second clean ``make signoff`` of 52fc501 in one go was not run: it takes
3 hours 25 minutes on 10 threads, more than was left of this work. The
change since 2f67668 only orders the sign-off steps, and the flow and ECO
above were built from scratch.
