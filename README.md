# auriga_cep: compress-then-encrypt sector packer

`auriga_cep` is the sector packer of one write pipeline of the storage DPU.
It takes compressed blocks from the compressor on a 128-bit AXI4-Stream in
`core_clk`, packs them into 4 KiB sectors with a header granule per block,
encrypts each sector with XTS-AES-256 and sends it to the storage fabric on a
second 128-bit AXI4-Stream in `fab_clk`. Incompressible blocks skip the packer
and become raw sectors. Configuration packets on the ingress stream write key
slots and sector settings and are answered with status packets on egress. The
block is implemented flat on ASAP7 with eight SRAM macros, through
OpenROAD-flow-scripts with the hook scripts in `flow/`.

![routed layout by unit](runs/release-12-units.png)

The picture is the routed block of run `release-12` (one round unit;
run `release-13` drew the same file),
with its standard cells coloured by unit (`make image-units`). Blocks
enter on the west edge, whose pins run in bit order from y 58 to 142 µm,
into the ingress stage and realigner, which sit beside the tweak unit.
The packer and the order queue and dispatcher fill the channels between
the staging and bypass buffers along the south, with the key SRAMs above
them. The round unit fills the south-east, and the egress writer, the
FIFO register files and the fab output lead to the egress pins on the
east edge (y 28 to 101 µm). Combinational cells carry no unit name in the
flat netlist, so their unit is taken from the registers they connect to.
Ingress cells also stand at the north-east corner; `scan_en`'s latest
arrival is at one of them, the gap queue's `u_ingress.gap_entry0[0]`.

## Status

The repository builds two sign-off levels from one RTL and one flow.
`LEVEL` selects the level (`make place LEVEL=auriga_cep_n2`), and each has
its own sign-off configuration in `signoff/`.

| level | round units | granule every | stage reached | figures from |
|---|---|---|---|---|
| `auriga_cep` | 1 | 14 core cycles | **signed off at this level**: one `make signoff` in one go from 06493e6 (release-13) gave SIGNOFF PASS, and its 13 steps passed; every target met; the project's own aim on hold buffers missed | `release-13`, `bench-ports-1` |
| `auriga_cep_n2` | 2 | 7 core cycles | bench, coverage and mutants pass; placed on its frozen outline and globally routed without overflow; shift misses at placement | `bench-ports-1`, `n2-place-1`, `n2-ir-1`, `n2-grt-3` |

Main is not signed off, because the requirements' definition asks for
SIGNOFF PASS at every level and the derivative `auriga_cep_n2` is laid
out only to global route (`signoff/pending`, row `n2-layout`). The level
`auriga_cep` is signed off: run `release-13` built it with one `make
signoff NUM_CORES=12` on a fresh clone of 06493e6 with an empty build
folder, from synthesis through the ECO and the 13 sign-off steps, with
nothing run by hand (`runs/release-13.rst`). Its sign-off run gave
`SIGNOFF PASS auriga_cep: 30 passed; not applicable: frozen, antenna,
levels, record`, and it ended `signoff steps: 13 passed, 0 failed`,
`rc-correlation` among them (10.1 ps apart, limit 20 ps). It repeated
release-12's layout: the databases from floorplan to detailed route are
equal byte for byte, the final database gives the same figures, and the
eight views it wrote equal those in `handoff/`. Every target is
met, hold +12.6 ps at FF among them; the project's own aim of fewer than
1,500 hold buffers is not (2,842).

Release 1.3 is commit e342109, laid out by run `release-10`, whose ECO
ran in two parts (the Vt pass by hand). `signoff run --release` on its
build from a clean clone of e342109 gave `SIGNOFF PASS auriga_cep: 31
passed`, with its routed WNS 33.5 ps from the global-route estimate.

Release 1.3 changes from 1.2 (2097fa5, run `release-8`): the RTL mends
of the flush timer, the status rate and the egress rate; each ECO route takes every signal net's wires and
routes from the guides, since every incremental route of this block
stopped with DRT-1231; the ECO makes one timing pass, and setup misses
left after its route go to a Vt pass that swaps the worst paths' cells
to SLVT without moving a wire. The release notes
(`doc/release_notes.rst`) give each change with its reason.

