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
reason = "the flow swaps the flops for muxed-scan flops, stitches 16 chains after global placement and reorders each chain by clock gate and leaf net after the clock tree"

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

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access is answered OKAY, including unmapped addresses, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = [
  "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[6]", "s_axil_wdata[7]",
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]",
  "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
  "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
  "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
]
reason = "registers are word-aligned 32-bit words, so the two low address bits are ignored, and only CONTROL bits 0 to 5 and 8 and EVENTS bits 0 to 4 are writable, so no other write data or upper strobe is read"
