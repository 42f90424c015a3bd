Release notes of the sector packer, release 1.0
================================================

Release 1.0 of ``auriga_cep`` is the compress-then-encrypt sector packer
with one round unit (N = 1), implemented flat on ASAP7 with eight SRAM
macros at 1.1 GHz on ``core_clk`` and 1.0 GHz on ``fab_clk``. The release
is commit 52fc501 of main. Its RTL, constraints and flow scripts up to the
ECO are those of commit 2f67668, which run ``release-1`` built with ``make
signoff`` from a fresh checkout and an empty build folder. The commits
between them order the sign-off steps so that the compared hand-off views
exist before the sign-off run (the fault that run found), run CI in two
groups and add a failing case for the path report. The commits after
52fc501 record the run and add the RC correlation probe (``make
rc-probe``), and change no RTL, constraint or script of the flow.

Contents
--------

==========================  ==========================================================
item                        where
==========================  ==========================================================
RTL, frozen at f5327c2      ``rtl/``
reference model and tests   ``model/``, ``tests/``, the testbench in ``tb/``
constraints by mode         ``flow/sdc/``
flow and hook scripts       ``flow/``, ``Makefile``, ``mk/``
frozen outline              ``flow/outline.mk``
fitted RC table             ``flow/rc/auriga_cep_rc.tcl``
sign-off configuration      ``signoff/``
released views              ``handoff/``: abstract LEF, pin table, Liberty models of
                            func and shift at SS, TT and FF
documents                   specification, interface, design review, integration
                            notes
==========================  ==========================================================

The GDS, netlists and SPEF are not kept in the repository. ``make
handoff`` builds them with every other view in ``build/handoff/``.

Sign-off
--------

``signoff run --release`` on commit 52fc501 gives SIGNOFF PASS with 30
checks on the routed design of run ``release-1``, among them the rebuilt
views (8 of 8, each equal to the fresh build) and the record (18 of 18).
Setup is +4.2 ps in func and capture at SS and +733.9 ps in shift, hold
+9.7 ps at FF, the static drop 2.24% on VDD, and DRC shows 0 violations
in the judged rules. The project's own steps ended ``signoff steps: 12
passed, 1 failed``: the RC correlation misses its WNS figure, so release
1.0 is not signed off by the project's rule.

Run ``release-1`` built commit 2f67668 with ``make signoff`` from a fresh
checkout, through routing, the ECO and the GDS in one go. Its sign-off run
failed only the rebuilt check, because the hand-off views were built after
it. Commit 52fc501 builds them first, and the sign-off steps then ran
again in the same build. Every figure equals the earlier clean run
``closure-3`` (``runs/release-1.rst``).

Open items
----------

==============================  ===============================  ===================================
item                            best figure                      what limits it
==============================  ===============================  ===================================
RC correlation, WNS figure      59.9 ps against 20 ps            weak flop outputs on nets whose
                                (release-1); 17.5 ps fitted on   coupling the per-layer table cannot
                                closure-3 and scaled by 1.20,    follow; no single scale of the
                                which fails the mean error       table meets all three figures
                                (5.18%); 21.0 ps in a probe
                                with four launch flops swapped
                                to SDFHx2 (rc-probe-1)
global-route setup margin       42.0 ps lost from global route   the same estimate error; the ECO
                                to extraction against 10 ps      repairs the rest
                                kept
one uninterrupted clean run     flow and ECO of 2f67668 in one   the step-order fault showed in
of the release commit           go; sign-off steps again from    that run; a new clean run takes
                                52fc501 in the same build        3 hours 25 minutes
throughput of eight blocks      80.5 Gb/s against 160 Gb/s       N = 1 by the plan's rule; the
                                                                 block owner's decision
mutant survivors                5 (27 of 30 and 18 of 20         no port shows them
                                caught, mutants-3)
==============================  ===============================  ===================================

Rebuilding
----------

On a machine with the tools that the README lists, from a fresh checkout
of the release commit::

    make signoff NUM_CORES=10

builds the block to GDS, runs the ECO stage and every sign-off step, and
ends with ``signoff steps: N passed, N failed``. Its first step writes the
hand-off views that sign-off compares with those in ``handoff/``, and
``build/handoff/`` holds the whole hand-off set at the end. Run
``release-1`` took 2 hours 40 minutes to the ECO's GDS and 45 minutes for
the sign-off steps, on 10 threads.
