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

![placed layout](runs/place-n1-channel.png)

The picture is the trial placement of run `place-n1-channel` (one round
unit): the four 256x128 buffers along the south edge as two facing pairs, the
key SRAMs above them with a channel of rows between them, the egress FIFO
register files at the east edge, ingress pins on the west edge and egress pins
on the east edge.

## Status

The block is **not signed off**. It is at the trial netlist: the RTL, the
bench and the flow through global placement are complete and checked in CI.
A first run with the stock clock tree (`full-pass-2`) reached global routing
with no overflow and met setup in the flow's own constraints after repair,
at the cost of 8,607 hold buffers. Detailed routing, GDS and the full
sign-off run have not been completed, so every layout, timing-at-sign-off and
power figure below is still open. RTL freeze has not been declared.

| target (the specification's) | measured | run | commit |
|---|---|---|---|
| core_clk 909 ps at SS, 5% OCV, 25 ps setup uncertainty | func setup WNS -9.2 ps, TNS -9.2 ps (one endpoint) after global placement (placement parasitics, ideal clocks, scan flops); capture -9.2 ps, shift +747.4 ps. Without the key SRAM channel (`place-n1`, f5327c2): +23.6 ps | `place-n1-channel` | 574a6bd |
| fab_clk 1.0 ns | included in the same figures | `place-n1-channel` | 574a6bd |
| hold at FF, 8 ps | not measured (no clock tree yet) | | |
| one granule every 14/N core cycles | 14.000 cycles with N = 1 (`FIGURE granule_cycles` of the workload run) | `bench-n1` | f5327c2 |
| latency at most 34 cycles, staging read to FIFO write | 33 cycles, asserted for every granule in every bench run | `bench-n1` | f5327c2 |
| coverage: 90% of lines and branches | 100% of lines, 99.6% of branches | `coverage-1` | 9fc703e |
| about 50,000 placed instances | 47,872 instances, fill and taps aside, before repair and the clock tree (47,962 in `place-n1`) | `place-n1-channel` | 574a6bd |
| outline 3:2 at 56% utilization | core 208.60 x 139.05 µm (1.50:1), die 217.24 x 147.69 µm, 55.9% at the floorplan, 56% after global placement | `place-n1` | f5327c2 |
| SLVT at most 25% of cells | 0.0% (repair, where SLVT enters, runs after global placement) | `place-n1-channel` | 574a6bd |
| static IR drop at most 3% per rail | not measured | | |
| routed, extracted WNS within 20 ps of global route | not measured | | |
| RC fit: 5% mean, 10% for 95% of 1,000 paths | not measured | | |
| DRC and LVS | not run | | |

Throughput of eight blocks: the plan sets N, the number of round units, to
the value whose placed-instance count lies nearest 50,000. One round unit gave
47,962 instances and two gave 60,969, so N = 1. Eight blocks at N = 1 carry
8 x 128 bit x 1.1 GHz / 14 = 80.5 Gb/s, half of the DPU's 160 Gb/s. N = 2
would give 160.9 Gb/s. N is the top-level parameter `ROUND_UNITS`.

The key SRAMs sit above the buffer bank when the core is at least 135 µm
tall, and at the two ends of the engine column otherwise; run `place-short`
placed the second arrangement at a forced 125 µm core.

The design is flat, so flat timing across a hierarchy does not apply.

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
