Run gr-flops-1: stronger launch flops before global routing
===========================================================

A stage restart that tries the cure for the RC correlation's WNS miss.
``flow/scripts/pre_global_route.tcl`` now swaps, before global routing,
each SDFHx1 whose output has less than 150 ps of setup slack and an edge
slower than 100 ps, both with placement parasitics, to SDFHx2 of the same
threshold voltage, and legalizes the wider cells.

How it ran
----------

The probe started from release-1's database after the clock tree
(``4_cts.odb``; the stages up to it are unchanged), in a build folder of its
own, on a checkout of 2fc2b23 with the global-route hook of commit
17886fc (the probe's copy had the same code and shorter comments). It ran
ORFS's steps ``do-5_1_grt``, ``do-5_2_route``, ``do-5_3_fillcell`` and the
copies to ``5_route`` with 4 threads, beside the clean run release-2, and
then ``make rc-correlation``. Detailed routing on 4 threads does not route
exactly as on the 10 threads of a clean run, so the figures below are
those of this probe, not of a release.

Two earlier tries stopped at the repair after global routing with
``[ERROR EST-0104] inconsistent parasitics state``: the swap ran between
the global-route estimate and ``repair_timing`` (once alone, once inside an
incremental global route). Running it before global routing, on placement
parasitics, avoids this.

Results
-------

::

    launch flops: 49 SDFHx1 to SDFHx2 (slack below 150.0 ps, edge above 100.0 ps)

Of the 49, 35 are in the tweak unit (16 of ``block_out``, 19 of
``key_words``), among them ``u_tweak.block_out[9]`` and
``u_tweak.block_out[10]``, which launch the two worst extracted paths of
release-1; the others are 4 in the dispatcher, 3 in ingress, 3 in the
order queue, 2 in egress, 1 in the realigner and 1 in the round unit.
SDFHx2 is one 0.054 µm site wider than SDFHx1, so the cell area grows
by 0.7 µm², 0.01% of release-2's 7,296 µm².

=========================  ======================  ======================
figure                     release-2 (52fc501)     gr-flops-1
=========================  ======================  ======================
setup WNS before the       -37.2 ps                -3.7 ps
repair at global route
after that repair          +9.0 ps                 +17.0 ps
hold buffers at global     219                     176
route
global-route overflow      0                       0
detailed route             0 violations,           0 violations,
                           427,151 µm, 73 min on   424,860 µm, 160 min on
                           10 threads              4 threads
RC correlation: WNS        +28.3 ps estimated,     +16.7 ps estimated,
                           -31.6 ps extracted,     +14.5 ps extracted,
                           59.9 ps apart (fail)    2.1 ps apart (pass)
mean error, 95th           1.90%, 3.44%            2.32%, 3.92%
percentile
=========================  ======================  ======================

The report of ``make rc-correlation``::

    mean |est-ext|/ext: 2.32 % (limit 5 %) pass
    95th percentile: 3.92 % (limit 10 %) pass
    WNS estimated at global route: 16.7 ps, extracted: 14.5 ps, difference 2.1 ps (limit 20 ps) pass
    RC correlation passed

So the routed design meets setup at SS before the ECO (+14.5 ps
extracted, against -31.6 ps), and the correlation passes all three
figures.

The finish, the ECO and the sign-off steps then ran on this build
(``make signoff NUM_CORES=8`` in the probe's checkout, with the results
before it marked up to date, from 00:41 UTC). The ECO's report, with
release-2's beside it::

    gr-flops-1  before: 26 slew and 0 capacitance violations, setup WNS -4.0 ps, hold WNS -2.8 ps
                nets rerouted: 527, detailed route violations: 0
                after: 0 slew and 0 capacitance violations, setup WNS 14.3 ps, hold WNS 11.5 ps
    release-2   before: 36 slew and 0 capacitance violations, setup WNS -31.6 ps, hold WNS -0.3 ps
                nets rerouted: 484, detailed route violations: 0
                after: 0 slew and 0 capacitance violations, setup WNS 4.2 ps, hold WNS 9.5 ps

The ECO works with the flow's SDC, so its "before" differs from the
correlation's func figure. It added 216 hold buffers (release-2: 190), so
the design holds 1,372 in all against 1,389.

The hand-off timing summary of this build (``make handoff-views``, own
script on the extracted design) gives setup +14.3 ps in func and capture
at SS (release-2: +4.2 ps), +734.2 ps in shift, +170.5 ps at TT, and hold
+10.2 ps at FF (release-2: +9.7 ps).

The sign-off command, run by ``make signoff-run`` from 02:05 to 02:45
UTC, ended::

    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

Every check passed (slack 60 of 60, ir, drc, electrical, routing, gatesim,
mutants and rtl among them) except ``rebuilt``, which fails as it must for
a changed flow: the Liberty models differ from release
1.0's committed ones (745 entries of the func model at SS, for example),
while the LEF and the pin table are equal. A release with this change commits the
new models. The project's steps after the sign-off run (scan simulation
onwards) had not ended when this record was written, and their results
are not recorded here.

A correction to rc-probe-1
--------------------------

rc-probe-1 put the 21.0 ps that its swap left down to the two timings
ranking different paths worst. A timing of its database read here
(``report_checks`` with the extraction, then with the global-route
estimate) shows otherwise: the worst extracted path after that swap,
``u_tweak.block_out[10]`` to ``u_tweak.key_words[234]``, is +7.3 ps
extracted and +37.6 ps estimated, 30 ps apart, and starts at an SDFHx1
that drives 7 loads with a 187 ps edge. The probe swapped only the flop of
the worst path into each endpoint, so it left this one. The swap here
selects flops by their own slack and edge, and takes both.

Still open
----------

The change is on main after the release commit 52fc501 and is not in
release 1.0. A clean ``make signoff`` of a commit with it, on 10 threads,
has not been run; until then the RC correlation item stays in
``signoff/pending`` with release-2's figures.
