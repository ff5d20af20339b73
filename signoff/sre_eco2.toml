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
    "scan_out[2]", "scan_out[3]", "scan_out[4]",
    # cells of the replaced cones left without loads and removed, as make check-eco2-changes lists them
    "load_slew35130", "load_slew35140", "load_slew35141", "load_slew35142", "load_slew35174", "load_slew35176",
    "load_slew35177", "load_slew35178", "load_slew35567", "load_slew35570", "load_slew35574", "load_slew35575",
    "load_slew35579", "load_slew35632", "load_slew35646", "load_slew35678", "load_slew35698", "load_slew65810",
    "rebuffer10000", "rebuffer10006", "rebuffer10008", "rebuffer10017", "rebuffer10021", "rebuffer10026",
    "rebuffer10030", "rebuffer10033", "rebuffer10039", "rebuffer10045", "rebuffer10051", "rebuffer10059",
    "rebuffer10073", "rebuffer10075", "rebuffer10096", "rebuffer10099", "rebuffer10103", "rebuffer10106",
    "rebuffer10107", "rebuffer10112", "rebuffer10114", "rebuffer10118", "rebuffer10121", "rebuffer10135",
    "rebuffer10136", "rebuffer10143", "rebuffer10157", "rebuffer10170", "rebuffer10181", "rebuffer10205",
    "rebuffer10218", "rebuffer10220", "rebuffer10227", "rebuffer10237", "rebuffer10238", "rebuffer10259",
    "rebuffer10261", "rebuffer10284", "rebuffer10287", "rebuffer10301", "rebuffer10309", "rebuffer10311",
    "rebuffer10322", "rebuffer10326", "rebuffer10355", "rebuffer10380", "rebuffer10382", "rebuffer10392",
    "rebuffer10397", "rebuffer10400", "rebuffer10422", "rebuffer10441", "rebuffer10513", "rebuffer10518",
    "rebuffer10541", "rebuffer10544", "rebuffer10561", "rebuffer10575", "rebuffer10593", "rebuffer10608",
    "rebuffer10624", "rebuffer10645", "rebuffer10651", "rebuffer10660", "rebuffer10676", "rebuffer10689",
    "rebuffer10716", "rebuffer10718", "rebuffer10748", "rebuffer10760", "rebuffer10775", "rebuffer10777",
    "rebuffer10787", "rebuffer10801", "rebuffer10806", "rebuffer10827", "rebuffer10839", "rebuffer10845",
    "rebuffer10856", "rebuffer10858", "rebuffer10866", "rebuffer10870", "rebuffer10872", "rebuffer10889",
    "rebuffer10901", "rebuffer10904", "rebuffer10921", "rebuffer10931", "rebuffer10938", "rebuffer10939",
    "rebuffer10951", "rebuffer10955", "rebuffer10962", "rebuffer10973", "rebuffer10997", "rebuffer11013",
    "rebuffer11019", "rebuffer11030", "rebuffer11039", "rebuffer11046", "rebuffer11055", "rebuffer11072",
    "rebuffer11079", "rebuffer11085", "rebuffer11095", "rebuffer11115", "rebuffer11122", "rebuffer11127",
    "rebuffer11129", "rebuffer11133", "rebuffer11138", "rebuffer11140", "rebuffer11152", "rebuffer11154",
    "rebuffer11160", "rebuffer11162", "rebuffer11172", "rebuffer11181", "rebuffer11193", "rebuffer11208",
    "rebuffer11219", "rebuffer11227", "rebuffer11247", "rebuffer11255", "rebuffer11257", "rebuffer11267",
    "rebuffer11278", "rebuffer11292", "rebuffer11305", "rebuffer11314", "rebuffer11316", "rebuffer11330",
    "rebuffer11342", "rebuffer11352", "rebuffer11356", "rebuffer11412", "rebuffer11420", "rebuffer11423",
    "rebuffer11435", "rebuffer11459", "rebuffer11472", "rebuffer11473", "rebuffer11477", "rebuffer11485",
    "rebuffer11495", "rebuffer11510", "rebuffer11513", "rebuffer11522", "rebuffer11524", "rebuffer11527",
    "rebuffer11535", "rebuffer11538", "rebuffer11546", "rebuffer23157", "rebuffer23158", "rebuffer23159",
    "rebuffer23162", "rebuffer23166", "rebuffer23167", "rebuffer23171", "rebuffer23177", "rebuffer23241",
    "rebuffer23243", "rebuffer23301", "rebuffer23306", "rebuffer23308", "rebuffer29599", "rebuffer29611",
    "rebuffer29613", "rebuffer29615", "rebuffer29630", "rebuffer29633", "rebuffer29639", "rebuffer29643",
    "rebuffer29649", "rebuffer29654", "rebuffer29658", "rebuffer29663", "rebuffer29664", "rebuffer29666",
    "rebuffer29669", "rebuffer29670", "rebuffer29671", "rebuffer29674", "rebuffer29675", "rebuffer29678",
    "rebuffer29682", "rebuffer29683", "rebuffer29686", "rebuffer29690", "rebuffer29691", "rebuffer29695",
    "rebuffer29704", "rebuffer29738", "rebuffer29742", "rebuffer29765", "rebuffer29856", "rebuffer29857",
    "rebuffer29869", "rebuffer29870", "rebuffer29872", "rebuffer29894", "rebuffer29896", "rebuffer29902",
    "rebuffer29903", "rebuffer29931", "rebuffer29966", "rebuffer30021", "rebuffer30029", "rebuffer30047",
    "rebuffer30061", "rebuffer30062", "rebuffer30067", "rebuffer30069", "rebuffer30071", "rebuffer30073",
    "rebuffer30079", "rebuffer30085", "rebuffer30088", "rebuffer30091", "rebuffer30096", "rebuffer30097",
    "rebuffer30098", "rebuffer30100", "rebuffer30107", "rebuffer30108", "rebuffer30114", "rebuffer30133",
    "rebuffer30142", "rebuffer30163", "rebuffer30164", "rebuffer30165", "rebuffer30175", "rebuffer30188",
    "rebuffer30192", "rebuffer30209", "rebuffer30214", "rebuffer30224", "rebuffer30322", "rebuffer30323",
    "rebuffer30345", "rebuffer30359", "rebuffer30365", "rebuffer30366", "rebuffer30379", "rebuffer30381",
    "rebuffer30389", "rebuffer30417", "rebuffer30426", "rebuffer36721", "rebuffer36722", "rebuffer36725",
    "rebuffer36726", "rebuffer36728", "rebuffer36729", "rebuffer36731", "rebuffer36732", "rebuffer36734",
    "rebuffer36735", "rebuffer36737", "rebuffer36738", "rebuffer36739", "rebuffer36741", "rebuffer36746",
    "rebuffer36758", "rebuffer36763", "rebuffer36781", "rebuffer36782", "rebuffer36783", "rebuffer36787",
    "rebuffer36796", "rebuffer36805", "rebuffer36810", "rebuffer36817", "rebuffer36827", "rebuffer36831",
    "rebuffer36833", "rebuffer36834", "rebuffer36838", "rebuffer36839", "rebuffer36840", "rebuffer36841",
    "rebuffer36844", "rebuffer36846", "rebuffer36854", "rebuffer36857", "rebuffer36860", "rebuffer36861",
    "rebuffer36895", "rebuffer36899", "rebuffer36900", "rebuffer36901", "rebuffer36903", "rebuffer36905",
    "rebuffer36906", "rebuffer38031", "rebuffer38037", "rebuffer42534", "rebuffer42535", "rebuffer42537",
    "rebuffer42538", "rebuffer42547", "rebuffer42548", "rebuffer42550", "rebuffer42552", "rebuffer42553",
    "rebuffer42554", "rebuffer42555", "rebuffer42558", "rebuffer42559", "rebuffer42562", "rebuffer42564",
    "rebuffer9932", "rebuffer9933", "rebuffer9934", "rebuffer9955", "rebuffer9962", "rebuffer9964", "rebuffer9971",
    "rebuffer9974", "rebuffer9978", "rebuffer9982", "rebuffer9987", "rebuffer9993", "u_front._06105_",
    "u_front._06116_", "u_front._06120_", "u_front._06124_", "u_front._06130_", "u_front._06380_",
    "u_front._06391_", "u_front._06405_", "u_front._06490_", "u_front._06495_", "u_front._06498_",
    "u_front._06520_", "u_front._06666_", "u_front._06667_", "u_front._06676_", "u_front._06679_",
    "u_front._06680_", "u_front._06711_", "u_front._06722_", "u_front._06760_", "u_front._06767_",
    "u_front._06778_", "u_front._06808_", "u_front._06811_", "u_front._06820_", "u_front._06823_",
    "u_front._06956_", "u_front._06981_", "u_front._06985_", "u_front._06990_", "u_front._07000_",
    "u_front._07019_", "u_front._07094_", "u_front._07097_", "u_front.u_ext0._005_", "u_front.u_ext0._006_",
    "u_front.u_ext0._007_", "u_front.u_ext3._002_", "u_regs._0929_", "u_regs._1067_"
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
