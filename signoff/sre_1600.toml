include = "signoff/sre_1600.limits.toml"
name = "sre_1600"
design = "design_1600.json"

# the AXI4-Lite clock is the core clock divided by two outside the block, edge-aligned with it
related_clocks = [["core_clk", "lite_clk"]]

# equivalence is proved against the synthesis of the patched RTL at the grade's constraints
[files]
synth = "build/fast/synth/sre.v"
def = "build/fast/eco/final.def"
gds = "build/fast/eco/final.gds"

# the grade takes the released block's place in the controller's floorplan
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the kit's macros; the 64x256 one ships an empty stub, so the project's model stands in
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous; the core domain's synchronizer asserts with it and releases on core_clk"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
modes = ["func"]
reason = "the AXI4-Lite reset pin is asynchronous; the lite domain's synchronizer asserts with it and releases on lite_clk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "in shift mode both synchronizers run on scan_clk and still assert with their pins; they are on no chain"

# inputs that the interface specification leaves unread
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers sit at 4-byte aligned addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the protection type is accepted and ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_rd_tuser[3]", "s_axis_rd_tuser[4]", "s_axis_rd_tuser[5]", "s_axis_rd_tuser[6]", "s_axis_rd_tuser[7]"]
reason = "TUSER[7:3] of the read stream is ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[26]",
    "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "these bits are reserved in every writable register, and reserved bits ignore writes"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL ties the scan outputs low"

[[mode]]
name = "func"
sdc = ["build/fast/sre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/sre_shift.sdc"]

# mutants are drawn from the changed units and their neighbours; the units below are unchanged since release 1.0,
# whose sign-off drew its mutants over all of them
[[mutants.keep]]
module = "sre_clock_gate"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_sram_256x128"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_seq"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_llr_map"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_xpose_buffer"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_out"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_dec"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_em"
reason = "unchanged since release 1.0"
