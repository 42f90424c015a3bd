Run release-8: the clean run of release 1.2
==========================================

``make signoff NUM_CORES=10`` on a fresh clone of commit 609a92d with no
build folder, from 15:09:55 UTC on 28 December, in one go to the ECO's GDS
at 20:12, and through its sign-off steps until it was stopped by hand at
20:47 UTC in its path-reports step, to land the work. The flow is
release-7's (e51626f: the 5 ps global-route margin, the ECO clock pass,
and the weak drivers of near-critical wide and long nets swapped to twice
the drive before global routing) with one change in the ECO stage: each
timing pass routes in a session of its own (``flow/scripts/eco_route.sh``
and ``eco_route.tcl``) and starts again from the pass's global route when
the router stops with DRT-1231.

The build folder was kept. In a later session, 942df58 committed the views
and the sign-off record that this run wrote, the 13 steps of ``make
signoff`` ran again on the same build from a checkout of 942df58 (21:07 to
21:56 UTC, ``signoff steps: 13 passed, 0 failed``), and 2097fa5, which
empties ``signoff/pending``, took the release verdict on it (see Steps run
again and Release run). The flow was not run again: every figure of the
stages below is from the one run. ``git diff 609a92d 2097fa5`` touches
only ``handoff/``, ``runs/``, ``doc/``, the README and ``signoff/pending``.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to the tree      15:10 to 15:32; ``4_cts.odb`` has the same MD5 as
                           release-4's and release-7's
global route               15:32 to 15:43; 48 launch flops to SDFHx2 and the same
                           490 wide-net and 27 long-net drivers as release-7; 2
                           endpoints under the 5 ps margin, +11.3 ps after repair,
                           110 hold buffers; no overflow
detailed route             15:47 to 17:01, 74 minutes, 0 violations after the
                           fifth pass (18,751, 2,265, 1,393, 17, 0, as in
                           release-7), 433,103 µm of wire, 23.4 GB peak
ECO clock pass (pass 0)    85 clock buffers to SLVT, as in release-7; core_clk
                           register spread at SS 68.6 to 50.4 ps on the pass's
                           extraction, fab_clk 16.9 to 12.2 ps; setup +6.5 ps,
                           hold -0.4 to +2.9 ps, 28 slew misses
ECO timing pass (pass 1)   repair: 17 buffers and 1 resize for 18 slew misses, no
                           setup miss, 192 hold buffers (12 ps margin); 475 nets
                           lost their wires. Route attempt 1 stopped at 17:49 in
                           the second iteration with DRT-1231 on
                           ``u_config.tweak_key_high[45]$_DFF_P_/SE``, as in
                           release-7; attempt 2 took the wires of that pin's net
                           too and routed from the pass's global route, 17:51 to
                           18:40, to 0 violations after the seventh iteration
                           (1,218, 305, 277, 3, 2, 2, 0), 433,066 µm. After: 2
                           slew misses, setup +7.3 ps, hold +10.9 ps
ECO timing pass (pass 2)   the repair found the 2 slew misses and changed nothing
                           for them; 16 hold buffers; 62 nets rerouted from
                           18:43 to 19:27 in one attempt, 0 violations after the
                           fourth iteration (198, 119, 118, 0), 433,073 µm.
                           After: the same 2 slew misses, setup +7.0 ps, hold
                           +11.8 ps
