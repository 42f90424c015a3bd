Run closure-3: the clean run of the closure commit
===================================================

``make signoff NUM_CORES=10`` on a fresh checkout of commit 1c4204c, with
an empty build folder, from 09:50 UTC. It is the first run that used the
RC table fitted on closure-2 and scaled by 1.10 in every stage, and the
chains stitched by clock arrival in 20 µm bands (closure-1 c3). Its first
sign-off failed on slew at four pins, whose cause lay in our extraction.
After the fix (commit 560d7f4) the run went on from the routed database:
``make signoff`` again in the same checkout, which found every flow stage
up to date and ran the ECO and the sign-off steps from 13:18 to 15:04
UTC. Setup figures are func mode at SS, hold at FF.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
placement                  48,270 instances without taps and fill, func setup
                           +19.2 ps with placement parasitics and ideal clocks, shift
                           +735.1 ps, placement checks passed in every mode
clock tree                 17 buffers ahead of clock gates, chains stitched again
                           (hops onto a later clock 1,415 before and 51 after);
                           repair: setup +43.1 ps against the 70 ps margin, 980 hold
                           buffers
global route               no overflow; setup -37.2 ps on 6 clock-gate enables before
                           repair, +10.4 ps after (14 resized, 2 buffers); 219 hold
                           buffers
detailed route             78 minutes, 0 violations after the fifth pass (18,548,
                           2,260, 1,508, 26, 0), 427,151 µm of wire, 22.9 GB peak
first ECO, before          31 slew misses, setup -27.5 ps, hold +0.3 ps (flow SDC,
                           extraction with the fitted resistances)
first ECO                  10 buffers and 2 resized cells for slew, 1 cell swapped
                           for setup, 180 hold buffers, 440 nets rerouted; after:
                           0 slew misses, setup +7.6 ps, hold +11.2 ps
first sign-off             SIGNOFF FAIL, electrical: 4 pins over the 320 ps slew
                           limit at SS in every mode
second ECO, before         36 slew misses, setup -31.6 ps, hold -0.3 ps (flow SDC,
                           extraction with the kit's resistances)
second ECO                 14 buffers and 2 resized cells for slew, 1 cell swapped
                           for setup, 190 hold buffers, 484 nets rerouted; after:
                           0 slew misses, setup +4.2 ps, hold +9.5 ps
=========================  ==========================================================

The tree's repair stopped short of its 70 ps margin at +43.1 ps, on the
enable of a round unit's clock gate, and global routing then read 80.3 ps
worse, on the enables of the order queue's entry gates. The margin is set
by that offset (75 to 80 ps in closure-1 and here), so the global-route
repair had six endpoints to mend and did so with 16 cells.

First sign-off
--------------

Sign-off failed one check, in every mode at SS::

    FAIL  electrical   16 of 19 items passed, 415 s
        fail slew/func/SS: 4 pins over; worst _88330_/B 0.3241 ns (at most 0.32), _47531_/A 0.3236 ns (at most 0.32)

All four pins hang on ``net11007``, a BUFx5 driving 18 loads, which the
ECO had judged at 275.7 ps. Its wire capacitance was the same in sign-off's
SPEF and ours (27.21 fF), but its resistance was not: 6,201 ohm against
4,982. ``set_layer_rc`` writes the fitted table into the database's
technology, and OpenRCX takes wire and via resistance from there, so every
extraction of the project had run with the table's own values (V2 5.4 ohm
a cut, the kit 17.2). With the platform's table sourced before extraction,
our SPEF gave the same 6,201 ohm as sign-off's. Commit 560d7f4 makes the
ECO extract its input that way in a session of its own, restores the kit's
values before the ECO database is written, and does the same in the RC
correlation, the RC fit and the hand-off extraction.

Sign-off
--------

After the second ECO::

    PASS  electrical   19 of 19 items passed, 237 s
    PASS  slack        60 of 60 items passed, 246 s
    PASS  drc          3 of 3 items passed, 1254 s
        note: 42366 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PASS auriga_cep: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

=========  ==========  ==========  ==========
mode       setup, SS   setup, TT   hold, FF
=========  ==========  ==========  ==========
func       +4.2 ps     +170.3 ps   +9.7 ps
shift      +733.9 ps   +788.4 ps   +9.7 ps
capture    +4.2 ps     +170.3 ps   +9.7 ps
=========  ==========  ==========  ==========

Hold at SS is +31.7 ps and at TT +18.7 ps in every mode. The static drop
is 2.24% on VDD and 1.73% on VSS, the power 79.5 mW at TT with the
workload's activity (SRAMs 56.1 mW, an estimate). The lock check has
nothing to compare in a checkout without a lock folder beside it; in the
project's own checkout ``signoff lock`` passed.

The project's own steps ended ``signoff steps: 10 passed, 1 failed``. The failing step is the
RC correlation (below). The path-reports step passed but wrote its path
sections empty, because ``report_checks`` prints and returns nothing, and
its shift and capture sections carried func's constraints. Both were fixed
(commits 7589ae5 and 4224ab4) and the step was run again on this database;
the excerpts below come from that rerun.

