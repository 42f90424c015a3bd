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

![routed layout by unit](runs/release-8-units.png)

The picture is the routed block of run `release-8` (one round unit),
with its standard cells coloured by unit (`make image-units`). Blocks
enter on the west edge, whose pins run in bit order from y 58 to 142 µm,
into the ingress stage and realigner, which sit beside the tweak unit.
The packer and the order queue and dispatcher fill the channels between
the staging and bypass buffers along the south, with the key SRAMs above
them. The round unit fills the south-east, and the egress writer, the
FIFO register files and the fab output lead to the egress pins on the
east edge (y 28 to 101 µm). Combinational cells carry no unit name in the
flat netlist, so their unit is taken from the registers they connect to.

## Status

The repository builds two sign-off levels from one RTL and one flow.
`LEVEL` selects the level (`make place LEVEL=auriga_cep_n2`), and each has
its own sign-off configuration in `signoff/`.

| level | round units | granule every | stage reached | figures from |
|---|---|---|---|---|
| `auriga_cep` | 1 | 14 core cycles | signed off as release 1.2 (2097fa5) | `release-8`, and `eco-restart-1` for the ECO on main |
| `auriga_cep_n2` | 2 | 7 core cycles | bench, coverage and mutants pass; placed on its frozen outline and globally routed without overflow | `bench-n2`, `n2-place-1`, `n2-ir-1`, `n2-grt-1` |

