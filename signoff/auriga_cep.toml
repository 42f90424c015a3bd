include = "signoff/auriga_cep.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/auriga_cep/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auriga_cep/base/6_final.odb"
gds = "build/flow/results/asap7/auriga_cep/base/6_final.gds"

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
