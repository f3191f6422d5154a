include = "signoff/vru_slice.limits.toml"
design = "designs/vru_slice.json"

[files]
synth = "build/vru_slice/1_synth.v"
odb = "build/vru_slice/8_final.odb"
gds = "build/vru_slice/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vru_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vru_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv", "tb/models/vru_regfile_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv", "tb/models/vru_regfile_model.sv"]

[[allow]]
what = "constant_output"
names = ["vret_data[32]", "vret_data[33]", "vret_data[73]", "vret_data[112]"]
reason = "the two low bits of lane k's slot field are k itself, or 0 on an empty lane, so the bits that are 0 in k are always 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice registers rst_n at its pin in every mode and needs no reset bypass in test, since that register is on a scan chain; the port stays so that every slice takes the top's scan controls alike"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL drives scan_out low"

# the slice's port budgets, from the specification's slice constraint set; every port faces the spine
[[timing.port]]
name = "*"
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
