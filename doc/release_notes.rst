Release notes of the sector packer
==================================

Release 1.3
-----------

Release 1.3 of ``auriga_cep`` is commit e342109 of main. It adds the
derivative ``auriga_cep_n2``, a shorter ECO stage, and three mends of
``auriga_cep``'s RTL for faults found at the ports, and the block is laid
out again on the outline frozen at f5327c2 (run ``release-10``,
``runs/release-10.rst``).

=========================================  ==========================================
change                                     why
=========================================  ==========================================
the derivative ``auriga_cep_n2`` (two      eight blocks at N = 1 carry 80.5 Gb/s of
round units), its sign-off configuration,  the DPU's 160 Gb/s; at N = 2 the bench
the bench and the four-state check at      measures 7.000 cycles per granule
either level, and the flow's level
settings in ``flow/levels/``
the ECO's timing pass estimates the nets   a second pass could not mend slew misses
that it changes with the fitted RC table,  (EST-0027), so release-8 spent two routes
buffers slow loads before routing, and     on them; eco-restart-1 needed one timing
routes only a clean estimate; the passes   pass and took 1 h 55 min instead of
end once setup and hold are met            3 h 5 min
``make ir-estimate``: static drop on the   the derivative's drop could not be judged
legalized placement, fed at the bumps      before routing
the flush timer runs in the ingress stage  a block that waited inside armed the timer
on the beats as they move at the port      late, a joining block held behind a
                                           configuration packet ran it out, and an
                                           overlong block re-armed it at its overrun
                                           beat
an eight-entry packet table with four      three statuses after each sector cost
status beats, and at N = 2 and 3 one       14.44, 14.92 and 15.39 cycles per granule
granule may wait for the write port        times N at N = 1, 2 and 3
a two-entry skid buffer in the fab         the port offered a beat every second
output, which reads the FIFO every cycle   ``fab_clk`` cycle
each ECO route takes every signal net's    every incremental ECO route stopped with
wires and routes it again from the         DRT-1231 on a ``scan_en`` branch, and in
guides                                     release-9 a second attempt with only the
                                           named nets' wires taken stopped again on
                                           another, 78 minutes in
the ECO makes one timing pass; setup       after the route of every net the
misses left after its route go to the Vt   extraction missed by 13.8 ps where the
pass, which swaps the worst paths' cells   estimate met, and the second pass's repair
to SLVT without moving a wire              stopped with GRT-0703 (release-10)
=========================================  ==========================================

