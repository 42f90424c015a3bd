Release notes of the sector packer, release 1.0
================================================

Release 1.0 of ``auriga_cep`` is the compress-then-encrypt sector packer
with one round unit (N = 1), implemented flat on ASAP7 with eight SRAM
macros at 1.1 GHz on ``core_clk`` and 1.0 GHz on ``fab_clk``. The release
is the commit of main that carries these notes. Its RTL, constraints and
flow up to detailed routing are those of commit 1c4204c, which the clean
run ``closure-3`` built from a fresh checkout, and its ECO and extraction
scripts those of commit 560d7f4, with which the same run redid the ECO and
every sign-off step on its routed database. The commits after 560d7f4 add
the released views, the records and the documents, and change no RTL,
script or constraint.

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

``signoff run`` gives SIGNOFF PASS on the routed design of run
``closure-3`` in func, shift and capture at SS, TT and FF, with setup
+4.2 ps (func and capture at SS), +733.9 ps in shift, hold +9.7 ps at FF,
a static drop of 2.24% on VDD and 0 DRC violations in the judged rules.
The project's own steps ended ``signoff steps: 10 passed, 1 failed``: the
RC correlation misses its WNS figure, so release 1.0 is not signed off by
the project's rule.
``signoff run --release`` on commit faaf388, in closure-3's build folder,
gives SIGNOFF PASS with 30 checks, among them the rebuilt views (8 of 8)
and the record (18 of 18). It does not judge the project's own steps, so
the RC correlation stays open beside it.

Open items
----------

==============================  ===============================  ===================================
item                            best figure                      what limits it
==============================  ===============================  ===================================
RC correlation, WNS figure      59.9 ps against 20 ps            weak flop outputs whose load the
                                (closure-3); in-sample 17.5 ps   estimate puts low; no single scale
                                at a scale of 1.20, which fails  of the per-layer table meets all
                                the mean error (5.18%)           three figures
global-route setup margin       42.0 ps lost from global route   the same estimate error; the ECO
                                to extraction against 10 ps      repairs the rest
                                kept
one uninterrupted clean run     ECO and steps ran twice in one   the extraction fix came after the
                                build (closure-3)                first sign-off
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
ends with ``signoff steps: N passed, N failed``. ``make handoff`` is its
last step and writes the hand-off set. Run ``closure-3`` took 3 hours
29 minutes to its first sign-off and 1 hour 45 minutes for the ECO and
the sign-off steps again, on 10 threads. Sign-off compares the views in
``handoff/`` with the ones just built.
