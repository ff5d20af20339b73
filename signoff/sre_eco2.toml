include = "signoff/sre.limits.toml"
name = "sre_eco2"
design = "design_eco2.json"

# the AXI4-Lite clock is the core clock divided by two outside the block, edge-aligned with it
related_clocks = [["core_clk", "lite_clk"]]

# the ECO's limits: hold uncertainty 10 ps on every clock in both modes, data transition 90 ps.
# The included limits already set max_slew_ns to the base's 0.120, which cannot be set twice, so the 90 ps limit
# stands in the ECO's SDC, to which the electrical check holds every pin.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.020]

# equivalence is proved against the synthesis of the patched RTL
[files]
synth = "build/eco2/synth/sre.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# the routed ECO database, as signed off
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = [
    # new flip-flops, on existing leaf nets of the clock tree
    "u_axil.request_wdata[20]*", "u_front.u_stripe.group_limit[*", "u_regs.cfg_ext_limit*",
    # endpoints whose function the stepping changes: extrinsic write data of bit-planes 0 to 3, DEC_CFG read data
    "u_front.u_ext0.u_ram", "u_front.u_ext1.u_ram", "u_front.u_ext2.u_ram", "u_front.u_ext3.u_ram",
    "u_regs.response_rdata[20]*",
    # scan chains that end in a new flip-flop
    "scan_out[1]", "scan_out[3]", "scan_out[4]",
    # cells of the replaced cones left without loads and removed, as make check-eco2-changes lists them
    "load_slew39472", "load_slew39493", "load_slew39494", "load_slew39761", "load_slew39763", "load_slew76691",
    "load_slew76697", "rebuffer10609", "rebuffer10629", "rebuffer10634", "rebuffer10664", "rebuffer10686",
    "rebuffer10712", "rebuffer10788", "rebuffer10795", "rebuffer10796", "rebuffer10809", "rebuffer10810",
    "rebuffer10826", "rebuffer10840", "rebuffer10853", "rebuffer10866", "rebuffer10871", "rebuffer10890",
    "rebuffer10892", "rebuffer10954", "rebuffer10977", "rebuffer10982", "rebuffer11009", "rebuffer11013",
    "rebuffer11022", "rebuffer11023", "rebuffer11025", "rebuffer11033", "rebuffer11036", "rebuffer11037",
    "rebuffer11047", "rebuffer11094", "rebuffer11133", "rebuffer11135", "rebuffer11148", "rebuffer11182",
    "rebuffer11219", "rebuffer11221", "rebuffer11246", "rebuffer11256", "rebuffer11293", "rebuffer11295",
    "rebuffer11315", "rebuffer11329", "rebuffer11343", "rebuffer11406", "rebuffer11443", "rebuffer11448",
    "rebuffer11457", "rebuffer11470", "rebuffer11478", "rebuffer11497", "rebuffer11540", "rebuffer11548",
    "rebuffer11563", "rebuffer11585", "rebuffer11589", "rebuffer11598", "rebuffer11600", "rebuffer11629",
    "rebuffer11633", "rebuffer11650", "rebuffer11719", "rebuffer11733", "rebuffer11735", "rebuffer11745",
    "rebuffer11757", "rebuffer11758", "rebuffer11763", "rebuffer11771", "rebuffer11791", "rebuffer11801",
    "rebuffer11847", "rebuffer11857", "rebuffer11886", "rebuffer11900", "rebuffer11907", "rebuffer11921",
    "rebuffer11931", "rebuffer11935", "rebuffer11940", "rebuffer11948", "rebuffer11954", "rebuffer11957",
    "rebuffer11968", "rebuffer11980", "rebuffer11997", "rebuffer12007", "rebuffer12019", "rebuffer12029",
    "rebuffer12040", "rebuffer12044", "rebuffer12053", "rebuffer12065", "rebuffer12068", "rebuffer12075",
    "rebuffer12079", "rebuffer12092", "rebuffer12101", "rebuffer12105", "rebuffer12118", "rebuffer12126",
    "rebuffer12128", "rebuffer12137", "rebuffer12139", "rebuffer25876", "rebuffer25883", "rebuffer25888",
    "rebuffer25889", "rebuffer25929", "rebuffer25979", "rebuffer25999", "rebuffer26007", "rebuffer26021",
    "rebuffer26086", "rebuffer26101", "rebuffer26103", "rebuffer26113", "rebuffer26141", "rebuffer26165",
    "rebuffer26173", "rebuffer26191", "rebuffer26193", "rebuffer26244", "rebuffer26265", "rebuffer26272",
    "rebuffer26331", "rebuffer26409", "rebuffer26411", "rebuffer26713", "rebuffer26746", "rebuffer26756",
    "rebuffer26775", "rebuffer26780", "rebuffer26791", "rebuffer26810", "rebuffer33941", "rebuffer33943",
    "rebuffer33945", "rebuffer33946", "rebuffer33951", "rebuffer33952", "rebuffer33953", "rebuffer33955",
    "rebuffer33956", "rebuffer33958", "rebuffer33960", "rebuffer33978", "rebuffer33979", "rebuffer33981",
    "rebuffer33987", "rebuffer33989", "rebuffer33992", "rebuffer33995", "rebuffer33996", "rebuffer33998",
    "rebuffer34000", "rebuffer34002", "rebuffer34007", "rebuffer34018", "rebuffer34021", "rebuffer34024",
    "rebuffer34033", "rebuffer34036", "rebuffer34038", "rebuffer34047", "rebuffer34050", "rebuffer34052",
    "rebuffer34054", "rebuffer34058", "rebuffer34059", "rebuffer34060", "rebuffer34061", "rebuffer46766",
    "rebuffer47152", "rebuffer47300", "u_front._05954_", "u_front._06334_", "u_front._06349_", "u_front._06360_",
    "u_front._06367_", "u_front._06370_", "u_front._06447_", "u_front._06457_", "u_front._06481_", "u_front._06595_",
    "u_front._06597_", "u_front._06603_", "u_front._06621_", "u_front._06726_", "u_front._06727_", "u_front._06731_",
    "u_front._06740_", "u_front._06746_", "u_front._06763_", "u_front._06804_", "u_front._06810_", "u_front._06845_",
    "u_front._06852_", "u_front._06874_", "u_front._07053_", "u_front._07092_", "u_front._07096_",
    "u_front.u_ext0._007_", "u_front.u_ext0._008_", "u_front.u_ext0._009_", "u_front.u_ext0._010_",
    "u_front.u_ext1._008_", "u_front.u_ext1._009_", "u_front.u_ext1._010_", "u_front.u_ext1._011_",
    "u_front.u_ext1._012_", "u_front.u_ext1._014_", "u_front.u_ext2._005_", "u_regs._1308_", "u_regs._1309_",
]
reason = "the functional ECO adds the limit's flip-flops on existing leaf clock nets and at the ends of scan chains, replaces the cones of the endpoints whose function changes, and removes the cells that the old cones leave without loads"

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
sdc = ["build/eco/sre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/sre_shift.sdc"]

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
module = "sre_ingest"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_llr_map"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_xpose_buffer"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "sre_front_sweep"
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