Release 1.2 is commit 2097fa5, and it is signed off: `signoff run
--release` gives **SIGNOFF PASS** in func, shift and capture at the slow,
typical and fast corners, and the project's own steps end `signoff steps:
13 passed, 0 failed`, with both correlation figures met. Run `release-8`
built it: a clean `make signoff NUM_CORES=10` of 609a92d from a fresh
clone and an empty build folder, in one go from synthesis to the ECO's
GDS (5 h 2 min, `runs/release-8.rst`). 942df58 adds the Liberty models
and the sign-off record that release-8 wrote, and 2097fa5 empties
`signoff/pending`; neither changes the flow. Release-8's own steps were
stopped in path-reports, so the 13 steps were run again from a checkout
of 942df58 on the same build folder, and the release verdict was taken
from a clean checkout of 2097fa5 on that build (`SIGNOFF PASS auriga_cep: 31 passed`, the lock, the rebuilt views 8 of 8 and the record 18 of 18 among them). No
second clean run of the release commit has been made.

Release 1.2 changes from 1.1 (23ddb2f, run `release-4`): before global
routing, the weak drivers of near-critical nets with 16 or more loads or
over 80 µm become cells of twice the drive; the global-route margin is
5 ps; the ECO starts with a clock pass that swaps the clock buffers of
late gated branches to SLVT; and each ECO pass routes in a session of its
own and routes again after a DRT-1231 stop. The release notes
(`doc/release_notes.rst`) give each change with its reason. The attempts
that led to them (`release-5` to `release-7`, `gr-margin-1`, `gr-long-1`,
`eco-clock-1`) are recorded in `runs/`, and the specification (RC table
and fanout, Clock trees) sums them up.

RTL freeze was declared at commit f5327c2. Three faults found at the
ports after release 1.2 changed the RTL since (merged at 0641e4d, see
below), and the block is laid out again on the same outline. The
outline was frozen at RTL freeze and is drawn with a 3:2 die around the
frozen core area (`make outline`, `flow/outline.mk`): die
219.078 x 146.070 µm (32,000.7 µm²), core 210.438 x 137.430 µm at 56.35%
utilization.

Figures come from `release-8`, the run of release 1.2, except where
another run is named. Figures that involve the SRAMs rest on their
typical-only Liberty views and are estimates.

| target (the specification's) | measured | run |
|---|---|---|
| core_clk 909 ps at SS, 5% OCV, 25 ps setup uncertainty | setup slack +7.4 ps in func and capture, +731.9 ps in shift, +180.8 ps at TT, extracted | `release-8` |
| fab_clk 1.0 ns | included in the same figures | `release-8` |
| hold at SS and FF, 8 ps uncertainty | hold slack +12.3 ps at FF (+33.7 ps at SS), against the aim of +8 ps at FF for flat timing in the parent | `release-8` |
| scan shift at 100 MHz | shift mode timed at 10 ns, +731.9 ps, with `scan_en` timed too (latest arrival 3,132.5 ps after the port at SS, `make path-reports`); every chain shifts patterns in simulation on the routed netlist (`make scan-sim`, 7 x 1,090 and 1 x 511 flops) | `release-8` |
| one granule every 14/N core cycles | 14.000 cycles with N = 1, also with status packets between sectors | `bench-ports-1` |
| latency at most 34 cycles, staging read to FIFO write, without contention | 33 cycles; the egress writer asserts 32 cycles to the round unit's output for every granule, and 33 to the write at N = 1 | `bench-ports-1` |
| coverage: 90% of lines and branches | 100% of lines, 99.6% of branches | `release-8` |
| about 50,000 placed instances | 51,443 placed cells with repair and the clock tree, 44,592 logic cells | `release-8` |
| outline 3:2 at 56% utilization at RTL freeze, die area at most 32,100 µm² | die 219.078 x 146.070 µm (1.4998:1, 32,000.7 µm²), core 210.438 x 137.430 µm at 56.35% from the placed scan netlist; 57.9% at the end | `make outline`, `release-8` |
| SLVT at most 25% of cells | 0.6% (301 of 51,309 cells) | `release-8` |
| static IR drop at most 3% per rail | VDD 2.18% (15.3 mV), VSS 1.71% (12.0 mV), fed from bumps on 50 µm lattices | `release-8` |
| signals on M2 to M7, M8 and M9 power only | no signal wire above M7 | `release-8` |
| DRC and LVS | 0 violations in the rules that stock blocks keep (42,790 markers in 16 rules that stock blocks break too are not judged), on the 66 of 330 windows that sign-off draws; LVS by connectivity, since the kit has no device deck | `release-8` |
| RC fit: 5% mean, 10% for 95% of the 1,000 worst paths | 0.96% mean, 2.33% at the 95th percentile, extracted with the kit's resistances | `release-8` |
| routed, extracted WNS within 20 ps of global route | +11.3 ps estimated at global route, +6.5 ps extracted, 4.8 ps apart | `release-8` |
| register skew of core_clk at SS, aim 60 ps | 50.5 ps (core_clk; 43.4 ps at TT, 40.3 ps at FF), 12.3 ps (fab_clk), own script on the extracted design | `release-8` |
| hold buffers, aim fewer than 1,500 | 1,071: 753 after the tree, 110 at global route, 208 in the ECO | `release-8` |
| power (no target) | 79.7 mW at 1.1 GHz with the workload's activity, of which SRAMs 56.1 mW (estimate) | `release-8` |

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

### Main since release 1.2

Main mends three faults found at the ports of release 1.2's RTL, at
every N. The flush timer now runs in the ingress stage on the beats as
they move at the port, so a block that waits inside, a joining block held
behind a configuration packet and an overlong block no longer end or
restart it at the wrong time. The egress packet table has eight entries
and a ring of four status beats, and at N = 2 and 3 one granule can wait
for the FIFO's write port, so status packets between two sectors no
longer cost issue slots (14.44 cycles per granule before, 14.000 after,
at N = 1 with three statuses after every sector). The fab output has a
two-entry skid buffer and reads the FIFO every cycle, so it offers one
beat per `fab_clk` cycle (100 beats took 200 cycles before). The bench
checks each at N = 1 and 2, and each check fails on the earlier RTL (run
`bench-ports-1`). The new layout needs no functional ECO, so no ECO
patch or metal change was written.

The ECO stage on main runs one timing pass. Its repair judges the nets
that it changes on placement estimates with the fitted RC table, buffers
the loads that the extraction still finds slow, and routes only an
estimate with no miss. A stage restart on release-8's routed database
(`eco-restart-1`, 8 threads) took 1 hour 55 minutes against release-8's
3 hours 5 minutes, and sign-off of its result passed timing, layout and
power with setup +10.0 ps and hold +11.7 ps. The router still stopped
once with DRT-1231, on a `scan_en` wire that ends on an SE pin just
inside the edge of one of its clips, and routed again (56 minutes). The
flow before the ECO is that of release 1.2. No clean run of main has been
made, so release 1.3 does not exist yet.

### Derivative `auriga_cep_n2`

The derivative wraps `auriga_cep` at two round units with the same ports
(`rtl/auriga_cep_n2.v`). Its figures so far come from the runs named,
whose commits `runs/runs.rst` gives. Placement, the drop estimate, the
tree and global route were run again on the mended RTL (`n2-grt-2`).

| target (the derivative's limits) | measured | run |
|---|---|---|
| one granule every 7 core cycles, at most 7.007 | 7.000, also with status packets between sectors; all 12 bench runs pass | `bench-ports-1` |
| latency at most 34 cycles without contention | 32 cycles to the round unit's output, asserted for every granule; a granule can wait up to 8 more cycles for the write port behind status entries | `bench-ports-1` |
| coverage: 90% of lines and branches | 100% of lines, 99.5% of branches | `bench-ports-1` |
| mutants: 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (5 survivors) | `bench-ports-1` |
| about 62,000 placed instances | 68,481 cells at synthesis, 66,572 placed | `n2-grt-2` |
| outline 3:2 at 56% | die 229.608 x 153.090 µm (35,150.7 µm², 1.4998:1), core 220.968 x 144.450 µm at 56.10%, frozen in `flow/levels/auriga_cep_n2_outline.mk` | `n2-place-1` |
| placed setup at SS, margin 0 | func and capture +14.7 ps, shift +462.0 ps, worst path in the tweak unit; +37.0 ps after the tree, +5.5 ps at global route with no overflow | `n2-grt-2` |
| engine column local density, aim 55% | 84.8 µm wide, 40.7% mean, 52.6% at the 95th percentile | `n2-place-1` |
| static drop at most 3% | 2.53% on VDD estimated before routing, about 2.9% scaled by release-8's ratio | `n2-grt-2`, `n2-ir-1` |

The two round units share the engine column, and the placer mixes their
cells in patches instead of placing the second beside the first. In
`n2-place-1`, on the RTL before the port mends, neither the round loops (+97.0 and +61.2 ps) nor the dispatcher's fan-out to them
(+675 ps) limits timing at placement. The known path of release 1.2, the
packer's ready into the ingress load enable, is +195.0 ps at the
derivative's placement (+101.1 ps at auriga_cep's) and not among the
worst paths, so the RTL was not changed.

### Open

- The release views were written by release-8 itself, and its steps and
  the release verdict were run again on its build from later commits
  that change no flow file. A second clean run of the release commit,
  which would rebuild the views from nothing and compare them, was not
  made: it takes about 6 hours.
- A clean `make signoff` of main, which would be release 1.3, was not
  made. Release-8 took 5 hours 2 minutes to the ECO's GDS, 1 hour 57
  minutes of it before the ECO. With the ECO of `eco-restart-1` and no
  DRT-1231 stop a clean run would take about 4 hours with its steps; with
  the stop, about 5 hours.
- The DRT-1231 stop is not prevented. Its cause lies in the router's clip
  boundaries, so the second route attempt stays, and it costs a whole
  route (56 minutes on 8 threads). `detailed_route` has no option that
  bounds an incremental route to the changed nets' region, so each route
  walks the whole die in its first two iterations (about 21 minutes each).
- The derivative is placed only. Its clock tree, routing, hold, routed
  drop and sign-off are the next stage. Its estimated drop is near the
  limit at the east FIFO register file, which lies 29.7 µm from its
  nearest VDD bump; the bump lattice is unchanged.
- The derivative's bench leaves 5 mutant survivors (17 of 20 in control
  logic). Two of them need new stimulus: closing a sector while the order
  queue is full, and a fabric reset in the last 7 cycles before a
  sector's last granule issues (`runs/bench-n2.rst`).
- `scan_en` reaches its `SE` pins through chains of repair buffers: the
  flow's constraints false-path its setup (it is static in the
  functional modes), so repair split the net at 32 loads without any
  timing aim. Its latest arrival after the port is 3,132.5 ps at SS,
  inside the shift budget; a balanced tree was not built.
- Eight blocks at N = 1 carry 80.5 Gb/s against the DPU's 160 Gb/s. The
  derivative at N = 2 carries 160.9 Gb/s and is not yet signed off.
- Four mutant survivors (`runs/mutants-4.rst`). Checks for two of them
  (staging-buffer alternation, clock gates open in reset) work only from
  inside the design, which the sign-off's bench rules forbid; the other
  two have no rule in the specification or change no reachable register.
- DRC ran on 66 of the 330 windows that sign-off draws, and LVS traces
  connectivity only, because the kit has no device deck. Figures that
  involve the SRAMs rest on typical-only views and are estimates.
- Hold inside the block is +12.3 ps at FF; flat timing in a parent reads
  hold 4 to 6 ps worse, which leaves about +6 ps there.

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
group was the longest (24.2 minutes).

Sign-off, outside CI because it takes hours:

    make signoff

It builds the design from a clean checkout to GDS and through the ECO stage
(`make eco`, which starts with a clock pass, repeats its timing pass on
its own output while a slew, capacitance, setup or hold miss is left, up
to two passes, and then buffers the loads that extraction still finds
slow; each timing pass is routed in a session of its own by
`flow/scripts/eco_route.sh`, which routes again from the pass's global
route when the router stops with DRT-1231) and then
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
