Run release-2: the clean run of the release commit
==================================================

``make signoff NUM_CORES=10`` on a fresh clone of the repository with
commit 52fc501 (release 1.0) checked out and no build folder, from
20:58:43 UTC on 26 December to 00:25:59 on 27 December, in one go: 3 hours
27 minutes. Release-1 built the flow and the ECO of 2f67668 and ran the
sign-off steps a second time from 52fc501; this run is the release
commit's own, from synthesis to the last sign-off step.

A stage-restart probe with 4 threads (``gr-flops-1``) ran beside it from
21:10 on, so the detailed route shared the machine.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     20:58 to 21:18 (19 minutes); placement checks passed in
                           every mode
clock tree                 6 minutes
global route               9 minutes; 219 hold buffers, as in release-1
detailed route             73 minutes, 0 violations, 427,151 µm of wire, 23.9 GB peak
ECO and its GDS            22:50 to 23:39; report equal to release-1's line for line:
                           before, 36 slew misses, setup -31.6 ps, hold -0.3 ps;
                           484 nets rerouted; after, 0 slew misses, setup +4.2 ps,
                           hold +9.5 ps
sign-off steps             23:39 to 00:26 (47 minutes)
=========================  ==========================================================

Sign-off
--------

The step list of ``make signoff``, from the log::

    === signoff step handoff-views passed in 200 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  slack        60 of 60 items passed, 221 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1211 s
    SIGNOFF PASS auriga_cep: 29 passed; not applicable: lock, frozen, antenna, levels, record
    === signoff step signoff-run passed in 1513 s
    === signoff step scan-sim passed in 332 s
    === signoff step rc-correlation FAILED in 173 s
    failed steps: rc-correlation
    signoff steps: 12 passed, 1 failed

The RC correlation fails as in release-1::

    mean |est-ext|/ext: 1.90 % (limit 5 %) pass
    95th percentile: 3.44 % (limit 10 %) pass
    WNS estimated at global route: 28.3 ps, extracted: -31.6 ps, difference 59.9 ps (limit 20 ps) FAIL

Comparison with release-1
-------------------------

Every figure of the README's table was compared with this run's reports,
and each one is equal: setup +4.2 ps (func and capture) and +733.9 ps
(shift) at SS, +170.3 ps at TT; hold +9.7 ps at FF and +31.7 ps at SS;
static drop VDD 2.24% (15.7 mV), VSS 1.73% (12.1 mV); power 79.55 mW at
TT (standard cells 23.44 mW, SRAMs 56.1 mW as estimates); SLVT 0.5% (250
of 51,546); register spread 57.9 ps for core_clk and 16.9 ps for fab_clk
at SS; 51,680 placed cells; DRC 0 in the judged rules; scan 7 x 1,090 and
1 x 511 flops; the RC figures above. ``runs/signoff.csv`` was written again
by the run with ``--record`` and is unchanged, and the picture by unit is
byte-equal to ``runs/release-1-units.png``.

The hand-off views were compared file by file with release-1's. The
eight released views, the netlists and the scan description are equal
byte for byte. The timing, drop and SLVT reports differ only in the
folder names and the database checksum that they quote, and the SPEF only
in its date line. The three SDC files hold the same lines, but
``write_sdc`` wrote the two SRAM timing derates in another order; the
SDC is not among the compared views, and the order does not change the
constraint.

Release sign-off
----------------

``signoff run signoff/auriga_cep.toml -D work=build/flow -D variant=eco
--release -j 10 --out build/signoff/release`` on the same build, after the
run, from 00:27:53 to 00:55:14 UTC (the continuation of gr-flops-1 ran
beside it)::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  slack        60 of 60 items passed, 410 s
    PASS  drc          3 of 3 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1467 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS auriga_cep: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check has nothing to compare in a checkout without a lock folder
beside it; ``signoff lock`` passes in the project's own checkout. The
command does not run the project's own steps, so the RC correlation stays
open beside this pass (``signoff/pending``).

Not done
--------

A clean run of a commit with the launch-flop swap of 17886fc was not
made: it takes about 3 hours 30 minutes on 10 threads, and the swap was
first measured in gr-flops-1 while this run went on.