Sign-off of release 1.3: ``signoff run --release`` on release-10's build
from a clean clone of e342109 gives ``SIGNOFF PASS auriga_cep: 31 passed; not applicable: frozen,
antenna, levels``. Setup +4.2 ps
at SS, hold +6.7 ps at FF, 80.6 mW, SLVT 1.0%, drop 2.17%. The ECO stage
of release-10 ran in two parts (the timing pass in the run, the Vt pass
and the rest by hand from b26b3c3 with the recipe's commands), and no
clean run of the release commit in one go was made. Open at release:

- the routed, extracted WNS lands 33.5 ps from the global-route estimate
  (limit 20 ps), on the flush timer's gap queue, which was placed 110 µm
  from the ingress logic that drives it;
- hold inside the block is +6.7 ps at FF, under the 8 ps that a parent's
  flat timing needs.

Release 1.2
-----------

Release 1.2 of ``auriga_cep`` is commit 2097fa5 of main. Its RTL is
release 1.0's, frozen at f5327c2. Run ``release-8`` built it with a clean
``make signoff`` of 609a92d on 10 threads, from a fresh clone with no
build folder (``runs/release-8.rst``). The flow ran in one go from
synthesis to the ECO's GDS (15:10 to 20:12 UTC on 28 December, 5 hours
2 minutes). 942df58 adds the six Liberty models and the sign-off record
that release-8 wrote (its LEF and pin table equal release 1.1's), and
2097fa5 empties ``signoff/pending``; neither changes the flow (``git diff
609a92d 2097fa5`` touches only ``handoff/``, ``runs/``, ``doc/``, the README
and ``signoff/pending``). The run's
own sign-off steps were stopped in path-reports to land the work, so the
13 steps of ``make signoff`` were run again from a checkout of 942df58 on
the same build folder, and the release verdict was taken from a clean
checkout of 2097fa5 on that build. No second clean run of the release
commit was made. The commits after 2097fa5 change only documents and run
records.

What changed from 1.1, and why:

==========================================  ==========================================
change                                      why
==========================================  ==========================================
before global routing, after the launch-    release 1.1's routed, extracted WNS lay
flop swap, each combinational cell of       20.3 ps from the global-route estimate
size 5 or less with under 200 ps of setup   (limit 20 ps), through weak buffers on
slack whose net has 16 or more loads or     wide and long nets: the packer's ready
spans more than 80 µm becomes the           chain into the ingress load enable and
smallest cell of its family and Vt with     the round unit's valid flag into its
at least twice the drive (e51626f)          state register
global-route setup margin 5 ps instead of   repair stops at the margin, so a higher
15 ps (241a5ca)                             margin only raised the estimate above
                                            the extraction
the ECO starts with a clock pass: the       release 1.1's core_clk register spread
clock buffers of late gated branches        at SS was 68.4 ps against the 60 ps aim,
become their SLVT variants on the routed    set by gated branches that come out
design's own extraction, with no            later extracted than on the estimate
rerouting (f37b179, 7b80165)                that levelled them
each ECO pass routes in a session of its    the incremental detailed route of
own, and starts again from its global       release-5 and release-7 stopped with
route when the router stops with            DRT-1231 on a pin of a cell that the
DRT-1231: first with the wires of the       pass left alone
nets on the named pins taken away, then
with every signal wire (609a92d)
==========================================  ==========================================

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
--release -j 5 --out build/signoff/release`` on release-8's build, from a
clean clone of 2097fa5 beside the lock, from 21:41 to about 22:21 UTC on
28 December: ``SIGNOFF PASS auriga_cep: 31 passed; not applicable:
frozen, antenna, levels``, with the lock 2 of 2, the rebuilt views 8 of 8
and the record 18 of 18, and ``signoff/pending`` empty. Setup is +7.4 ps
in func and capture at SS (+180.8 ps at TT) and +731.9 ps in shift, hold
+12.3 ps at FF, the static drop 2.18% on VDD and 1.71% on VSS, and DRC
shows 0 violations in the judged rules.

The 13 steps of ``make signoff``, run again with ``scripts/signoff.sh``
from a checkout of 942df58 on release-8's build folder from 21:07 to 21:56 UTC,
ended ``signoff steps: 13 passed, 0 failed``. The handoff-views step
wrote the eight views byte for byte as the first pass of release-8 did,
and the sign-off run inside it passed every check with them (``SIGNOFF
PASS auriga_cep: 29 passed``, rebuilt 8 of 8). The RC correlation, on the
routed database before the ECO: mean 0.96% (limit 5%), 95th percentile
2.33% (limit 10%), WNS +11.3 ps at global route against +6.5 ps routed
and extracted, 4.8 ps apart (limit 20 ps). The register spread of
``core_clk`` at SS is 50.5 ps against the 60 ps aim (43.4 ps at TT,
40.3 ps at FF). Both steps passed in the first pass of release-8 too. With
``signoff/pending`` empty and every step passed, release 1.2 is signed
off by the project's rule, which asks for the command's pass and every own
script.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ===============================  ===================================
item                            figure                           what limits it
==============================  ===============================  ===================================
views compared by a second      not made; the steps were run     a clean run takes about 6 hours,
clean run of the release        again on release-8's build       5 of them to the ECO's GDS
commit
ECO length                      3 h 5 min in release-8: a        each incremental detailed route
                                DRT-1231 stop cost a route       walks the whole die first; the
                                attempt (38 min), and a second   second pass's slew repair judges
                                pass (44 min) mended no slew     its nets with wire load models
                                miss                             (EST-0027)
``scan_en`` buffer tree         a chain of repair buffers,       the flow's constraints false-path
                                3,132.5 ps latest arrival at     its setup, so repair split it at
                                SS                               32 loads with no timing aim
throughput of eight blocks      80.5 Gb/s against 160 Gb/s       N = 1 by the plan's rule; the
                                                                 block owner's decision
mutant survivors                4 (28 of 30 and 18 of 20         two need checks from inside the
                                caught)                          design, which the bench rules
                                                                 forbid
DRC and LVS                     66 of 330 windows; LVS by        the kit has no device deck
                                connectivity
SRAM timing and power           typical-only views; estimates    the kit's macros
==============================  ===============================  ===================================

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From a fresh checkout of the release commit, ``make signoff NUM_CORES=10``
builds the block and runs every sign-off step, and
``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
--release -j 10 --out build/signoff/release`` gives the release verdict.
Runs repeat exactly at a fixed thread count, so the thread count must be
10 for the built views to equal those in ``handoff/``. Release-8 took
5 hours 2 minutes to the ECO's GDS, 3 hours 5 minutes of it in the ECO,
and the steps about one hour more.

Release 1.2 stays buildable from 2097fa5 after the derivative joined main,
since the derivative added files and changed none that the release's flow
reads at its level. The locked limits now include the derivative's own file,
which 2097fa5 predates, so in a checkout of 2097fa5 the ``lock`` check
fails until that one file is added::

    git clone <repository> rel12 && cd rel12 && git checkout 2097fa5
    git show main:signoff/auriga_cep_n2.limits.toml > signoff/auriga_cep_n2.limits.toml
    make signoff NUM_CORES=10

The added file is not read by ``signoff/auriga_cep.toml``, so it changes
no figure of the release. In a clone of 2097fa5 beside the lock, ``signoff
run signoff/auriga_cep.toml --only lock`` passed 1 of 2 items without the
file and 2 of 2 with it.


Release 1.1
-----------

Release 1.1 of ``auriga_cep`` is commit 23ddb2f of main. Its RTL is
release 1.0's, frozen at f5327c2. Run ``release-4`` built it with a clean
``make signoff`` of 6043ed3 on 10 threads, in one go
(``runs/release-4.rst``). 23ddb2f adds the Liberty models and the sign-off
record that release-4 wrote; the commits after it change only documents,
run records and tests. A first build of 1.1, commit b2fa5da from run
``release-3``, was made in three steps on one build folder while the ECO
stage changed, and this release replaces it.

What changed from 1.0, and why:

==========================================  ==========================================
change                                      why
==========================================  ==========================================
before global routing, each SDFHx1 with     release 1.0's routed, extracted WNS lay
less than 150 ps of setup slack and an      59.9 ps from the global-route estimate,
output edge slower than 100 ps becomes      on a weak flop driving a net whose
SDFHx2 (17886fc; 48 flops in release-4)     coupling the RC table cannot follow
``scan_en`` is timed in shift at 10 ns      it was held by case analysis in every
instead of held at 1 (15b8ba9, abe1480);    mode, so the tester could not know how
the shift Liberty models carry its arcs     long it takes to settle
each stream's pins in bit order, with       the placer had packed 219 pins into
sideband, handshake, reset and clock        36 µm of the west edge in no order
beside them, at 8 M4 tracks over the
stretch facing the port registers
(15b8ba9)
the ECO stage runs a second pass on its     in release-3 one pass left 3 slew misses
own output if a miss is left (979eb61),     and -0.6 ps of setup after rerouting its
then buffers the loads that the             nets, and its slew repair judges
extraction still finds slow (e1034bf)       estimated wires
branch buffers of the clock tree that       in release-3 two level-6 buffers sat 40
the builder left far from their loads       to 70 µm from their loads, across
move back beside them after the tree        ``u_stage1`` and on top of ``u_bypass0``,
(6043ed3; 57 buffers)                       and held the latest registers (core_clk
                                            spread 74.8 ps)
global-route setup margin 15 ps instead     release-3 measured 14.5 ps between the
of 10 ps (6043ed3)                          global-route estimate and extraction
==========================================  ==========================================

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on release-4's build, from a checkout of
23ddb2f, from 18:35:34 to 19:14:02 UTC: ``SIGNOFF PASS auriga_cep: 30
passed; not applicable: lock, frozen, antenna, levels``, with the rebuilt
views 8 of 8 and the record 18 of 18. Setup is +10.9 ps in func and
capture at SS and +732.6 ps in shift, hold +11.2 ps at FF, the static drop
2.18% on VDD, and DRC shows 0 violations in the judged rules.

The project's own steps in release-4 ended ``signoff steps: 10 passed, 3
failed``. The sign-off run inside ``make signoff`` found the views of
release-3 changed (``rebuilt``, as it must before the new views are
committed; every other check passed). The RC correlation passes its mean
(1.81%) and 95th percentile (3.39%) but misses the WNS figure by 0.3 ps:
+15.1 ps at global route against -5.3 ps extracted, 20.3 ps apart
against 20 ps. The register spread of ``core_clk`` at SS is 68.4 ps
against the 60 ps aim. Both stand in ``signoff/pending``, so release 1.1
is **not signed off** by the project's rule, which asks for the command's
pass and every own script.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ===============================  ===================================
item                            figure                           what limits it
==============================  ===============================  ===================================
RC correlation, WNS figure      20.3 ps against 20 ps (14.5 ps   a weak buffer on a long net at the
                                in release-3)                    end of the worst path, which the
                                                                 launch-flop swap does not reach
core_clk register skew at SS    68.4 ps against the 60 ps aim    gated branches up to about 25 ps
                                (47.4 ps TT, 43.7 ps FF)         later routed than on the estimate
                                                                 that levelled them
views compared by a second      not made                         a clean run takes about 3.5 hours
clean run of 23ddb2f
``scan_en`` buffer tree         a chain of repair buffers,       the flow's constraints false-path
                                3,135.1 ps latest arrival at SS  its setup, so repair split it at
                                                                 32 loads with no timing aim
throughput of eight blocks      80.5 Gb/s against 160 Gb/s       N = 1 by the plan's rule; the
                                                                 block owner's decision
mutant survivors                4 (28 of 30 and 18 of 20         two need checks from inside the
                                caught, mutants-4, after the     design, which the bench rules
                                release commit)                  forbid
DRC and LVS                     66 of 330 windows; LVS by        the kit has no device deck
                                connectivity
==============================  ===============================  ===================================

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a fresh checkout of the release commit, ``make signoff NUM_CORES=10``
builds the block and runs every sign-off step, and
``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
--release -j 10 --out build/signoff/release`` gives the release verdict.
Runs repeat exactly at a fixed thread count, so the thread count must be
10 for the built views to equal those in ``handoff/``.


Release 1.0
-----------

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
~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~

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
mutant survivors                4 (28 of 30 and 18 of 20         two need checks from inside the
                                caught, mutants-4, after the     design, which the bench rules
                                release commit)                  forbid
==============================  ===============================  ===================================

Rebuilding
~~~~~~~~~~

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
