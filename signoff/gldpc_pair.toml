# ------------------------------------------------------------------------------
# gldpc_pair.toml : sign-off configuration of the two-instance top
# ------------------------------------------------------------------------------
include = "signoff/gldpc_pair.limits.toml"
design  = "designs/gldpc_pair.json"

# Both clocks come from one source, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/gldpc_pair/synth.v"
odb   = "build/flow/gldpc_pair/final.odb"
gds   = "build/flow/gldpc_pair/final.gds"

[[macro]]
name = "gldpc_dec"
lef  = "build/views/gldpc_dec.lef"
gds  = "build/flow/gldpc_dec/final.gds"
lib  = { slow = "build/views/gldpc_dec_ss.lib", typical = "build/views/gldpc_dec_tt.lib", fast = "build/views/gldpc_dec_ff.lib" }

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
sdc  = ["constraints/gldpc_pair.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gldpc_pair.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "each copy's scan chains are inserted in its own layout and joined copy to copy at the top"
