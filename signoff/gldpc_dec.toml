# ------------------------------------------------------------------------------
# gldpc_dec.toml : sign-off configuration of the decoder block
# ------------------------------------------------------------------------------
include = "signoff/gldpc_dec.limits.toml"
design  = "designs/gldpc_dec.json"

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
