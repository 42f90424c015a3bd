Run eco-1: slew and hold repair on the routed design
====================================================

full-pass-3 failed sign-off on slew at four nets, the worst of them
``net8359`` (a BUFx10 driving 93 loads, 358 ps at FF against 320 ps). The
ECO stage, ``flow/scripts/eco.tcl`` (``make eco``), ran on its
``6_final.odb`` with the final report's extraction for both corners, on 10
threads in ``build/eco_try``, and its result was copied to the flow variant
``eco`` of ``build/flow_n1d`` for the GDS and sign-off.

The first try extracted the database in the same session before the
incremental route. Detailed routing then showed::

    Completing 60% with 1125715 violations.

Extraction drops the router's patches from the database, so every patched
net broke a rule again. The try was stopped, and the stage now reads the
final report's SPEF and extracts only after the database is written.

The second try::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0046] Found 92 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 81 hold buffers.
    eco: 223 nets to reroute
    [INFO DRT-0199]   Number of violations = 464.
    [INFO DRT-0199]   Number of violations = 267.
    [INFO DRT-0199]   Number of violations = 259.
    [INFO DRT-0199]   Number of violations = 0.

=====================================  ============  ============
flow SDC, OpenRCX, both corners        before        after
=====================================  ============  ============
slew violations (pins)                 33            0
setup WNS                              +11.6 ps      +16.9 ps
hold WNS (scan enable free)            -3.0 ps       +5.0 ps
routing violations                     0             0
=====================================  ============  ============

The flow's SDC leaves ``scan_en`` and ``scan_mode`` free and so times more
paths than any sign-off mode. Sign-off, which holds them by case analysis,
had passed hold at +2.8 ps in full-pass-3, and the worst hold miss here
(-3.0 ps at ``u_ingress.tready``) was not among its paths. The routing took 44 minutes, most of it in
the first pass over the whole block, although only 223 nets had lost
their wires.

Sign-off of the variant ``eco`` (``signoff run signoff/auriga_cep.toml
-D work=build/flow_n1d -D variant=eco --record``) then gave::

    SIGNOFF PASS auriga_cep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup slack +16.9 ps (func and capture at SS), hold slack +5.5 ps (FF),
no slew, capacitance, routing or DRC violation, IR drop 2.09% and 80.1 mW.
That run wrote ``runs/signoff.csv``. The scan shift simulation passed in
all eight chains on this database (``make scan-sim``), and the SLVT share
is 0.5% (268 of 54,008 cells). ``make handoff`` wrote the hand-off views of
this database in 6 minutes on 3 threads: GDS (79 MB), netlist (6.5 MB),
abstract LEF, one SPEF from the kit's single RC corner under the three
corner names, a Liberty model for each of SS, TT and FF in func mode, and
the SDC of each mode. Not run on this database: the RC fit and the
correlation, which ran on ``5_route.odb`` of full-pass-3 (rc-fit-1).

The project's own sign-off steps, ``scripts/signoff.sh scan-sim fourstate
vt-share-final check-floorplan rc-correlation`` with ``FLOW_WORK`` set to
this run, ended ``signoff steps: 4 passed, 1 failed``. The one failure is
the RC correlation's WNS figure of rc-fit-1, which stands in
``signoff/pending``. In that run the scan shift simulation read the base
variant's database; ``make scan-sim`` now reads the ECO database by
default, on which it had passed before.
