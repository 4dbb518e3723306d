# ------------------------------------------------------------------------------
# gldpc_dec.toml : sign-off configuration of the decoder block
# ------------------------------------------------------------------------------
include = "signoff/gldpc_dec.limits.toml"
design  = "designs/gldpc_dec.json"

# Both clocks come from one source, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/gldpc_dec/synth.v"
odb   = "build/flow/gldpc_dec/final.odb"
gds   = "build/flow/gldpc_dec/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/gldpc_dec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gldpc_dec.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for muxed-scan flops and stitches 16 chains after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized on both edges by two flops in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test mode takes the reset ports past the synchronizers to the registers, and both are held inactive while shifting"
