Run release-12: leaf clock buffers and long-net drivers, laid out in one go
===========================================================================

``make signoff NUM_CORES=12`` on a fresh clone of 6f709e0, with its
``build`` a link to an empty folder, from 21:44 UTC on 30 December to
01:14 UTC on 31 December (3 hours 30 minutes). Nothing was run by hand:
synthesis, the stages, the ECO and the 13 sign-off steps ran in that one
command, which ended ``signoff steps: 12 passed, 1 failed`` and exit 2.
6f709e0 holds release-11's RTL and flow with two changes to hook scripts:

- ``clock_relocate.tcl``: a leaf clock buffer counts the wire to its
  registers twice, and the tree builder's dummy loads leave the score and
  move with their buffer;
- ``pre_global_route.tcl``: long nets count from 60 µm (80 before), their
  drivers up to size 6 (5 before) are made twice as strong, and a long
  near-critical net whose driver has no stronger cell gets a BUFx12f
  repeater halfway to its farthest load.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     to 22:02; 53,173 cells at synthesis (release-11's count;
                           the RTL is the same)
clock tree                 to 22:08; 83 clock buffers relocated (38 in
                           release-11); ``clkbuf_4_0__f_u_config.data_high_clk``
                           from (123.4, 118.7) to (82.4, 115.5) µm, beside its five
                           registers; +60.9 ps after repair against the 70 ps
                           margin, 651 hold buffers
global route               to 22:18; 58 launch flops, 329 wide-net and 60
                           long-net drivers made stronger, 16 repeaters; no
                           overflow (22.41%), 588,206 µm; repair from -41.0 ps
                           (``u_order.g_entry[0]`` clock gate enable) to +7.2 ps;
                           150 hold buffers (298 in release-11)
detailed route             to 23:15, 0 violations
ECO clock pass (pass 0)    71 clock buffers to SLVT; core_clk register spread at
                           SS 80.9 to 53.5 ps, fab_clk 23.9 to 12.4 ps
ECO timing pass (pass 1)   5 load buffers; the route took the wires of all 57,608
                           signal nets from the guides, clean; after: 0 slew
                           misses, setup +11.9 ps, hold +11.9 ps; no Vt pass; the
                           final database at 00:26
sign-off steps             00:27 to 01:14
=========================  ==========================================================

The ECO's tool lines (``eco.rpt``)::

    pass 1
    before: 54 slew and 0 capacitance violations, setup WNS 8.6 ps, hold WNS 2.5 ps
    load buffers: 5
    estimated: 0 slew and 0 capacitance violations, setup WNS 8.6 ps, hold WNS 16.0 ps
    nets rerouted: 4686
    nets rerouted from their guides: 57608 (every signal net: 1; 0 nets with wires and no guides kept theirs)
    after: 0 slew and 0 capacitance violations, setup WNS 11.9 ps, hold WNS 11.9 ps

Sign-off
--------

The sign-off run in the steps (00:31 to 00:55) passed every check but
two::

    FAIL  clocks       24 of 25 items passed, 1027 s
            fail pending/slew/*/TT: nothing fails under the pending row auriga_cep:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, record

The clock slew at TT is met: the only failing item is the pending row of
release-11, under which nothing fails now. ``rebuilt`` failed because
``handoff/`` still held release-11's views. fb2feb3 commits the eight
views that this run wrote, the figures that its sign-off run recorded in
``runs/signoff.csv`` and removes both pending rows. The other twelve
steps passed, ``rc-correlation`` among them.

The RC correlation
------------------

``make rc-correlation`` on ``5_route.odb`` (the step of this run)::

    mean |est-ext|/ext: 2.10 % (limit 5 %) pass
    95th percentile: 4.20 % (limit 10 %) pass
    WNS estimated at global route: 7.2 ps, extracted: 17.2 ps, difference 10.1 ps (limit 20 ps) pass

Release-11 lay 29.3 ps apart. In a restart of the global-route stage from
release-11's tree (outside the project, trial repeaters BUFx6f), the path
``u_ingress.pkt_need[0]`` to ``timer_base[1]``, which set release-11's
extracted WNS, read +38.3 ps on the estimate (+24.3 to +27.4 ps before):
``place11038`` became a BUFx12 and ``_69696_`` got a repeater.

Figures
-------

================================  ==================================================
figure                            value
================================  ==================================================
setup, func and capture           +15.1 ps at SS
setup, shift                      ``scan_en`` worst setup slack +653.1 ps at SS
hold, every mode                  +12.6 ps at FF
cells                             53,173 at synthesis; 56,896 in the final database
hold buffers                      2,842 (``make hold-loads``): 651 after the tree,
                                  150 at global route, the rest in the ECO; 1,914
                                  feed scan only, 907 logic only, 21 both
SLVT share                        488 of 56,896 cells, 0.9% (``make vt-share-final``)
wire                              478,235 µm
power at TT, workload             80.8 mW
RC correlation                    mean 2.10%, 95th percentile 4.20%; WNS +7.2 ps
                                  estimated, +17.2 ps extracted, 10.1 ps apart
register clock spread             core_clk 55.4 ps at SS (47.9 and 47.1 ps at the
                                  other two corners), fab_clk 11.6 ps at SS
``scan_en``                       latest arrival 3,492.6 ps after the port at SS, at
                                  ``u_ingress.gap_entry0[0]``
================================  ==================================================

The aim of fewer than 1,500 hold buffers is missed (2,842): the ECO
repairs hold to 16 ps on every path, and most scan hops, which the flow's
constraints time at the functional period, lie below that.

Sign-off from the commit of the views
-------------------------------------

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
-j 12 --out build/signoff/check`` from a clean clone of fb2feb3, its
``build`` a link to this run's build folder, from 02:35 UTC::

    SIGNOFF PASS auriga_cep: 31 passed; not applicable: frozen, antenna, levels

This is a sign-off run on the build of release-12, not the one ``make
signoff`` in one go that the requirements ask for; that run, from fb2feb3
or a later commit with the same inputs, has not been made.
