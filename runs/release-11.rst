Run release-11: the ring gap queue, laid out in one go
======================================================

``make signoff NUM_CORES=12`` on a fresh clone of fa3e915, with its
``build`` a link to an empty folder, from 15:19 to 18:34 UTC on
30 December (3 hours 15 minutes). Nothing was run by hand: synthesis, the
stages, the ECO and the 13 sign-off steps ran in that one command, which
ended ``signoff steps: 11 passed, 2 failed`` and exit 2. fa3e915 holds
release 1.3's flow with two changes: the flush timer's gap queue is a
ring whose entries do not move (043b1cb), and the ECO repairs hold to
16 ps instead of 12 (fa3e915).

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     15:19 to 15:34; 53,181 cells at synthesis (53,226 in
                           release-10); placed setup at SS -7.9 ps in func and
                           capture on placement parasitics, worst path
                           ``u_tweak.round[0]`` to ``key_words[235]``; +733.4 ps
                           in shift
clock tree                 to 15:43; +60.9 ps after repair against the 70 ps
                           margin, 653 hold buffers
global route               to 15:53; no overflow (22.31%); repair from -20.4 ps
                           (``u_order.g_entry[3]`` clock gate enable) to +15.0 ps
                           by 14 Vt swaps; 298 hold buffers
detailed route             15:53 to 16:47, 54 minutes on 12 threads, 24.7 GB peak,
                           0 violations (2,524, 1,735, ... 2, 2, 0)
ECO clock pass (pass 0)    to 16:53; 49 clock buffers to SLVT; core_clk register
                           spread at SS 72.4 to 46.7 ps, fab_clk 22.6 to 11.1 ps;
                           setup -5.0 ps, hold -6.2 to +4.6 ps, 29 slew misses
ECO timing pass (pass 1)   24 slew buffers, 2,067 hold buffers; estimated 0 slew
                           misses, setup +13.7 ps, hold +16.0 ps; 4,787 nets
                           changed. The route took the wires of all 57,768 signal
                           nets from the guides: 16:56 to 17:54, 0 violations, no
                           stop. After, on its own extraction: 0 slew misses,
                           setup +15.5 ps, hold +13.1 ps, so the Vt pass and the
                           load buffers did not run; the GDS at 17:55
sign-off steps             17:55 to 18:34
=========================  ==========================================================

The ECO's tool lines (``eco.rpt``)::

    pass 1
    before: 29 slew and 0 capacitance violations, setup WNS -5.0 ps, hold WNS 3.2 ps
    load buffers: 0
    estimated: 0 slew and 0 capacitance violations, setup WNS 13.7 ps, hold WNS 16.0 ps
    nets rerouted: 4787
    nets rerouted from their guides: 57768 (every signal net: 1; 0 nets with wires and no guides kept theirs)
    after: 0 slew and 0 capacitance violations, setup WNS 15.5 ps, hold WNS 13.1 ps

The hold margin of 16 ps cost 2,067 hold buffers where release-10's 12 ps
cost 98: ``make hold-loads`` counts 3,044 in all, 1,940 of them feeding
scan inputs only, 1,080 logic only and 24 both. The flow's constraints
time the shift paths at the functional period, and most scan hops lay
between 12 and 16 ps of hold slack. The aim of fewer than 1,500 hold
buffers is missed.

Sign-off
--------

