include = "signoff/sbm.limits.toml"
design = "design.json"
patience = 4

# clk and reg_clk come from one PLL with coincident rising edges
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# line buffer, horizon and collocated banks
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sbm_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sbm_scan.sdc"]

# scan chains and the test bypasses come in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# scan ports in functional mode, chain 15 on reg_clk
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

# scan ports in functional mode, chains 0 to 14 on clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every port in scan mode: the tester takes 3 ns of the 10 ns shift cycle
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# reserved fields and the responses' low bit
[[allow]]
what = "constant_output"
names = ["tmv_tdata[63]", "tmv_tdata[62]", "tmv_tdata[61]", "tmv_tdata[127]", "tmv_tdata[126]", "tmv_tdata[125]", "tmv_tdata[124]", "tmv_tdata[123]", "tmv_tdata[122]", "tmv_tdata[121]", "tmv_tdata[120]", "tmv_tdata[119]", "tmv_tdata[118]", "tmv_tdata[117]", "tmv_tdata[116]", "tmv_tdata[115]", "tmv_tdata[114]", "tmv_tdata[113]", "tmv_tdata[112]", "tmv_tdata[111]", "tmv_tdata[110]", "tmv_tdata[109]", "tmv_tdata[108]", "tmv_tdata[107]", "tmv_tdata[106]", "tmv_tdata[105]", "tmv_tdata[104]", "tmv_tdata[103]", "tmv_tdata[102]", "tmv_tdata[101]", "tmv_tdata[100]", "tmv_tdata[99]", "tmv_tdata[98]", "tmv_tdata[97]", "tmv_tdata[96]", "tmv_tdata[95]", "tmv_tdata[94]", "tmv_tdata[93]", "tmv_tdata[92]", "tmv_tdata[91]", "tmv_tdata[90]", "tmv_tdata[89]", "tmv_tdata[88]", "tmv_tdata[87]", "tmv_tdata[86]", "axil_bresp[0]", "axil_rresp[0]"]
reason = "the temporal beat's bits 127:86 and the entry's bits 63:61 are zero by the beat format; the block answers only OKAY and SLVERR, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["col_tdata[84]", "col_tdata[127]", "col_tdata[126]", "col_tdata[125]", "col_tdata[124]", "col_tdata[123]", "col_tdata[122]", "col_tdata[121]", "col_tdata[120]", "col_tdata[119]", "col_tdata[118]", "col_tdata[117]", "col_tdata[116]", "col_tdata[115]", "col_tdata[114]", "col_tdata[113]", "col_tdata[112]", "col_tdata[111]", "col_tdata[110]", "col_tdata[109]", "col_tdata[108]", "col_tdata[107]", "col_tdata[106]", "col_tdata[105]", "col_tdata[104]", "col_tdata[103]", "col_tdata[102]", "col_tdata[101]", "col_tdata[100]", "col_tdata[99]", "col_tdata[98]", "col_tdata[97]", "col_tdata[96]", "col_tdata[95]", "col_tdata[94]", "col_tdata[93]", "col_tdata[92]", "col_tdata[91]", "col_tdata[90]", "col_tdata[89]", "col_tdata[88]", "col_tdata[87]", "col_tdata[86]", "axil_awaddr[1]", "axil_awaddr[0]", "axil_araddr[1]", "axil_araddr[0]"]
reason = "the collocated beat's bits 127:86 and its DMVR flag (bit 84) carry nothing on col_; registers are 32-bit words, so the byte offset in the address is not read"

[[allow]]
what = "unread_input"
names = ["cmd_data[63]", "cmd_data[62]", "cmd_data[61]", "cmd_data[60]", "cmd_data[59]", "cmd_data[58]", "cmd_data[57]", "cmd_data[56]", "cmd_data[55]", "cmd_data[54]", "cmd_data[53]", "cmd_data[52]", "cmd_data[51]", "cmd_data[50]", "cmd_data[49]", "cmd_data[48]", "cmd_data[47]", "cmd_data[46]", "cmd_data[45]", "cmd_data[44]", "cmd_data[43]", "cmd_data[42]", "cmd_data[41]", "cmd_data[40]", "cmd_data[39]", "cmd_data[38]", "cmd_data[37]", "cmd_data[36]", "mv_data[126]", "mv_data[125]", "mv_data[124]", "mv_data[123]", "mv_data[122]", "mv_data[121]", "mv_data[120]", "mv_data[119]", "mv_data[118]", "mv_data[117]", "mv_data[116]"]
reason = "command bits 63:36 are zero in every command type, and no regular, GPM or affine motion beat uses bits 126:116, so neither is stored"

# asynchronous resets, each into a two-flop synchronizer on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the core reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1_q"]
modes = ["func"]
reason = "reg_rst_n is asynchronous and enters the register reset synchronizer on reg_clk"

# test mode bypasses both synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan"]
reason = "with test_mode high the reset pins reach the registers directly; the tester holds them steady through each capture"
