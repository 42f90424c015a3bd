Run release-10: the layout of main's RTL
========================================

``make signoff NUM_CORES=12`` in the project's own checkout, on an empty
build folder of a new machine, from 01:13 UTC on 30 December, at commit
a3d900d (0641e4d's RTL and flow; the later commits change the bench, the
documents and the run records). Two flow changes were committed while it
ran, ahead of the stage that reads them: 9f3fcd1, the ECO's route takes
every signal net's wires from its first attempt, at 02:50, before the ECO
started at 02:52; and b26b3c3, one timing pass and the Vt pass, after the
run had stopped (see The ECO). The tail of the ECO stage after the timing
pass, and the sign-off steps, were then run by hand from b26b3c3 with the
recipe's own commands, on the same build folder.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     01:13 to 01:31; 53,226 cells at synthesis, as in
                           release-9
clock tree                 to 01:38; +36.9 ps after repair against the 70 ps
                           margin, 741 hold buffers, as in release-9
global route               to 01:49; the same 82 launch flops and 412 wide-net
                           and 51 long-net drivers as release-9; +10.0 ps hold
                           after 187 hold buffers; no overflow (22.14%)
detailed route             01:49 to 02:47, 58 minutes on 12 threads (65 on 10 in
                           release-9), 0 violations after the same passes
                           (19,726, 2,365, 1,555, ...), 474,147 µm, 25.1 GB peak:
                           the routed database of release-9
ECO clock pass (pass 0)    to 02:55; 39 clock buffers to SLVT; core_clk register
                           spread at SS 55.4 to 43.9 ps, fab_clk 26.2 to 12.2 ps;
                           setup -22.8 ps, hold -12.7 ps, 7 slew misses, as in
                           release-9
ECO timing pass (pass 1)   repair 18 slew buffers, 1 buffer, 98 hold buffers for
                           270 endpoints; estimated 0 slew misses, setup +0.8 ps,
                           hold +12.0 ps; 571 nets changed. The route took the
                           wires of all 56,050 signal nets and kept the guides
                           (none lacked guides): 02:57 to 03:53, 56 minutes, 0
                           violations, no DRT-1231 stop. After, on its own
                           extraction: 0 slew misses, setup -13.8 ps, hold
                           +4.2 ps
ECO pass 2 (stopped)       repair_design inserted 2 buffers on 3 nets; the
                           setup repair then stopped at 03:57 with ``[ERROR
                           GRT-0703] No segment was found in the routing that
                           connects to the pin position.`` (``eco.tcl``, line
                           119), and ``make`` stopped
Vt pass                    04:24, 72 s: 77 cells to SLVT on the worst setup
                           paths (see The ECO); setup -13.8 to +4.2 ps, hold
                           +4.2 ps unchanged, 0 slew misses; the GDS at 04:25
=========================  ==========================================================

The ECO
-------

Every earlier ECO route of this block, with only the changed nets rerouted,
stopped with DRT-1231 on an SE pin of a ``scan_en`` branch, and release-9
lost two routes that way. 9f3fcd1 made the route take every signal wire
from the guides in its one attempt, and it routed clean in 56 minutes. The
reroute moved the parasitics of nets that the pass had not changed: its
estimate was +0.8 ps and the extraction read -13.8 ps, on ten endpoints in
the tweak unit (``u_tweak.key_words[251]`` the worst). The second pass then
stopped in ``repair_timing``'s incremental global route with GRT-0703 on
that database.

A second pass, had it run, would have cost another whole route. The misses
lay on paths whose cells could become SLVT without moving a wire, so
b26b3c3 sets one timing pass and adds the Vt pass (``eco_vt.tcl``). On
pass 1's database it ran::

    eco_vt: 13 cells on the path to u_tweak.key_words[251]$_DFF_P_/D, setup -5.4 ps
    eco_vt: 13 cells on the path to u_tweak.key_words[255]$_DFF_P_/D, setup -4.3 ps
    eco_vt: 1 cells on the path to u_tweak.u_gate_state.u_icg/ENA, setup -2.4 ps
    eco_vt: 10 cells on the path to u_tweak.key_words[226]$_DFF_P_/D, setup -0.5 ps
    eco_vt: 1 cells on the path to u_tweak.u_gate_key.u_icg/ENA, setup -2.4 ps
    eco_vt: 13 cells on the path to u_tweak.key_words[248]$_DFF_P_/D, setup -1.1 ps
    eco_vt: 14 cells on the path to u_tweak.key_words[241]$_DFF_P_/D, setup 1.6 ps
    eco_vt: 12 cells on the path to u_tweak.key_words[252]$_DFF_P_/D, setup 4.2 ps
    eco_vt: after: 0 slew and 0 capacitance violations, setup WNS 4.2 ps, hold WNS 4.2 ps

The two clock-gate paths start at the ``core_rst_n`` port (320 ps of input
delay from the mean register clock arrival) and run through the reset
buffer chain, which was SLVT already, into the enables of the tweak unit's
state and key gates. Those gates sit near the root of the tree (clock at
197.6 ps against about 336 ps at the registers), so the gating check has
the least time of any path from a port. Their SLVT versions have the
shorter gating setup; the key gate's swap first made its own registers'
paths worse (-0.5 to -2.4 ps), and the next rounds made those cells SLVT.