The sign-off run in the steps (17:59 to 18:20)::

    PASS  slack        60 of 60 items passed, 220 s
    FAIL  clocks       21 of 24 items passed, 946 s
            fail slew/func/TT: 69.876 ps (at most 60), u_config.data_key_high[62]$_DFF_P_/CLK; 6 of 8672 pins over
            fail slew/shift/TT: 69.876 ps (at most 60), u_config.data_key_high[62]$_DFF_P_/CLK; 6 of 8672 pins over
            fail slew/capture/TT: 69.876 ps (at most 60), u_config.data_key_high[62]$_DFF_P_/CLK; 6 of 8672 pins over
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1259 s
    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` failed because ``handoff/`` still held release-10's views;
c265905 commits the eight views that this run wrote and the figures that
its sign-off run recorded in ``runs/signoff.csv``.

The clock slew miss: the six pins are five registers of
``u_config.data_key_high`` and a dummy load on the leaf net of the gated
clock ``u_config.data_high_clk``. Its driver,
``clkbuf_4_0__f_u_config.data_high_clk`` (BUFx12), stands at
(122.8, 118.5) µm with the dummy load beside it, about 40 µm east of its
five registers (81 to 85 µm). The routed database before the ECO has the
same cells at the same places, so the tree placed them so. Release-10's
worst clock pin read 41.8 ps. The net carries 15.5 fF of wire against
3 fF of pins. A probe script outside the project swapped the driver to
its SLVT version on the final database and read 68.4 ps at the worst pin
(69.9 before), so the wire, not the driver, sets the edge. The mend needs
the driver beside its registers; it was not made in this run.

The other steps: handoff-ir, handoff-check, scan-sim (eight chains, 7 of
1,138 or 1,139 flops and one of 699, 0 mismatches), fourstate,
vt-share-final (SLVT 0.9%), check-floorplan, clock-arrivals, hold-loads,
path-reports and image-units passed; rc-correlation failed on its WNS
figure (below).

The RC correlation
------------------

``make rc-correlation`` on ``5_route.odb``::

    mean |est-ext|/ext: 2.35 % (limit 5 %) pass
    95th percentile: 4.39 % (limit 10 %) pass
    WNS estimated at global route: 24.3 ps, extracted: -5.0 ps, difference 29.3 ps (limit 20 ps) FAIL

The gap queue no longer sets the figure: the worst extracted path runs from
``u_ingress.pkt_need[0]`` through the timer sum and the check decision
into ``u_ingress.timer_base[4]``. A probe script outside the project read
that path on the routed database, extracted and then with the fitted
table on the global-route guides (ps)::

                 launch clock  data    capture clock  reconvergence  slack
    estimated    383.3         822.7   350.5          17.2           +27.4
    extracted    347.0         841.4   303.0          14.8            -5.0

The data path is 18.7 ps slower extracted, mostly at two weak drivers of
long nets: ``place11038`` (BUFx6f, 20 fF) into an AO211 that reads
12 ps slower, and ``_69696_`` (OA211x2, 21 fF, 151 ps edge) into
``place8356``, 12 ps slower. The clock is estimated 36 ps late at the
launch register and 48 ps late at the capture register, so the
capture branch gains 11.2 ps more than the launch branch in extraction.
The global-route estimate itself, +24.3 ps, lies above the 5 ps repair
margin: no path needed repair there.

Release-10's path into the gap queue is gone, and the extracted WNS before
the ECO rose from -22.8 to -5.0 ps, but the estimate rose as well. The
figure stands in ``signoff/pending``.

Sign-off from the commit of the views
-------------------------------------

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
-j 12 --out build/signoff/check`` from a clean clone of c265905 (views,
record and pending list committed), its ``build`` a link to this run's
build folder, 19:13 to 19:35 UTC::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN auriga_cep (not signed off): 30 passed; open: clocks

The clock slew items are on the pending list; the rc-correlation row is
the project's own and is judged by ``make rc-correlation``.

Figures
-------

================================  ==================================================
figure                            value
================================  ==================================================
setup, func and capture           +19.0 ps at SS, +160.0 ps at TT, +214.9 ps at FF
setup, shift                      +644.3 ps at SS
hold, every mode                  +14.8 ps at FF, +24.4 ps at TT, +36.4 ps at SS
cells                             53,173 at synthesis (48,077 logic cells), 57,190
                                  placed, 60.0% of the core
hold buffers                      3,044 (``make hold-loads``): 653 after the tree,
                                  298 at global route, 2,067 in the ECO
SLVT share                        513 of 57,056 cells, 0.9% (``make vt-share-final``)
wire                              477,299 µm: M2 119,743, M3 165,339, M4 79,418, M5
                                  34,313, M6 75,562, M7 2,925; nothing above M7
static drop                       2.17% (15.2 mV), worst rail
power at TT, workload             80.9 mW: SRAMs 56.1 mW (estimate), clock 8.6 mW,
                                  leakage 1.11 mW
clock                             skew 43.9 ps, slew 69.9 ps at TT (limit 60, FAIL),
                                  port skew 30.9 ps
DRC                               0 in the judged rules; 42,958 markers in the rules
                                  that stock blocks break too
RC correlation                    mean 2.35% and 95th percentile 4.39%, both pass; WNS
                                  +24.3 ps estimated, -5.0 ps extracted, 29.3 ps
                                  apart, FAIL (limit 20 ps)
register clock spread             core_clk 45.4 ps at SS (44.1 at TT, 46.8 at FF),
                                  fab_clk 10.5 ps at SS
``scan_en``                       latest arrival 3,503.5 ps after the port at SS, at
                                  ``u_ingress.gap_entry0[0]``
================================  ==================================================