RTL freeze was declared at commit f5327c2. Three faults found at the
ports after release 1.2 changed the RTL since (merged at 0641e4d), and
the block was laid out again on the same outline. The outline was frozen
at RTL freeze and is drawn with a 3:2 die around the frozen core area
(`make outline`, `flow/outline.mk`): die 219.078 x 146.070 µm
(32,000.7 µm²), core 210.438 x 137.430 µm at 56.35% utilization.

Figures come from `release-13`, except where another run is named.
Figures that involve the SRAMs rest on their typical-only Liberty views
and are estimates.

| target (the specification's) | measured | run |
|---|---|---|
| core_clk 909 ps at SS, 5% OCV, 25 ps setup uncertainty | setup slack +15.1 ps in func and capture at SS, extracted | `release-13` |
| fab_clk 1.0 ns | included in the same figures | `release-13` |
| hold at SS and FF, 8 ps uncertainty | hold slack +12.6 ps at FF, over the aim of +8 ps at FF for flat timing in the parent | `release-13` |
| scan shift at 100 MHz | shift mode timed at 10 ns, with `scan_en` timed too (latest arrival 3,492.6 ps after the port at SS, worst setup slack from it +653.1 ps, `make path-reports`); every chain shifts patterns in simulation on the routed netlist (`make scan-sim`) | `release-13` |
| one granule every 14/N core cycles | 14.000 cycles with N = 1, also with status packets between sectors | `bench-ports-1`, sign-off bench of `release-13` |
| latency at most 34 cycles, staging read to FIFO write, without contention | 33 cycles; the egress writer asserts 32 cycles to the round unit's output for every granule, and 33 to the write at N = 1 | `bench-ports-1` |
| coverage: 90% of lines and branches | 100% of lines, 99.5% of branches | `release-13` |
| about 50,000 placed instances | 57,030 placed cells in the final database, 48,077 logic cells at synthesis | `release-13` |
| outline 3:2 at 56% utilization at RTL freeze, die area at most 32,100 µm² | die 219.078 x 146.070 µm (1.4998:1, 32,000.7 µm²), core 210.438 x 137.430 µm at 56.35% from the placed scan netlist at RTL freeze; 60.0% at the end | `make outline`, `release-13` |
| SLVT at most 25% of cells | 0.9% (488 of 56,896 cells) | `release-13` |
| static IR drop at most 3% per rail | 2.17% (15.2 mV) on the worst rail, fed from bumps on 50 µm lattices | `release-13` |
| signals on M2 to M7, M8 and M9 power only | no signal net above M7 | `release-13` |
| clock slew at most 60 ps | met in every mode and corner: sign-off's clock slew items pass with no pending row (the leaf buffer of `u_config.data_high_clk` now stands beside its registers) | `release-13` |
| DRC and LVS | 0 violations in the rules that stock blocks keep (42,749 markers in 17 rules that stock blocks break too are not judged), on the 66 of 330 windows that sign-off draws; LVS by connectivity, since the kit has no device deck | `release-13` |
| RC fit: 5% mean, 10% for 95% of the 1,000 worst paths | 2.10% mean, 4.20% at the 95th percentile, extracted with the kit's resistances | `release-13` |
| routed, extracted WNS within 20 ps of global route | +7.2 ps estimated at global route, +17.2 ps extracted before the ECO, 10.1 ps apart | `release-13` |
| register skew of core_clk at SS, aim 60 ps | register spread 55.4 ps (core_clk; 47.9 and 47.1 ps at the other corners), 11.6 ps (fab_clk), own script on the extracted design | `release-13` |
| hold buffers, aim fewer than 1,500 | **missed**: 2,842: 651 after the tree, 150 at global route, the rest in the ECO, whose hold margin is 16 ps; 1,914 feed scan only | `release-13` |
| power (no target) | 80.8 mW at 1.1 GHz with the workload's activity (estimate; SRAMs on typical views) | `release-13` |

The runs are described in `runs/`, and `runs/runs.rst` has the table of
all of them.

Throughput of eight blocks: the plan sets N, the number of round units, to
the value whose placed-instance count lies nearest 50,000. One round unit gave
47,962 instances and two gave 60,969, so N = 1. Eight blocks at N = 1 carry
8 x 128 bit x 1.1 GHz / 14 = 80.5 Gb/s, half of the DPU's 160 Gb/s. N = 2
would give 160.9 Gb/s. N is the top-level parameter `ROUND_UNITS`, and
the derivative `auriga_cep_n2` below sets it to 2.

The key SRAMs sit above the buffer bank when the core is at least 135 µm
tall, and at the two ends of the engine column otherwise; run `place-short`
placed the second arrangement at a forced 125 µm core.

The design is flat, so flat timing across a hierarchy does not apply.

Sign-off reads timing with one extraction for the slow and fast corners,
because the kit's rules have one RC corner. Its equivalence check holds
`scan_en` at 0, leaves `scan_out` out, and rests some compare points on
random simulation instead of a proof.

### Main since release 1.3

The flush timer's gap queue in the ingress stage is a ring whose entries
do not move (043b1cb). Each packet writes its gap at a write pointer, and
the check decision only advances a read pointer, so the decision drives
four flops there instead of the 74 that release 1.3's shifting queue
loaded through a 24-load buffer; the head's gap is copied into
`gap_first` one cycle after each pop. The bench passes unchanged at both
levels (16 of 16 items at N = 1 and at N = 2), and a model check outside
the project (SymbiYosys, `abc pdr`) proved the ring's ingress stage equal
at its ports to release 1.3's, with the data and slot inputs held at zero,
all registers starting at zero and reset in the first cycle; a variant
without the write bypass failed that check at step 5. The ECO repairs
hold to 16 ps instead of 12 (fa3e915). Release 1.3's interface already
stated the timer's behaviour; one sentence now says that a sector whose
timer runs out while another packet arrives closes after that packet's
`tlast`. Run `release-11` laid the block out again from these changes.
For release-11's two misses, 6f709e0 changes two hook scripts: a leaf
clock buffer counts the wire to its registers twice and the tree
builder's dummy loads move with their buffer (`clock_relocate.tcl`), and
before global routing long near-critical nets count from 60 µm, drivers
up to size 6 are made twice as strong, and a net whose driver has no
stronger cell gets a BUFx12f repeater halfway to its farthest load
(`pre_global_route.tcl`). Run `release-12` laid the block out from
6f709e0.
No functional ECO, ECO patch or metal change was written.

### Derivative `auriga_cep_n2`

The derivative wraps `auriga_cep` at two round units with the same ports
(`rtl/auriga_cep_n2.v`). Its figures so far come from the runs named,
whose commits `runs/runs.rst` gives. Placement, the drop estimate, the
early sign-off, the tree and global route were run again on the ring gap
queue of fa3e915 (`n2-grt-3`).

| target (the derivative's limits) | measured | run |
|---|---|---|
| one granule every 7 core cycles, at most 7.007 | 7.000, also with status packets between sectors; all 12 bench runs pass | `bench-ports-1` |
| latency at most 34 cycles without contention | 32 cycles to the round unit's output, asserted for every granule; a granule can wait up to 8 more cycles for the write port behind status entries | `bench-ports-1` |
| coverage: 90% of lines and branches | 100% of lines, 99.5% of branches | `bench-ports-1` |
| mutants: 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (5 survivors), also on fa3e915's RTL | `bench-ports-1`, `n2-grt-3` |
| about 62,000 placed instances | 68,179 cells at synthesis, 66,205 placed | `n2-grt-3` |
| outline 3:2 at 56% | die 229.608 x 153.090 µm (35,150.7 µm², 1.4998:1), core 220.968 x 144.450 µm at 56.10%, frozen in `flow/levels/auriga_cep_n2_outline.mk` | `n2-place-1` |
| placed setup at SS, margin 0 | func and capture +46.9 ps, worst path in the tweak unit; **shift -70.5 ps** (`scan_en` through 36 repair buffers in series, see Open); +43.0 ps after the tree, +11.5 ps at global route with no overflow | `n2-grt-3` |
| engine column local density, aim 55% | 84.8 µm wide, 40.7% mean, 52.6% at the 95th percentile | `n2-place-1` |
| static drop at most 3% | 2.53% on VDD estimated before routing, about 2.9% scaled by release-8's ratio | `n2-grt-3`, `n2-ir-1` |

The two round units share the engine column, and the placer mixes their
cells in patches instead of placing the second beside the first. In
`n2-place-1`, on the RTL before the port mends, neither the round loops (+97.0 and +61.2 ps) nor the dispatcher's fan-out to them
(+675 ps) limits timing at placement. The known path of release 1.2, the
packer's ready into the ingress load enable, is +195.0 ps at the
derivative's placement (+101.1 ps at auriga_cep's) and not among the
worst paths, so the RTL was not changed.

### Open

- Main is not signed off at every level: `auriga_cep` is (release-13),
  the derivative `auriga_cep_n2` is not (`signoff/pending`, row
  `n2-layout`). No release was made from main since release 1.3
  (e342109).
- Hold buffers: 2,842 against the aim of fewer than 1,500 (release-13).
  The ECO's hold margin of 16 ps, which keeps hold at FF over +8 ps after
  its route of every net (+12.6 ps), adds most of them, and 1,914 feed
  scan inputs only: the flow's constraints time the shift hops at the
  functional period.
- The derivative fails shift at placement: `scan_en` reaches a scan-out
  gate through 36 repair buffers in series, -70.5 ps at placement and
  -381.1 ps on its tree database (a probe script, `runs/n2-grt-3.rst`).
  It needs a buffer tree for `scan_en`.
- The DRT-1231 stop is avoided, not prevented: each ECO route takes every
  signal wire and costs a whole route (58 minutes on 12 threads in
  release-11), since `detailed_route` has no option that bounds an
  incremental route to the changed nets.
- The derivative is globally routed only. Its detailed routing, hold,
  routed drop and sign-off are the next stage. Its estimated drop is near
  the limit at the east FIFO register file, which lies 29.7 µm from its
  nearest VDD bump; the bump lattice is unchanged.
- The mutant survivors are argued invisible at the ports, not proved: 5 at
  N = 1 and 5 at N = 2 on fa3e915's RTL (90% and 90% at each level, the
  same survivors as `runs/bench-ports-1.rst`); N = 3 is not in the bench.