load buffers               one BUFx6f on ``net10236`` at (50.4, 70.5) µm for its
                           2 failing loads; 12 nets rerouted from 19:34 to 20:11
                           in one attempt, 0 violations after the sixth iteration
                           (170, 92, 92, 2, 2, 0). After: 0 slew and 0
                           capacitance misses, setup +7.4 ps, hold +11.8 ps (the
                           ECO's own extraction); then the GDS at 20:12
sign-off steps             from 20:12: handoff-views passed (215 s);
                           signoff-run 20:16 to 20:38: ``SIGNOFF FAIL ... 28
                           passed; failed: rebuilt`` (2 of 8 views equal: the
                           LEF and pin table; the Liberty models are release
                           1.1's); then handoff-ir, handoff-check, scan-sim,
                           fourstate, vt-share-final, check-floorplan,
                           rc-correlation, clock-arrivals and hold-loads
                           passed; stopped in path-reports at 20:47, so it and
                           image-units did not run
steps run again            from 942df58 on the same build, 21:07 to 21:56:
                           ``signoff steps: 13 passed, 0 failed``
=========================  ==========================================================

Global-route usage: M2 38.75%, M3 32.18%, M4 17.32%, M5 6.67%, M6 21.62%,
M7 0.54%, 20.21% in all, with no overflow on any layer.

RC correlation
--------------

``make rc-correlation NUM_CORES=4 RC_DIR=...`` by hand on the routed
database ``5_route.odb`` while the ECO ran (18:48 to 18:52 UTC); the step
of ``make signoff`` runs the same script on the same database later::

    mean |est-ext|/ext: 0.96 % (limit 5 %) pass
    95th percentile: 2.33 % (limit 10 %) pass
    data path from the startpoint alone: mean 3.50 %, 95th percentile 6.18 %
    WNS estimated at global route: 11.3 ps, extracted: 6.5 ps, difference 4.8 ps (limit 20 ps) pass
    RC correlation passed

The figures, and the five largest per-path errors, equal release-7's.

The ECO's routing after DRT-1231
--------------------------------

Attempt 1 of pass 1 repeated release-7's stop exactly: the same first
iteration (1,207 violations, then 297) and the same pin at the start of the
second iteration. ``eco_route.sh`` read the pin from the log, and attempt 2,
a new session on the pass's ``_grt.odb``, took the wires of its net
(``net11275``, the ``scan_en`` branch with 33 pins) before routing. It
passed the second iteration and routed clean. The stop cost 38 minutes.

A script outside the repository compared pass 1's input with its
global-route database: 242 cells were added, moved or resized, and none
of them lies within 1.9 µm sideways and 1.6 µm (six rows) of the flop, and
no pin of ``net11275`` was touched. So the stop does not come from a
changed neighbour or from the net itself, and no rule to take such nets
out beforehand was found.

Pass 2's repair shows why a second pass cannot mend the misses that the
first leaves: the pass reads the extraction and estimates nothing, so
``repair_design`` judges each net it changes with wire load models
(``EST-0027``), which the kit's libraries do not define. It found the 2
slew misses, reported them repaired, and changed no cell for them.

Time
----

The flow up to the routed database took 1 hour 53 minutes (detailed
route 74 minutes on 10 threads, against 59 in release-7 for the same
result). The ECO took from 17:07 to 20:12, 3 hours 5 minutes: its clock pass 3 minutes;
pass 1's two route attempts 38 and 50 minutes; pass 2 44 minutes, for 16
hold buffers and nothing against the 2 slew misses that sent it; the load
buffers 43 minutes. Each incremental detailed route walks the whole die in
its first iteration (14 to 20 minutes), however few nets it reroutes.

Two changes would shorten the stage by about 80 minutes, and neither is
made, so that a clean run of main repeats this one: going to the load
buffers as soon as a pass meets setup and hold (pass 2 here), and
preventing the DRT-1231 stop instead of routing again after it (no rule
for the nets to take out beforehand was found, above).

Clock arrivals
--------------

``flow/scripts/clock_arrivals.tcl`` by hand on the ECO's final database
and its SPEF, one corner a session with the step's settings (60 ps limit
at SS), 20:13 to 20:16 UTC; the step of ``make signoff`` ran it again at 20:45
and passed with the same figures::

    slow:    core_clk: 7632 registers, arrival min 311.8 mean 332.5 max 362.4 ps, spread 50.5 ps, 1st to 99th percentile 45.5 ps
             fab_clk: 513 registers, arrival min 180.4 mean 186.4 max 192.7 ps, spread 12.3 ps
    typical: core_clk: spread 43.4 ps (235.9 to 279.3 ps); fab_clk 11.1 ps
    fast:    core_clk: spread 40.3 ps (191.5 to 231.8 ps); fab_clk 10.8 ps

The core_clk spread at SS meets the 60 ps aim (release-4 68.4 ps), with an
ungated register at the late end at every corner, as in eco-clock-1.

Sign-off run of ``make signoff``
--------------------------------

From the log::

    FAIL  rebuilt      2 of 8 items passed, 2 s
    PASS  slack        60 of 60 items passed, 231 s
    PASS  clocks       24 of 24 items passed, 615 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1170 s
    SIGNOFF FAIL auriga_cep (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

The figures it wrote into ``runs/signoff.csv`` of the run's checkout,
committed in 942df58: setup slack +7.4 ps and hold slack +12.3 ps, power
79.7 mW, cell area 7,300.64 µm², 433,072 µm of wire. Release-4's were
+10.9 ps, +11.2 ps and 79.6 mW.

Steps run again
---------------

942df58 commits the eight views from this run's ``build/handoff/`` (the
six Liberty models changed; the LEF and pin table were equal already) and
its ``runs/signoff.csv``. From a checkout of 942df58 in the run's own
folder, ``NUM_CORES=10 scripts/signoff.sh`` with the 13 steps of ``make
signoff`` ran on the same build, 21:07:37 to 21:56 UTC::

    === signoff step handoff-views passed in 230 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    SIGNOFF PASS auriga_cep: 29 passed; not applicable: lock, frozen, antenna, levels, record
    ...
    RC correlation passed
    ...
    signoff steps: 13 passed, 0 failed

handoff-views wrote the eight views byte for byte as in the first pass
(compared with ``cmp``), and the sign-off run wrote ``runs/signoff.csv``
unchanged. The run's own folder lies beside no lock, so ``lock`` was not
applicable there. rc-correlation and clock-arrivals gave the figures of
the first pass (above).

Release run
-----------

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
--release -j 5 --out build/signoff/release`` on this run's build, from a
clean clone of 2097fa5 beside the lock (its ``build`` a link to the run's
build folder), 21:41 to about 22:21 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  slack        60 of 60 items passed, 938 s
    PASS  clocks       24 of 24 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2362 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS auriga_cep: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` is empty in 2097fa5. The figures equal those of the
sign-off run in the steps (setup +7.4 ps, hold +12.3 ps, 79.7 mW).

Figures from the sign-off run
-----------------------------

================================  ==================================================
figure                            value
================================  ==================================================
setup, func and capture           +7.4 ps at SS, +180.8 ps at TT, +244.3 ps at FF
setup, shift                      +731.9 ps at SS
hold, every mode                  +12.3 ps at FF, +20.5 ps at TT, +33.7 ps at SS
placed cells                      51,443 (44,592 logic cells), 57.9% of the core
SLVT share                        301 of 51,309 cells, 0.6% (``make vt-share-final``)
wire                              433,072 µm, M2 114,625, M3 152,989, M4 74,609, M5
                                  24,257, M6 64,933, M7 1,660; nothing above M7
static drop                       VDD 2.18% (15.3 mV), VSS 1.71% (12.0 mV)
power at TT, workload             79.7 mW: SRAMs 56.1 mW (estimate), standard cells
                                  23.6 mW, clock 8.0 mW, leakage 1.10 mW
clock slew                        37.5 ps worst at TT, limit 60 ps
DRC                               0 in the judged rules on 66 of 330 windows; 42,790
                                  markers in 16 rules that stock blocks break too
================================  ==================================================

Worst paths
-----------

From ``make path-reports`` (each net's fanout in the report):

- Setup at SS in func and capture, core_clk: ``u_packer.write_left[1]``
  to ``u_ingress.main_data[72]``, +7.4 ps, the packer's ready chain into
  the ingress load enable, through two BUFx4 repair buffers with 24 and
  32 loads (``place8439``, ``place8437``) that add 194 ps. fab_clk:
  ``m_axis_tready`` to ``u_fab.m_axis_tdata[125]``, +66.1 ps.
- Setup at SS in shift: the ``max_delay`` of the request crossing,
  ``u_efifo.core_req`` to ``u_efifo.u_req_sync.stage1``, +731.9 ps;
  from ``scan_en``, +878.2 ps (to ``scan_out[7]``).
- Hold at FF in every mode: ``u_fab.packet_tuser[8]`` to
  ``u_fab.m_axis_tuser[0]``, +12.3 ps, a scan hop (QN with 3 loads
  straight to SI); on core_clk ``u_egress.entry_slot[113]`` to
  ``u_egress.entry_status[490]``, +12.7 ps.
- No net of more than 32 loads lies on the 1,000 worst func setup paths.

``scan_en`` at SS: latest arrival 3,132.5 ps after the port (at
``u_efifo.u_write_sync.stage1[1]``), earliest 278.7 ps; at FF 1,726.8 ps
and 140.6 ps; worst hold from it in shift +25.5 ps at FF.

Clock trees
-----------

Counted on the final database by a script outside the repository, walking
each clock from its port through buffers and gates:

==========  ========  ===========  ==============  ===================  =======
clock       buffers   clock gates  dummy loads     insertion, SS (mean  spread
                                   (inverters)     register arrival)    at SS
==========  ========  ===========  ==============  ===================  =======
core_clk    1,295     22           511             332.5 ps             50.5 ps
fab_clk     78        1            30              186.4 ps             12.3 ps
==========  ========  ===========  ==============  ===================  =======

Of the buffers, 85 are SLVT cells from the ECO's clock pass (84 on
core_clk, 1 on fab_clk), and one more SLVT buffer sits at the core_clk
port. Port skew at SS: 10.1 ps on core_clk and 5.2 ps on fab_clk (sign-off,
func).

Hold buffers
------------

``make hold-loads`` on the final database: 1,071 hold buffers (753 after
the tree, 110 at global route, 192 and 16 in the ECO's two timing
passes), of which 770 feed logic, 298 feed scan inputs and 3 feed both.

Picture
-------

``make image-units`` on the final database: ``runs/release-8-units.png``.
The database after the tree is release-4's, so the placement by unit is
release-4's; the later swaps, repairs and the ECO add or resize cells and
move others only to legalise them.

