include = "signoff/vru.limits.toml"
design = "designs/vru.json"
patience = 3

[files]
synth = "build/vru/1_synth.v"
odb = "build/vru/8_final.odb"
gds = "build/vru/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vru.shift.sdc"]

# return buffer
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv", "tb/models/vru_regfile_model.sv"]

# slice memories, inside the hardened slice
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv", "tb/models/vru_regfile_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv", "tb/models/vru_regfile_model.sv"]

# hardened slice, views from make abstract LEVEL=vru_slice on the routed slice
[[macro]]
name = "vru_slice"
lef = "build/vru_slice/vru_slice.lef"
gds = "build/vru_slice/8_final.gds"
lib = { slow = "build/vru_slice/vru_slice_SS.lib", typical = "build/vru_slice/vru_slice_TT.lib", fast = "build/vru_slice/vru_slice_FF.lib" }

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, in the spine and in each slice, and the RTL drives scan_out low"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the two lockup latches of the spine chain that holds the cfg_clk flops, one at each change of clock, each on its launching flop's clock and open while that clock is low"

[[allow]]
what = "constant_output"
names = ["l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]",
  "l2_arlen[3]", "l2_arlen[4]", "l2_arlen[5]", "l2_arlen[6]", "l2_arlen[7]",
  "l2_arsize[0]", "l2_arsize[1]", "l2_arsize[2]", "l2_arburst[0]", "l2_arburst[1]"]
reason = "every read is a burst of whole 64-byte beats (INCR, size 6, at most 8 beats), so the address's six low bits and the upper bits of the length are 0 and the size and burst fields are fixed"

[[allow]]
what = "constant_output"
names = ["vtx_data[32]", "vtx_data[33]", "vtx_data[73]", "vtx_data[112]", "vtx_data[192]", "vtx_data[193]", "vtx_data[233]", "vtx_data[272]"]
reason = "the two low bits of a vertex lane's slot field equal the lane number within its group of four, or are 0 on an empty lane, so the bits that are 0 in the lane number are always 0"

[[allow]]
what = "unread_input"
names = ["draw_data[83]", "draw_data[84]", "draw_data[85]", "draw_data[86]", "draw_data[87]", "draw_data[88]", "draw_data[89]", "draw_data[90]",
  "draw_data[91]", "draw_data[92]", "draw_data[93]", "draw_data[94]", "draw_data[95]", "draw_data[96]", "draw_data[97]", "draw_data[98]",
  "draw_data[99]", "draw_data[100]", "draw_data[101]", "draw_data[102]", "draw_data[103]", "draw_data[104]", "draw_data[105]", "draw_data[106]",
  "draw_data[107]", "draw_data[108]", "draw_data[109]", "draw_data[110]", "draw_data[111]", "draw_data[112]", "draw_data[113]", "draw_data[114]",
  "draw_data[115]", "draw_data[116]", "draw_data[117]", "draw_data[118]", "draw_data[119]", "draw_data[120]", "draw_data[121]", "draw_data[122]",
  "draw_data[123]", "draw_data[124]", "draw_data[125]", "draw_data[126]", "draw_data[127]"]
reason = "bits 127 to 83 of a draw command are ignored by the specification"

[[allow]]
what = "unread_input"
names = ["l2_rresp[0]"]
reason = "only bit 1 of a read response marks an error (SLVERR or DECERR), and OKAY and EXOKAY are taken alike"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]",
  "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable field is CTRL.enable in bit 0, and a write to ERROR_COUNT clears it whatever its data"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "both resets are asserted asynchronously at the unit's pins, and each is sampled by its own domain's two-stage synchroniser (rst_n on clk, cfg_rst_n on cfg_clk)"

# register request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_register_port.request*"]
reason = "the request level leaves a cfg_clk register and passes two clk stages before the register block acts on it"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_registers.acknowledge*"]
reason = "the acknowledge level leaves a clk register and passes two cfg_clk stages before reg_ack"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_register_port.field_*"]
reason = "the request's fields leave cfg_clk registers that change only at the edge that raises the request, and clk registers take them only in the cycle in which the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_registers.read_data*"]
reason = "held in clk registers while the acknowledge is high, and taken into reg_rdata only on the first cycle of the synchronised acknowledge"

# drivers and loads of every port, from the unit's constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the scan ports stand with the southern outputs in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# the functional ports keep their budgets while the chains shift
[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "draw_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "conn_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