- The Vt pass (`flow/scripts/eco_vt.tcl`) and the load buffers
  (`eco_loads.tcl`) stay in the ECO stage and run only on a miss left
  after the timing pass's route; release-11 needed neither. The Vt pass
  last ran in release-10, from b26b3c3.
- `scan_en` reaches its `SE` pins through chains of repair buffers: the
  flow's constraints false-path its setup (it is static in the
  functional modes), so repair split the net at 32 loads without any
  timing aim. Its latest arrival after the port is 3,492.6 ps at SS
  (release-13), inside the shift budget; a balanced tree was
  not built.
- Eight blocks at N = 1 carry 80.5 Gb/s against the DPU's 160 Gb/s. The
  derivative at N = 2 carries 160.9 Gb/s and is not yet signed off.
- DRC ran on 66 of the 330 windows that sign-off draws, and LVS
  traces connectivity only, because the kit has no device deck. Figures
  that involve the SRAMs rest on typical-only views and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `auriga_cep.v`, and the derivative's wrapper `auriga_cep_n2.v` |
| `tb/` | the self-checking top-level bench and the macro models |
| `model/` | reference model: AES-256, XTS-AES-256, packing and ordering |
| `tests/` | model tests, unit benches of the AES units, the four-state check, the scan shift simulation (`tests/scan/`), test inputs in `tests/cases/`, fault patches in `tests/faults/` |
| `flow/` | ORFS configuration, constraints by mode in `flow/sdc/`, hook scripts, auriga_cep's frozen outline (`outline.mk`), each level's settings and the derivative's outline (`levels/`) and the fitted RC table (`rc/`) |
| `signoff/` | sign-off configuration, the specification's limits, the bump feed points, the pending list of the design and its bench |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `handoff/` | the released abstract LEF, pin table and Liberty models, compared by sign-off with a fresh build |
| `runs/` | run table, run records and pictures |
| `mk/` | make targets for verification, sign-off and the hand-off views |

