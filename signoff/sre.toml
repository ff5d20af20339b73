include = "signoff/sre.limits.toml"
design = "design.json"

# the AXI4-Lite clock is the core clock divided by two outside the block, edge-aligned with it
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/flow/synth/sre.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL ties the scan outputs low"

[[mode]]
name = "func"
sdc = ["constraints/sre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_shift.sdc"]