Sign-off
--------

``scripts/signoff.sh`` with the 13 steps of ``make signoff``, 04:25 to
05:08 UTC. Its sign-off run (04:29 to 04:52) gave::

    PASS  slack        60 of 60 items passed, 254 s
    PASS  clocks       24 of 24 items passed, 728 s
    PASS  drc          3 of 3 items passed, 1170 s
    PASS  power        4 of 4 items passed, 1276 s
    SIGNOFF FAIL auriga_cep (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` failed because ``handoff/`` still held release 1.2's views.
e342109 commits the eight views that this run's handoff-views step wrote,
and the figures that its sign-off run recorded in ``runs/signoff.csv``.

The other steps: handoff-ir, handoff-check, scan-sim (eight chains, 7 of
1,134 or 1,135 flops and one of 699, 0 mismatches), fourstate,
vt-share-final, check-floorplan, clock-arrivals, hold-loads, path-reports
and image-units passed; rc-correlation failed on its WNS figure (below).
The steps ended ``signoff steps: 11 passed, 2 failed``.

Release run
-----------

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
--release -j 8 --out build/signoff/release`` on this run's build, from a
clean clone of e342109 beside the lock (its ``build`` a link to the run's
build folder), 04:56 to 05:25 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        60 of 60 items passed, 338 s
    PASS  clocks       24 of 24 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 1749 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS auriga_cep: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` is empty in e342109, which is release 1.3. The figures
equal those of the sign-off run in the steps.

Figures
-------

================================  ==================================================
figure                            value
================================  ==================================================
setup, func and capture           +4.2 ps at SS, +148.9 ps at TT, +204.3 ps at FF
setup, shift                      +603.9 ps at SS
hold, every mode                  +6.7 ps at FF, +14.2 ps at TT, +21.9 ps at SS
cells                             53,218 at synthesis (48,106 logic cells), 55,522
                                  placed, 59.6% of the core
hold buffers                      1,026: 741 after the tree, 187 at global route,
                                  98 in the ECO
SLVT share                        567 of 55,388 cells, 1.0% (``make vt-share-final``)
wire                              474,068 µm: M2 120,863, M3 166,366, M4 81,195, M5
                                  31,153, M6 72,897, M7 1,594; nothing above M7
static drop                       2.17% (15.2 mV), worst rail
power at TT, workload             80.6 mW: SRAMs 56.1 mW (estimate), clock 8.4 mW,
                                  leakage 1.11 mW
clock                             skew 42.0 ps, slew 41.8 ps, port skew 28.8 ps
DRC                               0 in the judged rules; 42,715 markers in the rules
                                  that stock blocks break too
RC correlation                    mean 1.76% and 95th percentile 4.05%, both pass; WNS
                                  +10.7 ps estimated, -22.8 ps extracted, 33.5 ps
                                  apart, FAIL (limit 20 ps)
register clock spread             core_clk 45.1 ps at SS (41.0 at TT, 39.0 at FF),
                                  fab_clk 12.2 ps at SS
================================  ==================================================

The RC correlation's WNS figure
-------------------------------

``make rc-correlation`` on ``5_route.odb``, the routed database before the
ECO, read as in release-9, since the database is the same::

    mean |est-ext|/ext: 1.76 % (limit 5 %) pass
    95th percentile: 4.05 % (limit 10 %) pass
    WNS estimated at global route: 10.7 ps, extracted: -22.8 ps, difference 33.5 ps (limit 20 ps) FAIL

The worst extracted path runs from ``u_ingress.pkt_slot[12]`` through the
slot compare (XOR2, OR4, OR5, OR4), the check decision and a BUFx24 with
24 loads into ``u_ingress.gap_third[0]``. Read with a probe script outside
the project on the global-route guides with the fitted table
(``5_1_grt.odb``) and on the ECO's extraction of ``6_final.odb``, it
gives (ps)::

                       launch clock  capture clock  data   slack
    global route       363.8         348.3          848.8  +15.3
    extracted          335.2         306.9          871.6  -22.8

Of the 38.1 ps, 15.1 ps lie in the clock: below ``clkbuf_0_core_clk_regs``,
the capture branch (``clkbuf_1_1_0`` to ``clkbuf_leaf_251``) is 21.0 ps
faster extracted, the launch branch (``clkbuf_1_0_0`` to
``clkbuf_leaf_137``) 5.9 ps; the capture branch's nets carry 20 to 30%
less capacitance extracted. 22.8 ps lie in the data path, mostly on two
nets: ``place11926`` (BUFx3, 3 loads, 15.5 fF) into the XOR2, 17 ps slower,
and the BUFx24's 24-load net into ``_71019_``, 17 ps slower. The gap
queue's 74 registers stand at a mean of (190.1, 139.2) µm, in the
north-east corner, while the slot compare's first buffer stands at
(81.9, 132.3) µm, so the path crosses 110 µm of the north edge and ends on
the far half of the tree. The global-route figure of +10.7 ps comes from a
clock gate's enable in the order queue, 4.6 ps better than this path's
estimate.

The next layout needs the gap queue kept with the ingress logic that
feeds it, or the queue's select taken off the check decision (a pointer
queue whose entries do not shift), and its correlation measured again.
