Release notes of the sector packer, release 1.0
================================================

Release 1.0 of ``auriga_cep`` is the compress-then-encrypt sector packer
with one round unit (N = 1), implemented flat on ASAP7 with eight SRAM
macros at 1.1 GHz on ``core_clk`` and 1.0 GHz on ``fab_clk``. The release
is commit 52fc501 of main, which run ``release-2`` built with ``make
signoff`` from a fresh clone and an empty build folder, in one go. Its
RTL, constraints and flow scripts up to the ECO are those of commit
2f67668, which the earlier clean run ``release-1`` built. The commits
between them order the sign-off steps so that the compared hand-off views
exist before the sign-off run (the fault that release-1 found), run CI in
two groups and add a failing case for the path report.

The commits after 52fc501 record the runs and add the RC correlation
probe (``make rc-probe``). One of them changes the flow: before global
routing, the weak scan flops that launch near-critical paths with a slow
edge become SDFHx2 (``flow/scripts/pre_global_route.tcl``, run
``gr-flops-1``). That change is not part of release 1.0.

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

``signoff run --release`` on commit 52fc501 gives SIGNOFF PASS with
30 checks on the routed design of run ``release-2``, among them
the rebuilt views (8 of 8, each equal to the fresh build) and the record
(18 of 18). Setup is +4.2 ps in func and capture at SS and +733.9 ps in
shift, hold +9.7 ps at FF, the static drop 2.24% on VDD, and DRC shows 0
violations in the judged rules. The project's own steps ended ``signoff
steps: 12 passed, 1 failed``: the RC correlation misses its WNS figure,
so release 1.0 is not signed off by the project's rule.

Run ``release-2`` built commit 52fc501 with ``make signoff`` on 10
threads from a fresh clone, from synthesis to the last sign-off step in
3 hours 27 minutes. Every figure equals the earlier clean run
``release-1`` of 2f67668, and the released views were rebuilt byte for
byte (``runs/release-2.rst``).

Open items
----------

==============================  ===============================  ===================================
item                            best figure                      what limits it
==============================  ===============================  ===================================
RC correlation, WNS figure      59.9 ps against 20 ps            weak flop outputs on nets whose
                                (release-2); 2.1 ps with 49      coupling the per-layer table cannot
                                launch flops swapped to SDFHx2   follow; the cure is on main after
                                before global routing, in a      the release and has had no clean
                                stage restart on 4 threads       run
                                (gr-flops-1)
global-route setup margin       42.0 ps lost from global route   the same estimate error; the ECO
                                to extraction against 10 ps      repairs the rest
                                kept (release-2); +14.5 ps
                                extracted before the ECO in
                                gr-flops-1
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
``release-2`` took 2 hours 41 minutes to the ECO's GDS and 47 minutes for
the sign-off steps, on 10 threads. The hand-off SDC files may list the two
SRAM timing derates in another order from one build to the next (seen
between release-1 and release-2); they hold the same lines.
