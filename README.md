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

![routed layout](runs/eco-1.png)

The picture is the routed block of run `eco-1` (one round unit): the four
256x128 buffers along the south edge as two facing pairs, the key SRAMs
above them with a channel of rows between them, the egress FIFO register
files at the east edge, ingress pins on the west edge and egress pins on the
east edge.

## Status

`signoff run` gives **SIGNOFF PASS** on the routed design of run `eco-1`
(29 checks passed; frozen, antenna, rebuilt and levels not applicable;
record written by that run). The project's own RC correlation still misses
one of its figures, so the design is **not signed off** by the project's
rule, which asks for the command's pass and every own script. The two open
items stand in `signoff/pending`.

RTL freeze is declared at commit f5327c2, the last change to `rtl/`. No run
since has called for an RTL change: every bench run passes, the mutant
survivors cannot show at the ports, and the routed design met timing. The
outline frozen from the scan-inserted placed netlist (`make outline`) is
in `flow/outline.mk`: core 208.602 x 139.050 µm (29,006 µm²), die
217.242 x 147.690 µm (32,084.5 µm²), 56.18% utilization.

Figures of `eco-1` come from sign-off on commit 56852b1, except where
another run is named. Figures that involve the SRAMs rest on their
typical-only Liberty views and are estimates.

| target (the specification's) | measured | run |
|---|---|---|
| core_clk 909 ps at SS, 5% OCV, 25 ps setup uncertainty | setup slack +16.9 ps in func and capture, +748.4 ps in shift, extracted | `eco-1` |
| fab_clk 1.0 ns | included in the same figures | `eco-1` |
| hold at SS and FF, 8 ps uncertainty | hold slack +5.5 ps, worst at FF | `eco-1` |
| scan shift at 100 MHz | shift mode timed at 10 ns, +748.4 ps; every chain shifts patterns in simulation (`make scan-sim`, 7 x 1,090 and 1 x 511 flops) | `eco-1` |
| one granule every 14/N core cycles | 14.0 cycles with N = 1 | `eco-1` (bench) |
| latency at most 34 cycles, staging read to FIFO write | 33 cycles, asserted for every granule in every bench run | `eco-1` (bench) |
| coverage: 90% of lines and branches | 100% of lines, 99.6% of branches | `eco-1` |
| about 50,000 placed instances | 54,142 placed cells with repair and the clock tree, 44,592 logic cells | `eco-1` |
| outline 3:2 at 56% utilization at RTL freeze | core 208.602 x 139.050 µm, 56.18% from the placed scan netlist; 58.4% after the tree and repair | `make outline` on `full-pass-2`, `eco-1` |
| SLVT at most 25% of cells | 0.5% (268 of 54,008) | `eco-1` |
| static IR drop at most 3% per rail | 2.09% (14.6 mV), fed from bumps on 50 µm lattices | `eco-1` |
| signals on M2 to M7, M8 and M9 power only | no signal wire above M7 | `eco-1` |
| DRC and LVS | 0 violations in the rules that stock blocks keep (41,555 markers in 16 rules that stock blocks break too are not judged), on the 66 of 330 windows that sign-off draws; LVS by connectivity, since the kit has no device deck | `eco-1` |
| RC fit: 5% mean, 10% for 95% of the 1,000 worst paths | 1.55% mean, 4.78% at the 95th percentile | `rc-fit-1` |
| routed, extracted WNS within 20 ps of global route | 35.4 ps apart with the fitted table (miss); 0.7 ps with the platform's table, which the flow still uses | `rc-fit-1` |
| power (no target) | 80.1 mW at 1.1 GHz with the workload's activity, of which SRAMs 56.1 mW | `eco-1` |

The runs are described in `runs/`, and `runs/runs.rst` has the table of
all of them.

Throughput of eight blocks: the plan sets N, the number of round units, to
the value whose placed-instance count lies nearest 50,000. One round unit gave
47,962 instances and two gave 60,969, so N = 1. Eight blocks at N = 1 carry
8 x 128 bit x 1.1 GHz / 14 = 80.5 Gb/s, half of the DPU's 160 Gb/s. N = 2
would give 160.9 Gb/s. N is the top-level parameter `ROUND_UNITS`.

The key SRAMs sit above the buffer bank when the core is at least 135 µm
tall, and at the two ends of the engine column otherwise; run `place-short`
placed the second arrangement at a forced 125 µm core.

The design is flat, so flat timing across a hierarchy does not apply.

Sign-off reads timing with one extraction for the slow and fast corners,
because the kit's rules have one RC corner. Its equivalence check holds
`scan_en` at 0, leaves `scan_out` out, and rests 84 of 26,484 compare
points on 20,000 random cycles instead of a proof.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `auriga_cep.v` |
| `tb/` | the self-checking top-level bench and the macro models |
| `model/` | reference model: AES-256, XTS-AES-256, packing and ordering |
| `tests/` | model tests, unit benches of the AES units, the four-state check, the scan shift simulation (`tests/scan/`), test inputs in `tests/cases/`, fault patches in `tests/faults/` |
| `flow/` | ORFS configuration, constraints by mode in `flow/sdc/`, hook scripts, the frozen outline (`outline.mk`) and the fitted RC table (`rc/`) |
| `signoff/` | sign-off configuration, the specification's limits, the bump feed points, the pending list of the design and its bench |
| `doc/` | specification, interface, design review, integration notes |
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

It runs, in order: the model tests (`make model`), the AES unit benches
(`make unit`), the four-state simulation (`make fourstate`), the bench through
sign-off (`make bench`, which is `signoff run --only lock,design,bench`), the
mutants (`make mutants`), line and branch coverage (`make coverage`),
synthesis to global placement with the placement checks in every mode
(`make place`), the SLVT share (`make vt-share`), the floorplan and scan
check (`make check-floorplan`), the early sign-off on the placed database
(`make signoff-early`), and the three `*-bad` targets, which show the
project's placement, floorplan and SLVT checks failing on a bad input. It
ends with a line `ci: N passed, N failed`.

Sign-off, outside CI because it takes hours:

    make signoff

It builds the design from a clean checkout to GDS (`make final`) and then
runs, in order: `signoff run signoff/auriga_cep.toml` in every mode (func,
shift, capture) at the slow, typical and fast corners (`make signoff-run`),
the scan shift simulation through all eight chains (`make scan-sim`), the
four-state simulation (`make fourstate`), the SLVT share of the routed
design (`make vt-share-final`), the floorplan and scan check
(`make check-floorplan`) and the RC correlation (`make rc-correlation`). It
ends with a line `signoff steps: N passed, N failed`. Only `SIGNOFF PASS`
from the command signs the design off. The design is flat, so flat timing
across a hierarchy does not apply.

Other targets: `make synth`, `make floorplan`, `make cts`, `make route`,
`make final` for the flow stages; `make handoff` for the hand-off views
(GDS, netlist, LEF, SPEF and Liberty per corner, SDC per mode) in
`build/handoff/`; `make rc-fit` to fit the per-layer RC table to OpenRCX;
`make outline` to measure the outline (run once, at RTL freeze);
`make power-sources` for the bump feed points; `make image`,
`make image-final` and `make density-map` for the pictures; and the `*-bad`
targets, which show each of the project's own checks failing on a bad
input (`scan-sim-bad` and `rc-correlation-bad` need a routed database).
