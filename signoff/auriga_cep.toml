include = "signoff/auriga_cep.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/auriga_cep/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auriga_cep/base/6_final.odb"
gds = "build/flow/results/asap7/auriga_cep/base/6_final.gds"

# Modes: each reads its case analysis ahead of the shared body
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/auriga_cep.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc", "flow/sdc/auriga_cep.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc", "flow/sdc/auriga_cep.sdc"]

# Scan is swapped and stitched by the flow, so the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The project's own four-state check, seen to fail on a register without reset
[[fault]]
patch = "tests/faults/fourstate_tvalid_no_reset.patch"
command = "make fourstate"
says = "unknown control output"
