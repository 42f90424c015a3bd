Run release-13: the commit of the views, laid out in one go
==========================================================

``make signoff NUM_CORES=12`` on a fresh clone of 06493e6, with its
``build`` a link to an empty folder, from 04:23 UTC to 08:37 UTC on
31 December (4 hours 14 minutes). Nothing was run by hand: synthesis,
the stages, the ECO and the 13 sign-off steps ran in that one command, which ended
``signoff steps: 13 passed, 0 failed``. 06493e6 holds the RTL, constraints
and flow of 6f709e0 (run release-12) and the views that release-12 wrote
(committed in fb2feb3), with ``signoff/pending`` empty; the commits since
6f709e0 change only views, run records and documents.

The machine was slower than release-12's: detailed routing's first
optimization iteration took 26 min 36 s here against 19 min 9 s, with the
same count of violations after it (2,607).

Stages
------

The run repeated release-12's databases byte for byte through detailed
route at 12 threads: the databases after floorplan, global placement,
placement, the tree, global route and detailed route (``2_floorplan.odb``
to ``5_route.odb``) are equal to release-12's (``cmp``), and synthesis's netlist differs only in the source
paths of its attributes. The final database ``6_final.odb`` differs from
release-12's in some bytes (where was not read); every figure below
equals release-12's. The ECO printed release-12's lines::

    pass 0
    before: 54 slew and 0 capacitance violations, setup WNS 5.6 ps, hold WNS -1.7 ps
    clock before: core_clk register arrival 321.7 to 402.5 ps, spread 80.9 ps
    clock after: core_clk register arrival 321.7 to 375.2 ps, spread 53.5 ps
    pass 1
    before: 54 slew and 0 capacitance violations, setup WNS 8.6 ps, hold WNS 2.5 ps
    after: 0 slew and 0 capacitance violations, setup WNS 11.9 ps, hold WNS 11.9 ps

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     to 04:41; 53,173 cells at synthesis
clock tree                 to 04:48
global route               to 05:00; no overflow
detailed route             to 06:20, 0 violations
ECO                        clock pass and one timing pass; no Vt pass; final
                           database at 07:49
sign-off steps             07:50 to 08:37
=========================  ==========================================================

Sign-off
--------

The sign-off run in the steps (``make signoff-run``, 07:54 to 08:18)::

    PASS  drc          3 of 3 items passed, 1295 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 42749 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1349 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS auriga_cep: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` passed: the eight views that ``make handoff-views`` wrote are
equal to those in ``handoff/`` (also by ``cmp`` on each file). The
figures it wrote to ``runs/signoff.csv`` are those already committed
(``git status`` of the clone was clean after the run). The twelve other
steps passed::

    mean |est-ext|/ext: 2.10 % (limit 5 %) pass
    95th percentile: 4.20 % (limit 10 %) pass
    WNS estimated at global route: 7.2 ps, extracted: 17.2 ps, difference 10.1 ps (limit 20 ps) pass
    core_clk: 7971 registers, arrival min 320.9 mean 337.6 max 376.4 ps, spread 55.4 ps, 1st to 99th percentile 52.0 ps
    hold buffers: 2842
    signoff steps: 13 passed, 0 failed

Figures
-------

================================  ==================================================
figure                            value
================================  ==================================================
setup, func and capture           +15.1 ps at SS
setup, shift                      ``scan_en`` worst setup slack +653.1 ps at SS,
                                  latest arrival 3,492.6 ps at
                                  ``u_ingress.gap_entry0[0]``
hold, every mode                  +12.6 ps at FF
cells                             53,173 at synthesis; 57,030 placed in the final
                                  database (sign-off); 56,896 counted by
                                  ``make vt-share-final``
utilization at the end            59.95%
hold buffers                      2,842: 907 feed logic only, 1,914 scan only, 21
                                  both (aim fewer than 1,500: missed)
SLVT share                        488 of 56,896 cells, 0.9%
wire                              478,235 µm; 2,807 µm on M7, none above
static drop                       2.17% (15.2 mV) on VDD, 1.71% on VSS
DRC                               0 violations; 42,749 markers in 17 rules that
                                  stock blocks break too, not judged
coverage, mutants                 100% of lines, 99.5% of branches; 90% and 90%
power at TT, workload             80.8 mW
RC correlation                    mean 2.10%, 95th percentile 4.20%; WNS +7.2 ps
                                  estimated, +17.2 ps extracted, 10.1 ps apart
register clock spread             core_clk 55.4 ps at SS (47.9 and 47.1 ps at TT and
                                  FF), fab_clk 11.6 ps at SS
================================  ==================================================

The derivative ``auriga_cep_n2`` was not built by this run, since
``make signoff`` builds one level; it stays laid out to global route
(``signoff/pending``, row ``n2-layout``), so the design is not signed off
at every level.

Sign-off from the commit of this record
---------------------------------------

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
-j 12 --out build/signoff/check13`` from a clean clone of 9f3f1a2, which
adds this record and the pending row ``n2-layout``, its ``build`` a link
to this run's build folder, from 08:41 to 09:07 UTC::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS auriga_cep: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` on a clean clone of 9f3f1a2 with an empty ``HOME``, beside
that sign-off run, from 08:42 to 09:09 UTC: ``ci: 19 passed, 0 failed``.