## Tools

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the asap7 platform
(`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout's Python module, and Python 3 with `pytest` and
`cryptography`. `.ci/run` installs the Python packages.

## Running

The test command, which CI runs:

    make ci

It runs three groups of steps side by side, each in order, after the
technology set-up (`make platform`). What each level gets:

| group | auriga_cep | auriga_cep_n2 |
|---|---|---|
| simulation, 3 cores | model tests (`make model`), AES unit benches (`make unit`), four-state check (`make fourstate`), bench through sign-off (`make bench`, `signoff run --only lock,design,bench`), mutants (`make mutants`), line and branch coverage (`make coverage`) | four-state check (`make fourstate-n2`), bench through sign-off (`make bench-n2`) |
| flow, half the other cores each | synthesis to global placement with the placement checks in every mode (`make place`), SLVT share (`make vt-share`), floorplan and scan check (`make check-floorplan`), early sign-off on the placed database (`make signoff-early`), the `*-bad` targets of the placement, floorplan and SLVT checks, and the ECO router's stops played with a stand-in router (`make eco-route-cases`) | synthesis to global placement with the placement checks in every mode and the early sign-off on its placed database (`make place signoff-early LEVEL=auriga_cep_n2`) |

It ends with a line `ci: N passed, N failed`, and fails when a step fails
or leaves no result. The derivative's mutants and coverage
(`make mutants-n2`, `make coverage-n2`) are not run in CI, because they
would add 9 minutes to the simulation group.
On a clean clone of 5fac011, 6 threads for each flow group, beside other
simulations on the machine, CI took 18.2 minutes: auriga_cep's flow group
16 minutes (`make place` 13.7), the derivative's 18 (`make place` 16.4,
early sign-off 1.6). On a clean clone of b62a83b, with the mended RTL,
2 threads for each flow group and an ECO route on 10 threads beside it,
it took 24.5 minutes (`ci: 19 passed, 0 failed`), and the derivative's
group was the longest (24.2 minutes). On a clean clone of e342109, the
release commit, with 2 threads for each flow group beside a sign-off run
on 8 threads, it took 22.3 minutes (`ci: 19 passed, 0 failed`). On a
clean clone of c3cb9aa, the ring gap queue, with the default threads
beside a sign-off run on 12 threads, it took 27.9 minutes (`ci: 19
passed, 0 failed`). On a clean clone of 9f3f1a2, with an empty
`HOME`, beside a sign-off run on 12 threads, it took 27.5 minutes (`ci:
19 passed, 0 failed`).

Sign-off, outside CI because it takes hours:

    make signoff

It builds the design from a clean checkout to GDS and through the ECO stage
(`make eco`, which starts with a clock pass, makes one timing pass
routed in a session of its own by `flow/scripts/eco_route.sh`, which
takes every signal net's wires and routes from the guides, then swaps the
cells of paths that still miss setup to SLVT without rerouting (the Vt
pass), and buffers the loads that extraction still finds slow) and then
runs, in order: the hand-off views that need only the
routed database (`make handoff-views`), which sign-off compares with the
released ones in `handoff/`, `signoff run signoff/auriga_cep.toml`
in every mode (func, shift, capture) at the slow, typical and fast corners,
recording its figures in `runs/signoff.csv` (`make signoff-run`), the drop
and power views from that run (`make handoff-ir`), the check that every
hand-off view is present (`make handoff-check`), the scan
shift simulation through all eight chains (`make scan-sim`), the
four-state simulation (`make fourstate`), the SLVT share of the routed
design (`make vt-share-final`), the floorplan and scan check
(`make check-floorplan`), the RC correlation (`make rc-correlation`), the
register clock arrivals at each corner with the 60 ps skew aim at SS
(`make clock-arrivals`), the hold buffers by load (`make hold-loads`), the
worst paths with each net's fanout (`make path-reports`) and the picture by
unit (`make image-units`). It ends
with a line `signoff steps: N passed, N failed`. Only `SIGNOFF PASS` from
the command signs the design off.

Other targets: `make synth`, `make floorplan`, `make cts`, `make route`,
`make final` for the flow stages; `make handoff` for the hand-off views
in `build/handoff/` (listed in `doc/integration.rst`; it takes the drop and
power from the last sign-off run) and
`make handoff-commit-views` to copy the released ones into `handoff/`;
`make rc-fit` to fit the per-layer RC table to OpenRCX; `make rc-probe`
to rerun the RC correlation with the weak launch flops of the worst paths
swapped to a stronger size;
`make outline` to measure the outline (run once, at RTL freeze);
`make power-sources` for the bump feed points; `make image`,
`make image-final` and `make density-map` for the pictures; and the `*-bad`
targets, which show each of the project's own checks failing on a bad
input (`scan-sim-bad`, `rc-correlation-bad`, `clock-arrivals-bad` and
`path-reports-bad` need a routed database, `image-units-bad` a placed one).
