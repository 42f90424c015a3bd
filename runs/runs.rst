Runs
====

One row for each run of the flow or of sign-off that decided something.
Setup figures are func mode at the slow corner; "n/r" means the stage that
gives the figure was not reached. Area is the design area that OpenROAD
reports after the stage less the 9,292 µm² of the eight macros, so it
includes taps and tie cells.

.. list-table::
   :header-rows: 1
   :widths: 12 9 16 9 9 7 9 7 12 10

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (µm²)
     - record
   * - place-n2
     - f082832
     - global placement, N = 2
     - +28.9
     - 0
     - n/r
     - n/r
     - n/r
     - 8,629
     - place-n2.rst
   * - place-n1
     - f5327c2
     - global placement, N = 1
     - +23.6
     - 0
     - n/r
     - n/r
     - n/r
     - 7,009
     - place-n1.rst
   * - mutants-1
     - 059b4de
     - mutant check, failed before drawing
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-yosys-partselect.rst
   * - mutants-2
     - f082832
     - mutant check, N = 2: 26/30 and 16/20
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-yosys-partselect.rst
   * - bench-n1
     - f5327c2
     - bench, all 11 runs pass; 14.000 cycles per granule
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-3
     - f5327c2
     - mutant check, N = 1: 27/30 and 18/20
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-n1.rst
   * - coverage-1
     - 9fc703e
     - coverage, N = 1: 100% of lines, 99.6% of branches
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-short
     - f5327c2
     - global placement, N = 1, core forced to 125 µm
     - +18.5
     - 0
     - n/r
     - n/r
     - n/r
     - 
     - place-short.rst
   * - full-pass-1
     - cb7c1ff
     - global route, stopped by DPL-0036 in its legalization
     - -265.4 (after tree)
     - -5,548
     - 8,881 hold buffers
     - 0
     - n/r
     - 
     - full-pass-1.rst
   * - place-n1-channel
     - 574a6bd
     - global placement, N = 1, key SRAM channel
     - -9.2
     - -9.2
     - n/r
     - n/r
     - n/r
     - 
     - place-n1-channel.rst
   * - full-pass-2
     - 574a6bd
     - detailed route, first pass at 90%, stopped
     - +0.58 (flow SDC, after repair)
     - 0
     - 8,607 hold buffers
     - 0
     - 10,005 in the first pass
     - 
     - full-pass-2.rst
   * - cts-plan-1
     - 29d4675
     - global route, planned clock tree on the full-pass-2 placement
     - +10.9 (flow SDC, after repair)
     - 0
     - 4,048 hold buffers
     - 0
     - n/r
     - 7,641
     - cts-plan-1.rst
   * - full-pass-3
     - 9df6ec5
     - GDS and sign-off: FAIL on slew, a fault string and the record
     - +11.6 (sign-off, extracted)
     - 0
     - +2.8 ps at FF
     - 0
     - 0
     - 7,641
     - full-pass-3.rst
   * - rc-fit-1
     - 9df6ec5
     - RC fit and correlation on full-pass-3: 1.55% mean, 4.78% at 95%, WNS 35.4 ps apart
     - 
     - 
     - 
     - 
     - 
     - 
     - rc-fit-1.rst
   * - eco-1
     - 56852b1
     - ECO, GDS and sign-off: SIGNOFF PASS
     - +16.9 (sign-off, extracted)
     - 0
     - +5.5 ps at FF
     - 0
     - 0
     - 7,503 (sign-off cell area)
     - eco-1.rst
   * - place-frozen
     - 56852b1
     - global placement with the frozen outline (CI on a clean clone, 13 of 13 steps passed)
     - -9.2
     - -9.2
     - n/r
     - n/r
     - n/r
     - 
     - 
   * - closure-1 c1
     - ec5b58c
     - global route (3:2 die, fanout 32, fitted RC, lifted gates, chains by leaf net)
     - +10.4 (global route)
     - 0
     - +10.0 at global route, 1,754 buffers
     - 0
     - n/r
     - 
     - closure-1.rst
   * - closure-1 c2
     - ec5b58c
     - global route, post-CTS margin 70 ps
     - +10.8 (global route)
     - 0
     - +10.1 at global route, 1,760 buffers
     - 0
     - n/r
     - 
     - closure-1.rst
   * - closure-1 c3
     - 71bfd08
     - global route, chains ordered by clock arrival in 20 µm bands
     - +10 or more (global route, no repair)
     - 0
     - +10.0 at global route, 1,475 buffers
     - 0
     - n/r
     - 
     - closure-1.rst
   * - closure-2
     - 71bfd08
     - clean ``make signoff``, cut off in the ECO's routing (machine shut down)
     - -35.3 (routed, extracted, before the ECO)
     - n/r
     - -3.6 at SS before the ECO
     - 0
     - 0 after detailed routing
     - n/r
     - closure-2.rst
   * - closure-3
     - 1c4204c, ECO and sign-off steps again at 560d7f4
     - clean ``make signoff``: SIGNOFF PASS, RC correlation misses its WNS figure
     - +4.2 (sign-off, extracted)
     - 0
     - +9.7 ps at FF, 1,389 buffers
     - 0
     - 0
     - 7,296 (sign-off cell area)
     - closure-3.rst
   * - closure-3 release
     - faaf388
     - ``signoff run --release`` on closure-3's build: SIGNOFF PASS, rebuilt views equal
     - +4.2 (sign-off, extracted)
     - 0
     - +9.7 ps at FF
     - 0
     - 0
     - 7,296 (sign-off cell area)
     - closure-3.rst
   * - release-1
     - 2f67668, sign-off steps again at 52fc501
     - clean ``make signoff``: sign-off failed only the rebuilt check (views built after it); after the step-order fix SIGNOFF PASS, RC correlation misses its WNS figure
     - +4.2 (sign-off, extracted)
     - 0
     - +9.7 ps at FF, 1,389 buffers
     - 0
     - 0
     - 7,296 (sign-off cell area)
     - release-1.rst
   * - release-1 release
     - 52fc501
     - ``signoff run --release`` on release-1's build: SIGNOFF PASS, 30 checks, rebuilt views equal
     - +4.2 (sign-off, extracted)
     - 0
     - +9.7 ps at FF
     - 0
     - 0
     - 7,296 (sign-off cell area)
     - release-1.rst
   * - rc-probe-1
     - 52fc501 (release-1's build)
     - RC correlation probe: 4 launch flops swapped to SDFHx2 in place, no legalization or routing
     - +7.3 (extracted, probe)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - rc-probe-1.rst
   * - release-2
     - 52fc501
     - clean ``make signoff`` of the release commit in one go: SIGNOFF PASS (29), RC correlation misses its WNS figure; every figure equal to release-1
     - +4.2 (sign-off, extracted)
     - 0
     - +9.7 ps at FF, 1,389 buffers
     - 0
     - 0
     - 7,296 (sign-off cell area)
     - release-2.rst
   * - release-2 release
     - 52fc501
     - ``signoff run --release`` on release-2's build: SIGNOFF PASS, 30 checks, rebuilt views equal, record 18 of 18
     - +4.2 (sign-off, extracted)
     - 0
     - +9.7 ps at FF
     - 0
     - 0
     - 7,296 (sign-off cell area)
     - release-2.rst
   * - gr-flops-1
     - 17886fc (release-1's clock-tree database)
     - stage restart on 4 threads with 49 launch flops swapped to SDFHx2 before global routing: routed, RC correlation passes (2.1 ps)
     - +14.5 (routed, extracted, before the ECO)
     - 0
     - 176 buffers at global route
     - 0
     - 0
     - n/r
     - gr-flops-1.rst
   * - pins-1
     - 15b8ba9 (release-2's placement without pins)
     - stage restart to detailed placement with the pins in bit order: port paths keep more than 80 ps at SS, kept
     - +8.3 (placement, ideal clocks)
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - pins-1.rst
   * - release-3
     - abe1480 to the routed database, then 979eb61 and e1034bf (ECO)
     - clean ``make signoff`` to the routed database, ECO in two passes and load buffers: SIGNOFF FAIL only on rebuilt (new views); RC correlation passes (14.5 ps); core_clk spread 74.8 ps misses its aim
     - +2.6 (sign-off, extracted)
     - 0
     - +9.1 ps at FF, 1,316 buffers
     - 0
     - 0
     - 7,294 (sign-off cell area)
     - release-3.rst
   * - release-3 release
     - b2fa5da
     - ``signoff run --release`` on release-3's build with its views committed: SIGNOFF PASS, 30 checks, rebuilt views 8 of 8, record 18 of 18
     - +2.6 (sign-off, extracted)
     - 0
     - +9.1 ps at FF
     - 0
     - 0
     - 7,294 (sign-off cell area)
     - release-3.rst
   * - tree-1
     - 6043ed3's tree scripts (release-3's placement)
     - stage restart to global route with the tree's branch buffers relocated: core_clk spread after the tree 43.1 ps against 66.4 ps (placement parasitics), kept
     - +11.8 (global route, after repair)
     - 0
     - 753 + 116 buffers
     - 0
     - n/r
     - n/r
     - tree-1.rst
   * - release-4
     - 6043ed3
     - clean ``make signoff`` in one go, ECO in one pass: SIGNOFF FAIL only on rebuilt (new views); RC correlation misses by 0.3 ps (20.3 ps); core_clk spread 68.4 ps misses its aim
     - +10.9 (sign-off, extracted)
     - 0
     - +11.2 ps at FF, 1,016 buffers
     - 0
     - 0
     - 7,272 (sign-off cell area)
     - release-4.rst
   * - release-4 release
     - 23ddb2f
     - ``signoff run --release`` on release-4's build with its views committed: SIGNOFF PASS, 30 checks, rebuilt views 8 of 8, record 18 of 18
     - +10.9 (sign-off, extracted)
     - 0
     - +11.2 ps at FF
     - 0
     - 0
     - 7,272 (sign-off cell area)
     - release-4.rst
   * - mutants-4
     - 02e5745
     - mutant check, N = 1: 28 of 30 and 18 of 20 caught, a write-clock check in the FIFO model catches one survivor
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - mutants-4.rst
   * - tree-2
     - a script outside the repository, on release-4's routed database
     - probe: 16 clock gate and delay buffers taken out on the extraction, 8 nets rerouted to 0 violations: core_clk spread 54.4 ps at SS against 69.2 ps; no ECO pass after it
     - -5.2 (extracted, before any ECO pass)
     - n/r
     - -2.4 ps
     - n/r
     - 0 (router)
     - n/r
     - tree-2.rst
   * - release-5
     - 14df026, continued at f37b179
     - clean ``make signoff`` with repeaters on long near-critical nets before global routing, to the routed database: RC correlation 39.7 ps apart (miss, mean 1.37%, 95th 3.10%); ECO stopped twice with DRT-1231 in the incremental detailed route (clock pass with buffer removal, then timing pass 1 after the SLVT clock pass); no sign-off
     - -13.7 (routed, extracted, before the ECO)
     - n/r
     - n/r
     - 0
     - 0 (router, before the ECO)
     - n/r
     - release-5.rst
   * - eco-clock-1
     - 7b80165, from release-4's routed database
     - stage restart of the ECO with the clock pass: 67 clock buffers to SLVT, core_clk spread 69.2 to 54.4 ps in the pass; two timing passes; clock-arrivals 55.1 ps at SS (aim 60, pass), 47.4 at TT, 43.7 at FF; SIGNOFF FAIL only on rebuilt (new views); signoff steps 11 passed, 2 failed (signoff-run, rc-correlation 20.3 ps as release-4)
     - +10.1 (sign-off, extracted)
     - 0
     - +11.6 ps at FF, 1,018 buffers
     - 0
     - 0
     - 7,272 (sign-off cell area)
     - eco-clock-1.rst
   * - release-6
     - cec250e (first start at ba5f09a stopped in global route)
     - clean ``make signoff`` with drivers of 8 or more loads and under 200 ps of slack swapped to twice the drive before global routing (998 cells), to the routed database: no setup repair needed at global route, RC correlation 54.8 ps apart (+53.7 estimated, -1.1 extracted; miss, mean 1.08%, 95th 2.52%); ECO clock pass 47 SLVT swaps, core_clk 57.2 to 39.6 ps on its extraction; stopped by hand in ECO pass 1; change taken out in 91649f8
     - -1.1 (routed, extracted, before the ECO)
     - n/r
     - n/r
     - 0
     - 0 (router, before the ECO)
     - n/r
     - release-6.rst
   * - gr-margin-1
     - 241a5ca, from release-4's database after the tree
     - stage restart with a 5 ps global-route margin, to the routed database: +11.8 ps at global route, -8.3 ps extracted, RC correlation 20.1 ps apart (miss, mean 1.63%, 95th 3.18%); in place, drivers of long near-critical nets to twice the drive gave 0.4 ps (5.0 ps on release-4); ECO clock pass 61 SLVT swaps, core_clk 68.6 to 53.8 ps on its extraction; stopped by hand in ECO pass 1
     - -8.3 (routed, extracted, before the ECO)
     - n/r
     - n/r
     - 0
     - 0 (router, before the ECO)
     - n/r
     - gr-margin-1.rst
   * - gr-long-1
     - b6d94c3, from release-4's database after the tree
     - stage restart with drivers of long near-critical nets to twice the drive before global routing (35 cells) and the 5 ps margin, to the routed database: +14.8 ps at global route, -17.2 ps extracted on the round unit's valid fanout, RC correlation 32.0 ps apart (miss, mean 1.42%, 95th 3.29%); change taken out in 96c1fd1
     - -17.2 (routed, extracted, before the ECO)
     - n/r
     - n/r
     - 0
     - 0 (router)
     - n/r
     - gr-long-1.rst
   * - release-7
     - e51626f
     - clean ``make signoff NUM_CORES=10`` with drivers of near-critical wide and long nets to twice the drive before global routing (490 and 27 cells) and the 5 ps margin: RC correlation passed on the routed database (+11.3 ps at global route, +6.5 ps extracted, 4.8 ps apart; mean 0.96%, 95th 2.33%), ECO clock pass 68.6 to 50.4 ps; the ECO's first timing pass stopped in detailed route with DRT-1231, so no sign-off
     - +6.5 (routed, extracted, before the ECO)
     - n/r
     - n/r
     - 0
     - 0 (router)
     - n/r
     - release-7.rst
   * - release-8
     - 609a92d
     - clean ``make signoff NUM_CORES=10`` of release-7's flow with the ECO routing each pass in its own session and again after DRT-1231: same routed database and RC figures as release-7 (4.8 ps apart; mean 0.96%, 95th 2.33%); pass 1 stopped with DRT-1231 on the same pin, routed clean on the second attempt; pass 2 and one load buffer ended the ECO clean (3 h 5 min in all); sign-off run failed only ``rebuilt`` (setup +7.4 ps, hold +12.3 ps); rc-correlation and clock-arrivals steps passed (core_clk 50.5 ps at SS); stopped in path-reports. Its views committed (942df58), the 13 steps run again on its build: 13 passed, 0 failed; ``signoff run --release`` of 2097fa5 on its build: SIGNOFF PASS, 31 checks; the run of release 1.2
     - +7.4 (ECO's own extraction)
     - 0
     - +11.8 (ECO's own extraction)
     - 0
     - 0 (router)
     - n/r
     - release-8.rst
   * - bench-n2
     - 7aa1dcb
     - bench, coverage and mutants at N = 2: all 11 runs pass, 7.000 cycles per granule, 100% of lines and 99.6% of branches, 28/30 and 17/20; N = 1 again: 14.000, 28/30 and 18/20
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-n2.rst
   * - n2-outline-1
     - 9e781b0
     - global placement of auriga_cep_n2 on a provisional outline (core 218.754 x 145.800 µm), measured by ``make outline``: core 220.968 x 144.450 µm at 56.10%, die 229.608 x 153.090 µm (35,150.7 µm²); 63,004 cells at synthesis, 61,114 instances; capture +41.4 ps, shift +702.8 ps
     - +41.4
     - 0
     - n/r
     - n/r
     - n/r
     - 8,615
     - n2-place-1.rst
   * - n2-place-1
     - bbcd58e
     - global placement of auriga_cep_n2 on its frozen outline, pins west 63 to 151 µm and east 33 to 133 µm: 61,093 instances, capture +32.1 ps, shift +727.9 ps, worst path in the tweak unit; engine column 84.8 µm at 40.6% local density; ``signoff run --early`` PARTIAL with 5 passed; auriga_cep at the same commit places byte for byte as at c9ce730 (+10.9 ps)
     - +32.1
     - 0
     - n/r
     - n/r
     - n/r
     - 8,611
     - n2-place-1.rst
   * - eco-restart-1
     - 0346a06
     - ECO stage restarted on release-8's routed database, 8 threads: one timing pass with the changed nets on placement estimates, 1 load buffer and 183 hold buffers before routing, a DRT-1231 stop and a second route attempt, 1 h 55 min (release-8: 3 h 5 min); sign-off of timing, layout and power, 17 checks passed, record within 2%
     - +10.0
     - 0
     - +11.7
     - 0
     - n/r
     - 7,302
     - eco-restart-1.rst
   * - n2-ir-1
     - 1a8bb1c
     - static drop estimated on the legalized placements of both levels, fed at the bump points: auriga_cep 1.89% VDD (2.18% at sign-off in release-8), auriga_cep_n2 2.50% VDD, about 2.9% once scaled by release-8's ratio, worst at the east FIFO register file
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 
     - n2-ir-1.rst
   * - n2-grt-1
     - 0cc1ad1
     - auriga_cep_n2 through the clock tree and global route, 10 threads: +69.1 ps after the tree's repair (margin 70), 1,450 hold buffers there, no overflow at global route, no setup miss under the 5 ps margin, 17 more hold buffers; stopped at the start of detailed routing
     - +5 or more
     - 0
     - n/r
     - 0
     - n/r
     - 
     - n2-grt-1.rst
   * - bench-ports-1
     - 56255a9
     - bench at N = 1 and 2 with the flush-timer run and the status-rate and egress-rate phases: 13 of 16 items on 07b40ad's RTL, 16 of 16 on 56255a9; mutants 90% and 90% (N = 1), 26 of 30 and 17 of 20 (N = 2)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 
     - bench-ports-1.rst
   * - n2-grt-2
     - 0641e4d
     - auriga_cep_n2 on the mended RTL through global route, 2 threads: +14.7 ps placed, +37.0 ps after the tree (margin 70), 1,387 hold buffers there, no overflow, +5.5 ps after global route repair, 297 more hold buffers; drop estimate 2.53%
     - +5.5
     - 0
     - n/r
     - 0
     - n/r
     - 
     - n2-grt-2.rst
   * - release-9
     - 0641e4d
     - clean ``make signoff NUM_CORES=10`` of the mended RTL: 53,226 cells at synthesis, 52,238 placed; +36.9 ps after the tree, 741 hold buffers; +5.7 ps at global route, 187 hold buffers, no overflow; detailed route 0 violations; extracted setup -22.8 ps into the gap queue (+15.3 ps on the estimate); RC mean 1.76%, 95th 4.05%, WNS 33.5 ps apart (limit 20); the ECO's timing pass stopped twice with DRT-1231 on ``scan_en`` branches, and the machine was shut down in the third attempt
     - -22.8 (routed)
     - n/r
     - n/r
     - 0
     - 0
     - 
     - release-9.rst
   * - release-10
     - a3d900d, then b26b3c3
     - ``make signoff NUM_CORES=12`` on an empty build: the stages to the routed database give release-9's figures; the ECO's route of every signal net from the guides (9f3fcd1) routed clean in 56 minutes with no DRT-1231 stop, and read setup -13.8 ps where the estimate gave +0.8 ps; pass 2 stopped with GRT-0703; the Vt pass (b26b3c3, by hand) swapped 77 cells to SLVT, setup +4.2 ps, hold +4.2 ps; sign-off failed only ``rebuilt`` (setup +4.2 ps, hold +6.7 ps, 80.6 mW); steps 11 passed, 2 failed (signoff-run, rc-correlation: WNS 33.5 ps apart, mean 1.76%, 95th 4.05%); the run of release 1.3
     - +4.2
     - 0
     - +6.7
     - 0
     - 0
     - 7,811
     - release-10.rst
   * - n2-grt-3
     - fa3e915
     - auriga_cep_n2 on the ring gap queue through global route, 3 threads: 68,179 cells at synthesis, +46.9 ps placed in func, -70.5 ps placed in shift (``scan_en`` through 36 repair buffers in series), +43.0 ps after the tree (margin 70), 1,512 hold buffers there, no overflow, +11.5 ps after global route repair, 144 more hold buffers; drop estimate 2.53%
     - +11.5
     - 0
     - n/r
     - 0
     - n/r
     - 
     - n2-grt-3.rst
   * - release-11
     - fa3e915
     - one ``make signoff NUM_CORES=12`` on a fresh clone with an empty build, nothing by hand, 3 h 15 min: ring gap queue, 53,173 cells at synthesis; +60.9 ps after the tree; no overflow, +15.0 ps after global-route repair; detailed route 0 violations; ECO hold margin 16 ps (2,067 hold buffers), its route of every net clean, setup +15.5 ps, hold +13.1 ps, no Vt pass; sign-off failed clocks (slew 69.9 ps at TT on one gated leaf net, limit 60) and rebuilt (setup +19.0 ps, hold +14.8 ps, 80.9 mW); steps 11 passed, 2 failed (signoff-run, rc-correlation: WNS 29.3 ps apart, mean 2.35%, 95th 4.39%)
     - +19.0
     - 0
     - +14.8
     - 0
     - 0
     - 7,914
     - release-11.rst
   * - n2-grt-4
     - 6f709e0
     - auriga_cep_n2 from n2-grt-3's placement through the tree and global route on the flow of 6f709e0, 3 threads: 87 clock buffers relocated, +42.4 ps after the tree (margin 70), 1,520 hold buffers there; 103 long-net drivers made stronger and 18 repeaters; no overflow (24.28%), -36.6 ps at global route before repair, +5.4 ps after, 281 more hold buffers; shift miss at placement unchanged
     - +5.4
     - 0
     - n/r
     - 0
     - n/r
     - 
     - n2-grt-4.rst
   * - release-12
     - 6f709e0
     - one ``make signoff NUM_CORES=12`` on a fresh clone with an empty build, nothing by hand, 3 h 30 min: leaf clock buffers beside their registers (83 moved), long-net drivers from 60 µm and 16 repeaters; +60.9 ps after the tree; no overflow, -41.0 to +7.2 ps at global route, 150 hold buffers there; detailed route 0 violations; ECO route of every net clean, setup +11.9 ps, hold +11.9 ps; sign-off failed only rebuilt (old views) and the stale clock slew pending row (setup +15.1 ps, hold +12.6 ps, 80.8 mW); steps 12 passed, 1 failed (signoff-run); rc-correlation passed: 10.1 ps apart, mean 2.10%, 95th 4.20%; 2,842 hold buffers
     - +15.1
     - 0
     - +12.6
     - 0
     - 0
     - 7,903
     - release-12.rst
   * - release-13
     - 06493e6
     - one ``make signoff NUM_CORES=12`` on a fresh clone with an empty build, nothing by hand, 4 h 14 min on a slower machine: databases equal to release-12's from floorplan to detailed route, the eight views equal to the committed ones; SIGNOFF PASS auriga_cep: 30 passed (setup +15.1 ps, hold +12.6 ps, 80.8 mW); steps 13 passed, 0 failed; rc-correlation 10.1 ps apart, mean 2.10%, 95th 4.20%; 2,842 hold buffers
     - +15.1
     - 0
     - +12.6
     - 0
     - 0
     - 7,903
     - release-13.rst