Worst setup path at SS, func and capture (each net's fanout first)::

    Startpoint: u_tweak.block_out[9]$_DFF_P_
    Endpoint: u_tweak.key_words[234]$_DFF_P_
         4   20.3  227.0  132.5  503.3 ^ u_tweak.block_out[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         2    2.3   28.7   96.9  600.3 ^ _51602_/Y (AO31x2_ASAP7_75t_L)
        29   23.2   79.0   49.3  667.3 v place9100/Y (BUFx3_ASAP7_75t_L)
                   110.9    5.9 1176.1 ^ u_tweak.key_words[234]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                1180.3   data required time
                                   4.2   slack (MET)

Worst setup path at SS in shift: ``u_efifo.core_req`` to the first stage
of its synchronizer, +733.9 ps against the 909 ps crossing bound. No net of
more than 32 loads lies on the 1,000 worst func setup paths (59 on eco-1).

Worst hold path at FF, func and capture: ``u_round[0].u_unit.stage_b_key_carry[25]``
to ``u_round[0].u_unit.stage_a_key[25]``, +9.7 ps; in shift,
``s_axis_tdata[1]`` to ``u_ingress.skid_data[1]``, +11.2 ps.

Clock trees
-----------

Register clock arrivals on the ECO database with its extraction
(``make clock-arrivals``)::

    corner: slow
    core_clk: 7632 registers, arrival min 329.0 mean 347.8 max 386.9 ps, spread 57.9 ps, 1st to 99th percentile 50.2 ps
    fab_clk: 513 registers, arrival min 179.0 mean 188.4 max 195.9 ps, spread 16.9 ps, 1st to 99th percentile 15.1 ps
    SRAM u_stage0.u_ram/clk: arrival 217.0 ps
    SRAM u_key_tweak.u_ram/clk: arrival 266.8 ps
    SRAM u_fifo_lo.u_ram/rclk: arrival 84.4 ps

The spread of core_clk meets the 60 ps aim by 2.1 ps (fab_clk by far).
With the fitted resistances the same database read 51.8 ps. The late end
is one subtree: about 20 leaf buffers in the dispatcher and egress area
(x 94 to 128 µm, y 40 to 79 µm) reach 376 to 383 ps on the tree's
database with placement parasitics, while nine tenths of the ungated
registers lie below 353 ps there. Their level-6
drivers sit at (53.0, 52.6) and (71.9, 89.6) µm, up to 84 µm from their
leaves, because the H-tree's branch points fall on the macros and the
builder moves them to the macro edges at x 53, 72 and 92 µm. The tree then
runs south, north and south again. Not done: building the top levels as
an own trunk in the channels.

Hold buffers
------------

=====================  ==========  ==========  ==========
hold buffers           closure-1   closure-2   closure-3
                       c3                      
=====================  ==========  ==========  ==========
after the tree         1,221       1,221       980
at global route        254         254         219
in the ECO             n/r         390         190
total                  1,475 (GR)  about 1,865 1,389
=====================  ==========  ==========  ==========

By what they feed (``make hold-loads`` on the ECO database)::

    hold buffers: 1389
      feeding scan: 344
      feeding logic: 1028
      feeding logic and scan: 17

Global routing
--------------

Usage after the global route's repair, no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              592629        225661           38.08%             0 /  0 /  0
    M3              782931        236587           30.22%             0 /  0 /  0
    M4              603530        105362           17.46%             0 /  0 /  0
    M5              662422         43617            6.58%             0 /  0 /  0
    M6              523696        120497           23.01%             0 /  0 /  0
    M7              528547          3750            0.71%             0 /  0 /  0

RC correlation
--------------

``make rc-correlation`` on the routed database, with extraction at the
kit's resistances::

    mean |est-ext|/ext: 1.90 % (limit 5 %) pass
    95th percentile: 3.44 % (limit 10 %) pass
    WNS estimated at global route: 28.3 ps, extracted: -31.6 ps, difference 59.9 ps (limit 20 ps) FAIL

The worst routed path runs from ``u_tweak.block_out[9]`` to
``u_tweak.key_words[234]``: -31.6 ps extracted, +29.4 ps estimated. The
estimate gives the flop's QN net 14.9 fF against 20.5 fF, and the weak
SDFHx1 output turns that into 46 of the 61 ps. In-sample fits on this
database missed too (specification, RC table and fanout): scaled by 1.20
the WNS figure passes at 17.5 ps but the mean fails at 5.18%. The item
stays in ``signoff/pending``.

Release sign-off
----------------

``signoff run signoff/auriga_cep.toml --release`` on commit faaf388, which
adds the views of this run to ``handoff/`` and lists them under
``[[rebuilt]]``, in the same build folder, from 15:06 to 15:34 UTC::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS auriga_cep: 30 passed; not applicable: lock, frozen, antenna, levels

The command does not run the project's own steps, so the RC correlation
stays open beside this pass.
