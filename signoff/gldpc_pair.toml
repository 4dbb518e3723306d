# ------------------------------------------------------------------------------
# gldpc_pair.toml : sign-off configuration of the two-instance top
# ------------------------------------------------------------------------------
include = "signoff/gldpc_pair.limits.toml"
design  = "designs/gldpc_pair.json"

# The top's own cells, all added in layout, as planned in *gldpc_dec
# Specification*, section 13.2
cells   = 700

# Both clocks come from one source, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/gldpc_pair/synth.v"
odb   = "build/flow/gldpc_pair/final.odb"
gds   = "build/flow/gldpc_pair/final.gds"

# One Liberty view a corner, the late one, which the command reads for min
# and max analysis alike. The early views are timed at the seam by
# make seam-timing.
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

# Bumps: the feed points below are written by flow/pair_2_pdn.tcl
# (reports/power_sources.toml of the pair's build) and copied here. The rails
# sit in a checkerboard of 16 um pads, and each bump is fed at four points
# 4 um apart on every M9 strap of its rail that lies wholly under its pad.
# 19 x 6 bumps, 30.0 um pitch, 16.0 um pads, feeds 4.0 um apart
[power]
sources.VDD = [
  ["M9", 5.580, 5.940],
  ["M9", 5.580, 9.940],
  ["M9", 5.580, 13.940],
  ["M9", 5.580, 17.940],
  ["M9", 12.060, 5.940],
  ["M9", 12.060, 9.940],
  ["M9", 12.060, 13.940],
  ["M9", 12.060, 17.940],
  ["M9", 63.900, 5.940],
  ["M9", 63.900, 9.940],
  ["M9", 63.900, 13.940],
  ["M9", 63.900, 17.940],
  ["M9", 70.380, 5.940],
  ["M9", 70.380, 9.940],
  ["M9", 70.380, 13.940],
  ["M9", 70.380, 17.940],
  ["M9", 122.220, 5.940],
  ["M9", 122.220, 9.940],
  ["M9", 122.220, 13.940],
  ["M9", 122.220, 17.940],
  ["M9", 128.700, 5.940],
  ["M9", 128.700, 9.940],
  ["M9", 128.700, 13.940],
  ["M9", 128.700, 17.940],
  ["M9", 135.180, 5.940],
  ["M9", 135.180, 9.940],
  ["M9", 135.180, 13.940],
  ["M9", 135.180, 17.940],
  ["M9", 187.020, 5.940],
  ["M9", 187.020, 9.940],
  ["M9", 187.020, 13.940],
  ["M9", 187.020, 17.940],
  ["M9", 193.500, 5.940],
  ["M9", 193.500, 9.940],
  ["M9", 193.500, 13.940],
  ["M9", 193.500, 17.940],
  ["M9", 245.340, 5.940],
  ["M9", 245.340, 9.940],
  ["M9", 245.340, 13.940],
  ["M9", 245.340, 17.940],
  ["M9", 251.820, 5.940],
  ["M9", 251.820, 9.940],
  ["M9", 251.820, 13.940],
  ["M9", 251.820, 17.940],
  ["M9", 303.660, 5.940],
  ["M9", 303.660, 9.940],
  ["M9", 303.660, 13.940],
  ["M9", 303.660, 17.940],
  ["M9", 310.140, 5.940],
  ["M9", 310.140, 9.940],
  ["M9", 310.140, 13.940],
  ["M9", 310.140, 17.940],
  ["M9", 361.980, 5.940],
  ["M9", 361.980, 9.940],
  ["M9", 361.980, 13.940],
  ["M9", 361.980, 17.940],
  ["M9", 368.460, 5.940],
  ["M9", 368.460, 9.940],
  ["M9", 368.460, 13.940],
  ["M9", 368.460, 17.940],
  ["M9", 374.940, 5.940],
  ["M9", 374.940, 9.940],
  ["M9", 374.940, 13.940],
  ["M9", 374.940, 17.940],
  ["M9", 426.780, 5.940],
  ["M9", 426.780, 9.940],
  ["M9", 426.780, 13.940],
  ["M9", 426.780, 17.940],
  ["M9", 433.260, 5.940],
  ["M9", 433.260, 9.940],
  ["M9", 433.260, 13.940],
  ["M9", 433.260, 17.940],
  ["M9", 485.100, 5.940],
  ["M9", 485.100, 9.940],
  ["M9", 485.100, 13.940],
  ["M9", 485.100, 17.940],
  ["M9", 491.580, 5.940],
  ["M9", 491.580, 9.940],
  ["M9", 491.580, 13.940],
  ["M9", 491.580, 17.940],
  ["M9", 543.420, 5.940],
  ["M9", 543.420, 9.940],
  ["M9", 543.420, 13.940],
  ["M9", 543.420, 17.940],
  ["M9", 549.900, 5.940],
  ["M9", 549.900, 9.940],
  ["M9", 549.900, 13.940],
  ["M9", 549.900, 17.940],
  ["M9", 31.500, 35.940],
  ["M9", 31.500, 39.940],
  ["M9", 31.500, 43.940],
  ["M9", 31.500, 47.940],
  ["M9", 37.980, 35.940],
  ["M9", 37.980, 39.940],
  ["M9", 37.980, 43.940],
  ["M9", 37.980, 47.940],
  ["M9", 44.460, 35.940],
  ["M9", 44.460, 39.940],
  ["M9", 44.460, 43.940],
  ["M9", 44.460, 47.940],
  ["M9", 96.300, 35.940],
  ["M9", 96.300, 39.940],
  ["M9", 96.300, 43.940],
  ["M9", 96.300, 47.940],
  ["M9", 102.780, 35.940],
  ["M9", 102.780, 39.940],
  ["M9", 102.780, 43.940],
  ["M9", 102.780, 47.940],
  ["M9", 154.620, 35.940],
  ["M9", 154.620, 39.940],
  ["M9", 154.620, 43.940],
  ["M9", 154.620, 47.940],
  ["M9", 161.100, 35.940],
  ["M9", 161.100, 39.940],
  ["M9", 161.100, 43.940],
  ["M9", 161.100, 47.940],
  ["M9", 212.940, 35.940],
  ["M9", 212.940, 39.940],
  ["M9", 212.940, 43.940],
  ["M9", 212.940, 47.940],
  ["M9", 219.420, 35.940],
  ["M9", 219.420, 39.940],
  ["M9", 219.420, 43.940],
  ["M9", 219.420, 47.940],
  ["M9", 271.260, 35.940],
  ["M9", 271.260, 39.940],
  ["M9", 271.260, 43.940],
  ["M9", 271.260, 47.940],
  ["M9", 277.740, 35.940],
  ["M9", 277.740, 39.940],
  ["M9", 277.740, 43.940],
  ["M9", 277.740, 47.940],
  ["M9", 284.220, 35.940],
  ["M9", 284.220, 39.940],
  ["M9", 284.220, 43.940],
  ["M9", 284.220, 47.940],
  ["M9", 336.060, 35.940],
  ["M9", 336.060, 39.940],
  ["M9", 336.060, 43.940],
  ["M9", 336.060, 47.940],
  ["M9", 342.540, 35.940],
  ["M9", 342.540, 39.940],
  ["M9", 342.540, 43.940],
  ["M9", 342.540, 47.940],
  ["M9", 394.380, 35.940],
  ["M9", 394.380, 39.940],
  ["M9", 394.380, 43.940],
  ["M9", 394.380, 47.940],
  ["M9", 400.860, 35.940],
  ["M9", 400.860, 39.940],
  ["M9", 400.860, 43.940],
  ["M9", 400.860, 47.940],
  ["M9", 452.700, 35.940],
  ["M9", 452.700, 39.940],
  ["M9", 452.700, 43.940],
  ["M9", 452.700, 47.940],
  ["M9", 459.180, 35.940],
  ["M9", 459.180, 39.940],
  ["M9", 459.180, 43.940],
  ["M9", 459.180, 47.940],
  ["M9", 517.500, 35.940],
  ["M9", 517.500, 39.940],
  ["M9", 517.500, 43.940],
  ["M9", 517.500, 47.940],
  ["M9", 523.980, 35.940],
  ["M9", 523.980, 39.940],
  ["M9", 523.980, 43.940],
  ["M9", 523.980, 47.940],
  ["M9", 5.580, 65.940],
  ["M9", 5.580, 69.940],
  ["M9", 5.580, 73.940],
  ["M9", 5.580, 77.940],
  ["M9", 12.060, 65.940],
  ["M9", 12.060, 69.940],
  ["M9", 12.060, 73.940],
  ["M9", 12.060, 77.940],
  ["M9", 63.900, 65.940],
  ["M9", 63.900, 69.940],
  ["M9", 63.900, 73.940],
  ["M9", 63.900, 77.940],
  ["M9", 70.380, 65.940],
  ["M9", 70.380, 69.940],
  ["M9", 70.380, 73.940],
  ["M9", 70.380, 77.940],
  ["M9", 122.220, 65.940],
  ["M9", 122.220, 69.940],
  ["M9", 122.220, 73.940],
  ["M9", 122.220, 77.940],
  ["M9", 128.700, 65.940],
  ["M9", 128.700, 69.940],
  ["M9", 128.700, 73.940],
  ["M9", 128.700, 77.940],
  ["M9", 135.180, 65.940],
  ["M9", 135.180, 69.940],
  ["M9", 135.180, 73.940],
  ["M9", 135.180, 77.940],
  ["M9", 187.020, 65.940],
  ["M9", 187.020, 69.940],
  ["M9", 187.020, 73.940],
  ["M9", 187.020, 77.940],
  ["M9", 193.500, 65.940],
  ["M9", 193.500, 69.940],
  ["M9", 193.500, 73.940],
  ["M9", 193.500, 77.940],
  ["M9", 245.340, 65.940],
  ["M9", 245.340, 69.940],
  ["M9", 245.340, 73.940],
  ["M9", 245.340, 77.940],
  ["M9", 251.820, 65.940],
  ["M9", 251.820, 69.940],
  ["M9", 251.820, 73.940],
  ["M9", 251.820, 77.940],
  ["M9", 303.660, 65.940],
  ["M9", 303.660, 69.940],
  ["M9", 303.660, 73.940],
  ["M9", 303.660, 77.940],
  ["M9", 310.140, 65.940],
  ["M9", 310.140, 69.940],
  ["M9", 310.140, 73.940],
  ["M9", 310.140, 77.940],
  ["M9", 361.980, 65.940],
  ["M9", 361.980, 69.940],
  ["M9", 361.980, 73.940],
  ["M9", 361.980, 77.940],
  ["M9", 368.460, 65.940],
  ["M9", 368.460, 69.940],
  ["M9", 368.460, 73.940],
  ["M9", 368.460, 77.940],
  ["M9", 374.940, 65.940],
  ["M9", 374.940, 69.940],
  ["M9", 374.940, 73.940],
  ["M9", 374.940, 77.940],
  ["M9", 426.780, 65.940],
  ["M9", 426.780, 69.940],
  ["M9", 426.780, 73.940],
  ["M9", 426.780, 77.940],
  ["M9", 433.260, 65.940],
  ["M9", 433.260, 69.940],
  ["M9", 433.260, 73.940],
  ["M9", 433.260, 77.940],
  ["M9", 485.100, 65.940],
  ["M9", 485.100, 69.940],
  ["M9", 485.100, 73.940],
  ["M9", 485.100, 77.940],
  ["M9", 491.580, 65.940],
  ["M9", 491.580, 69.940],
  ["M9", 491.580, 73.940],
  ["M9", 491.580, 77.940],
  ["M9", 543.420, 65.940],
  ["M9", 543.420, 69.940],
  ["M9", 543.420, 73.940],
  ["M9", 543.420, 77.940],
  ["M9", 549.900, 65.940],
  ["M9", 549.900, 69.940],
  ["M9", 549.900, 73.940],
  ["M9", 549.900, 77.940],
  ["M9", 31.500, 95.940],
  ["M9", 31.500, 99.940],
  ["M9", 31.500, 103.940],
  ["M9", 31.500, 107.940],
  ["M9", 37.980, 95.940],
  ["M9", 37.980, 99.940],
  ["M9", 37.980, 103.940],
  ["M9", 37.980, 107.940],
  ["M9", 44.460, 95.940],
  ["M9", 44.460, 99.940],
  ["M9", 44.460, 103.940],
  ["M9", 44.460, 107.940],
  ["M9", 96.300, 95.940],
  ["M9", 96.300, 99.940],
  ["M9", 96.300, 103.940],
  ["M9", 96.300, 107.940],
  ["M9", 102.780, 95.940],
  ["M9", 102.780, 99.940],
  ["M9", 102.780, 103.940],
  ["M9", 102.780, 107.940],
  ["M9", 154.620, 95.940],
  ["M9", 154.620, 99.940],
  ["M9", 154.620, 103.940],
  ["M9", 154.620, 107.940],
  ["M9", 161.100, 95.940],
  ["M9", 161.100, 99.940],
  ["M9", 161.100, 103.940],
  ["M9", 161.100, 107.940],
  ["M9", 212.940, 95.940],
  ["M9", 212.940, 99.940],
  ["M9", 212.940, 103.940],
  ["M9", 212.940, 107.940],
  ["M9", 219.420, 95.940],
  ["M9", 219.420, 99.940],
  ["M9", 219.420, 103.940],
  ["M9", 219.420, 107.940],
  ["M9", 271.260, 95.940],
  ["M9", 271.260, 99.940],
  ["M9", 271.260, 103.940],
  ["M9", 271.260, 107.940],
  ["M9", 277.740, 95.940],
  ["M9", 277.740, 99.940],
  ["M9", 277.740, 103.940],
  ["M9", 277.740, 107.940],
  ["M9", 284.220, 95.940],
  ["M9", 284.220, 99.940],
  ["M9", 284.220, 103.940],
  ["M9", 284.220, 107.940],
  ["M9", 336.060, 95.940],
  ["M9", 336.060, 99.940],
  ["M9", 336.060, 103.940],
  ["M9", 336.060, 107.940],
  ["M9", 342.540, 95.940],
  ["M9", 342.540, 99.940],
  ["M9", 342.540, 103.940],
  ["M9", 342.540, 107.940],
  ["M9", 394.380, 95.940],
  ["M9", 394.380, 99.940],
  ["M9", 394.380, 103.940],
  ["M9", 394.380, 107.940],
  ["M9", 400.860, 95.940],
  ["M9", 400.860, 99.940],
  ["M9", 400.860, 103.940],
  ["M9", 400.860, 107.940],
  ["M9", 452.700, 95.940],
  ["M9", 452.700, 99.940],
  ["M9", 452.700, 103.940],
  ["M9", 452.700, 107.940],
  ["M9", 459.180, 95.940],
  ["M9", 459.180, 99.940],
  ["M9", 459.180, 103.940],
  ["M9", 459.180, 107.940],
  ["M9", 517.500, 95.940],
  ["M9", 517.500, 99.940],
  ["M9", 517.500, 103.940],
  ["M9", 517.500, 107.940],
  ["M9", 523.980, 95.940],
  ["M9", 523.980, 99.940],
  ["M9", 523.980, 103.940],
  ["M9", 523.980, 107.940],
  ["M9", 5.580, 125.940],
  ["M9", 5.580, 129.940],
  ["M9", 5.580, 133.940],
  ["M9", 5.580, 137.940],
  ["M9", 12.060, 125.940],
  ["M9", 12.060, 129.940],
  ["M9", 12.060, 133.940],
  ["M9", 12.060, 137.940],
  ["M9", 63.900, 125.940],
  ["M9", 63.900, 129.940],
  ["M9", 63.900, 133.940],
  ["M9", 63.900, 137.940],
  ["M9", 70.380, 125.940],
  ["M9", 70.380, 129.940],
  ["M9", 70.380, 133.940],
  ["M9", 70.380, 137.940],
  ["M9", 122.220, 125.940],
  ["M9", 122.220, 129.940],
  ["M9", 122.220, 133.940],
  ["M9", 122.220, 137.940],
  ["M9", 128.700, 125.940],
  ["M9", 128.700, 129.940],
  ["M9", 128.700, 133.940],
  ["M9", 128.700, 137.940],
  ["M9", 135.180, 125.940],
  ["M9", 135.180, 129.940],
  ["M9", 135.180, 133.940],
  ["M9", 135.180, 137.940],
  ["M9", 187.020, 125.940],
  ["M9", 187.020, 129.940],
  ["M9", 187.020, 133.940],
  ["M9", 187.020, 137.940],
  ["M9", 193.500, 125.940],
  ["M9", 193.500, 129.940],
  ["M9", 193.500, 133.940],
  ["M9", 193.500, 137.940],
  ["M9", 245.340, 125.940],
  ["M9", 245.340, 129.940],
  ["M9", 245.340, 133.940],
  ["M9", 245.340, 137.940],
  ["M9", 251.820, 125.940],
  ["M9", 251.820, 129.940],
  ["M9", 251.820, 133.940],
  ["M9", 251.820, 137.940],
  ["M9", 303.660, 125.940],
  ["M9", 303.660, 129.940],
  ["M9", 303.660, 133.940],
  ["M9", 303.660, 137.940],
  ["M9", 310.140, 125.940],
  ["M9", 310.140, 129.940],
  ["M9", 310.140, 133.940],
  ["M9", 310.140, 137.940],
  ["M9", 361.980, 125.940],
  ["M9", 361.980, 129.940],
  ["M9", 361.980, 133.940],
  ["M9", 361.980, 137.940],
  ["M9", 368.460, 125.940],
  ["M9", 368.460, 129.940],
  ["M9", 368.460, 133.940],
  ["M9", 368.460, 137.940],
  ["M9", 374.940, 125.940],
  ["M9", 374.940, 129.940],
  ["M9", 374.940, 133.940],
  ["M9", 374.940, 137.940],
  ["M9", 426.780, 125.940],
  ["M9", 426.780, 129.940],
  ["M9", 426.780, 133.940],
  ["M9", 426.780, 137.940],
  ["M9", 433.260, 125.940],
  ["M9", 433.260, 129.940],
  ["M9", 433.260, 133.940],
  ["M9", 433.260, 137.940],
  ["M9", 485.100, 125.940],
  ["M9", 485.100, 129.940],
  ["M9", 485.100, 133.940],
  ["M9", 485.100, 137.940],
  ["M9", 491.580, 125.940],
  ["M9", 491.580, 129.940],
  ["M9", 491.580, 133.940],
  ["M9", 491.580, 137.940],
  ["M9", 543.420, 125.940],
  ["M9", 543.420, 129.940],
  ["M9", 543.420, 133.940],
  ["M9", 543.420, 137.940],
  ["M9", 549.900, 125.940],
  ["M9", 549.900, 129.940],
  ["M9", 549.900, 133.940],
  ["M9", 549.900, 137.940],
  ["M9", 31.500, 155.940],
  ["M9", 31.500, 159.940],
  ["M9", 31.500, 163.940],
  ["M9", 31.500, 167.940],
  ["M9", 37.980, 155.940],
  ["M9", 37.980, 159.940],
  ["M9", 37.980, 163.940],
  ["M9", 37.980, 167.940],
  ["M9", 44.460, 155.940],
  ["M9", 44.460, 159.940],
  ["M9", 44.460, 163.940],
  ["M9", 44.460, 167.940],
  ["M9", 96.300, 155.940],
  ["M9", 96.300, 159.940],
  ["M9", 96.300, 163.940],
  ["M9", 96.300, 167.940],
  ["M9", 102.780, 155.940],
  ["M9", 102.780, 159.940],
  ["M9", 102.780, 163.940],
  ["M9", 102.780, 167.940],
  ["M9", 154.620, 155.940],
  ["M9", 154.620, 159.940],
  ["M9", 154.620, 163.940],
  ["M9", 154.620, 167.940],
  ["M9", 161.100, 155.940],
  ["M9", 161.100, 159.940],
  ["M9", 161.100, 163.940],
  ["M9", 161.100, 167.940],
  ["M9", 212.940, 155.940],
  ["M9", 212.940, 159.940],
  ["M9", 212.940, 163.940],
  ["M9", 212.940, 167.940],
  ["M9", 219.420, 155.940],
  ["M9", 219.420, 159.940],
  ["M9", 219.420, 163.940],
  ["M9", 219.420, 167.940],
  ["M9", 271.260, 155.940],
  ["M9", 271.260, 159.940],
  ["M9", 271.260, 163.940],
  ["M9", 271.260, 167.940],
  ["M9", 277.740, 155.940],
  ["M9", 277.740, 159.940],
  ["M9", 277.740, 163.940],
  ["M9", 277.740, 167.940],
  ["M9", 284.220, 155.940],
  ["M9", 284.220, 159.940],
  ["M9", 284.220, 163.940],
  ["M9", 284.220, 167.940],
  ["M9", 336.060, 155.940],
  ["M9", 336.060, 159.940],
  ["M9", 336.060, 163.940],
  ["M9", 336.060, 167.940],
  ["M9", 342.540, 155.940],
  ["M9", 342.540, 159.940],
  ["M9", 342.540, 163.940],
  ["M9", 342.540, 167.940],
  ["M9", 394.380, 155.940],
  ["M9", 394.380, 159.940],
  ["M9", 394.380, 163.940],
  ["M9", 394.380, 167.940],
  ["M9", 400.860, 155.940],
  ["M9", 400.860, 159.940],
  ["M9", 400.860, 163.940],
  ["M9", 400.860, 167.940],
  ["M9", 452.700, 155.940],
  ["M9", 452.700, 159.940],
  ["M9", 452.700, 163.940],
  ["M9", 452.700, 167.940],
  ["M9", 459.180, 155.940],
  ["M9", 459.180, 159.940],
  ["M9", 459.180, 163.940],
  ["M9", 459.180, 167.940],
  ["M9", 517.500, 155.940],
  ["M9", 517.500, 159.940],
  ["M9", 517.500, 163.940],
  ["M9", 517.500, 167.940],
  ["M9", 523.980, 155.940],
  ["M9", 523.980, 159.940],
  ["M9", 523.980, 163.940],
  ["M9", 523.980, 167.940],
]
sources.VSS = [
  ["M9", 34.740, 5.940],
  ["M9", 34.740, 9.940],
  ["M9", 34.740, 13.940],
  ["M9", 34.740, 17.940],
  ["M9", 41.220, 5.940],
  ["M9", 41.220, 9.940],
  ["M9", 41.220, 13.940],
  ["M9", 41.220, 17.940],
  ["M9", 93.060, 5.940],
  ["M9", 93.060, 9.940],
  ["M9", 93.060, 13.940],
  ["M9", 93.060, 17.940],
  ["M9", 99.540, 5.940],
  ["M9", 99.540, 9.940],
  ["M9", 99.540, 13.940],
  ["M9", 99.540, 17.940],
  ["M9", 151.380, 5.940],
  ["M9", 151.380, 9.940],
  ["M9", 151.380, 13.940],
  ["M9", 151.380, 17.940],
  ["M9", 157.860, 5.940],
  ["M9", 157.860, 9.940],
  ["M9", 157.860, 13.940],
  ["M9", 157.860, 17.940],
  ["M9", 164.340, 5.940],
  ["M9", 164.340, 9.940],
  ["M9", 164.340, 13.940],
  ["M9", 164.340, 17.940],
  ["M9", 216.180, 5.940],
  ["M9", 216.180, 9.940],
  ["M9", 216.180, 13.940],
  ["M9", 216.180, 17.940],
  ["M9", 222.660, 5.940],
  ["M9", 222.660, 9.940],
  ["M9", 222.660, 13.940],
  ["M9", 222.660, 17.940],
  ["M9", 274.500, 5.940],
  ["M9", 274.500, 9.940],
  ["M9", 274.500, 13.940],
  ["M9", 274.500, 17.940],
  ["M9", 280.980, 5.940],
  ["M9", 280.980, 9.940],
  ["M9", 280.980, 13.940],
  ["M9", 280.980, 17.940],
  ["M9", 332.820, 5.940],
  ["M9", 332.820, 9.940],
  ["M9", 332.820, 13.940],
  ["M9", 332.820, 17.940],
  ["M9", 339.300, 5.940],
  ["M9", 339.300, 9.940],
  ["M9", 339.300, 13.940],
  ["M9", 339.300, 17.940],
  ["M9", 397.620, 5.940],
  ["M9", 397.620, 9.940],
  ["M9", 397.620, 13.940],
  ["M9", 397.620, 17.940],
  ["M9", 404.100, 5.940],
  ["M9", 404.100, 9.940],
  ["M9", 404.100, 13.940],
  ["M9", 404.100, 17.940],
  ["M9", 455.940, 5.940],
  ["M9", 455.940, 9.940],
  ["M9", 455.940, 13.940],
  ["M9", 455.940, 17.940],
  ["M9", 462.420, 5.940],
  ["M9", 462.420, 9.940],
  ["M9", 462.420, 13.940],
  ["M9", 462.420, 17.940],
  ["M9", 514.260, 5.940],
  ["M9", 514.260, 9.940],
  ["M9", 514.260, 13.940],
  ["M9", 514.260, 17.940],
  ["M9", 520.740, 5.940],
  ["M9", 520.740, 9.940],
  ["M9", 520.740, 13.940],
  ["M9", 520.740, 17.940],
  ["M9", 2.340, 35.940],
  ["M9", 2.340, 39.940],
  ["M9", 2.340, 43.940],
  ["M9", 2.340, 47.940],
  ["M9", 8.820, 35.940],
  ["M9", 8.820, 39.940],
  ["M9", 8.820, 43.940],
  ["M9", 8.820, 47.940],
  ["M9", 67.140, 35.940],
  ["M9", 67.140, 39.940],
  ["M9", 67.140, 43.940],
  ["M9", 67.140, 47.940],
  ["M9", 73.620, 35.940],
  ["M9", 73.620, 39.940],
  ["M9", 73.620, 43.940],
  ["M9", 73.620, 47.940],
  ["M9", 125.460, 35.940],
  ["M9", 125.460, 39.940],
  ["M9", 125.460, 43.940],
  ["M9", 125.460, 47.940],
  ["M9", 131.940, 35.940],
  ["M9", 131.940, 39.940],
  ["M9", 131.940, 43.940],
  ["M9", 131.940, 47.940],
  ["M9", 183.780, 35.940],
  ["M9", 183.780, 39.940],
  ["M9", 183.780, 43.940],
  ["M9", 183.780, 47.940],
  ["M9", 190.260, 35.940],
  ["M9", 190.260, 39.940],
  ["M9", 190.260, 43.940],
  ["M9", 190.260, 47.940],
  ["M9", 242.100, 35.940],
  ["M9", 242.100, 39.940],
  ["M9", 242.100, 43.940],
  ["M9", 242.100, 47.940],
  ["M9", 248.580, 35.940],
  ["M9", 248.580, 39.940],
  ["M9", 248.580, 43.940],
  ["M9", 248.580, 47.940],
  ["M9", 255.060, 35.940],
  ["M9", 255.060, 39.940],
  ["M9", 255.060, 43.940],
  ["M9", 255.060, 47.940],
  ["M9", 306.900, 35.940],
  ["M9", 306.900, 39.940],
  ["M9", 306.900, 43.940],
  ["M9", 306.900, 47.940],
  ["M9", 313.380, 35.940],
  ["M9", 313.380, 39.940],
  ["M9", 313.380, 43.940],
  ["M9", 313.380, 47.940],
  ["M9", 365.220, 35.940],
  ["M9", 365.220, 39.940],
  ["M9", 365.220, 43.940],
  ["M9", 365.220, 47.940],
  ["M9", 371.700, 35.940],
  ["M9", 371.700, 39.940],
  ["M9", 371.700, 43.940],
  ["M9", 371.700, 47.940],
  ["M9", 423.540, 35.940],
  ["M9", 423.540, 39.940],
  ["M9", 423.540, 43.940],
  ["M9", 423.540, 47.940],
  ["M9", 430.020, 35.940],
  ["M9", 430.020, 39.940],
  ["M9", 430.020, 43.940],
  ["M9", 430.020, 47.940],
  ["M9", 481.860, 35.940],
  ["M9", 481.860, 39.940],
  ["M9", 481.860, 43.940],
  ["M9", 481.860, 47.940],
  ["M9", 488.340, 35.940],
  ["M9", 488.340, 39.940],
  ["M9", 488.340, 43.940],
  ["M9", 488.340, 47.940],
  ["M9", 494.820, 35.940],
  ["M9", 494.820, 39.940],
  ["M9", 494.820, 43.940],
  ["M9", 494.820, 47.940],
  ["M9", 546.660, 35.940],
  ["M9", 546.660, 39.940],
  ["M9", 546.660, 43.940],
  ["M9", 546.660, 47.940],
  ["M9", 553.140, 35.940],
  ["M9", 553.140, 39.940],
  ["M9", 553.140, 43.940],
  ["M9", 553.140, 47.940],
  ["M9", 34.740, 65.940],
  ["M9", 34.740, 69.940],
  ["M9", 34.740, 73.940],
  ["M9", 34.740, 77.940],
  ["M9", 41.220, 65.940],
  ["M9", 41.220, 69.940],
  ["M9", 41.220, 73.940],
  ["M9", 41.220, 77.940],
  ["M9", 93.060, 65.940],
  ["M9", 93.060, 69.940],
  ["M9", 93.060, 73.940],
  ["M9", 93.060, 77.940],
  ["M9", 99.540, 65.940],
  ["M9", 99.540, 69.940],
  ["M9", 99.540, 73.940],
  ["M9", 99.540, 77.940],
  ["M9", 151.380, 65.940],
  ["M9", 151.380, 69.940],
  ["M9", 151.380, 73.940],
  ["M9", 151.380, 77.940],
  ["M9", 157.860, 65.940],
  ["M9", 157.860, 69.940],
  ["M9", 157.860, 73.940],
  ["M9", 157.860, 77.940],
  ["M9", 164.340, 65.940],
  ["M9", 164.340, 69.940],
  ["M9", 164.340, 73.940],
  ["M9", 164.340, 77.940],
  ["M9", 216.180, 65.940],
  ["M9", 216.180, 69.940],
  ["M9", 216.180, 73.940],
  ["M9", 216.180, 77.940],
  ["M9", 222.660, 65.940],
  ["M9", 222.660, 69.940],
  ["M9", 222.660, 73.940],
  ["M9", 222.660, 77.940],
  ["M9", 274.500, 65.940],
  ["M9", 274.500, 69.940],
  ["M9", 274.500, 73.940],
  ["M9", 274.500, 77.940],
  ["M9", 280.980, 65.940],
  ["M9", 280.980, 69.940],
  ["M9", 280.980, 73.940],
  ["M9", 280.980, 77.940],
  ["M9", 332.820, 65.940],
  ["M9", 332.820, 69.940],
  ["M9", 332.820, 73.940],
  ["M9", 332.820, 77.940],
  ["M9", 339.300, 65.940],
  ["M9", 339.300, 69.940],
  ["M9", 339.300, 73.940],
  ["M9", 339.300, 77.940],
  ["M9", 397.620, 65.940],
  ["M9", 397.620, 69.940],
  ["M9", 397.620, 73.940],
  ["M9", 397.620, 77.940],
  ["M9", 404.100, 65.940],
  ["M9", 404.100, 69.940],
  ["M9", 404.100, 73.940],
  ["M9", 404.100, 77.940],
  ["M9", 455.940, 65.940],
  ["M9", 455.940, 69.940],
  ["M9", 455.940, 73.940],
  ["M9", 455.940, 77.940],
  ["M9", 462.420, 65.940],
  ["M9", 462.420, 69.940],
  ["M9", 462.420, 73.940],
  ["M9", 462.420, 77.940],
  ["M9", 514.260, 65.940],
  ["M9", 514.260, 69.940],
  ["M9", 514.260, 73.940],
  ["M9", 514.260, 77.940],
  ["M9", 520.740, 65.940],
  ["M9", 520.740, 69.940],
  ["M9", 520.740, 73.940],
  ["M9", 520.740, 77.940],
  ["M9", 2.340, 95.940],
  ["M9", 2.340, 99.940],
  ["M9", 2.340, 103.940],
  ["M9", 2.340, 107.940],
  ["M9", 8.820, 95.940],
  ["M9", 8.820, 99.940],
  ["M9", 8.820, 103.940],
  ["M9", 8.820, 107.940],
  ["M9", 67.140, 95.940],
  ["M9", 67.140, 99.940],
  ["M9", 67.140, 103.940],
  ["M9", 67.140, 107.940],
  ["M9", 73.620, 95.940],
  ["M9", 73.620, 99.940],
  ["M9", 73.620, 103.940],
  ["M9", 73.620, 107.940],
  ["M9", 125.460, 95.940],
  ["M9", 125.460, 99.940],
  ["M9", 125.460, 103.940],
  ["M9", 125.460, 107.940],
  ["M9", 131.940, 95.940],
  ["M9", 131.940, 99.940],
  ["M9", 131.940, 103.940],
  ["M9", 131.940, 107.940],
  ["M9", 183.780, 95.940],
  ["M9", 183.780, 99.940],
  ["M9", 183.780, 103.940],
  ["M9", 183.780, 107.940],
  ["M9", 190.260, 95.940],
  ["M9", 190.260, 99.940],
  ["M9", 190.260, 103.940],
  ["M9", 190.260, 107.940],
  ["M9", 242.100, 95.940],
  ["M9", 242.100, 99.940],
  ["M9", 242.100, 103.940],
  ["M9", 242.100, 107.940],
  ["M9", 248.580, 95.940],
  ["M9", 248.580, 99.940],
  ["M9", 248.580, 103.940],
  ["M9", 248.580, 107.940],
  ["M9", 255.060, 95.940],
  ["M9", 255.060, 99.940],
  ["M9", 255.060, 103.940],
  ["M9", 255.060, 107.940],
  ["M9", 306.900, 95.940],
  ["M9", 306.900, 99.940],
  ["M9", 306.900, 103.940],
  ["M9", 306.900, 107.940],
  ["M9", 313.380, 95.940],
  ["M9", 313.380, 99.940],
  ["M9", 313.380, 103.940],
  ["M9", 313.380, 107.940],
  ["M9", 365.220, 95.940],
  ["M9", 365.220, 99.940],
  ["M9", 365.220, 103.940],
  ["M9", 365.220, 107.940],
  ["M9", 371.700, 95.940],
  ["M9", 371.700, 99.940],
  ["M9", 371.700, 103.940],
  ["M9", 371.700, 107.940],
  ["M9", 423.540, 95.940],
  ["M9", 423.540, 99.940],
  ["M9", 423.540, 103.940],
  ["M9", 423.540, 107.940],
  ["M9", 430.020, 95.940],
  ["M9", 430.020, 99.940],
  ["M9", 430.020, 103.940],
  ["M9", 430.020, 107.940],
  ["M9", 481.860, 95.940],
  ["M9", 481.860, 99.940],
  ["M9", 481.860, 103.940],
  ["M9", 481.860, 107.940],
  ["M9", 488.340, 95.940],
  ["M9", 488.340, 99.940],
  ["M9", 488.340, 103.940],
  ["M9", 488.340, 107.940],
  ["M9", 494.820, 95.940],
  ["M9", 494.820, 99.940],
  ["M9", 494.820, 103.940],
  ["M9", 494.820, 107.940],
  ["M9", 546.660, 95.940],
  ["M9", 546.660, 99.940],
  ["M9", 546.660, 103.940],
  ["M9", 546.660, 107.940],
  ["M9", 553.140, 95.940],
  ["M9", 553.140, 99.940],
  ["M9", 553.140, 103.940],
  ["M9", 553.140, 107.940],
  ["M9", 34.740, 125.940],
  ["M9", 34.740, 129.940],
  ["M9", 34.740, 133.940],
  ["M9", 34.740, 137.940],
  ["M9", 41.220, 125.940],
  ["M9", 41.220, 129.940],
  ["M9", 41.220, 133.940],
  ["M9", 41.220, 137.940],
  ["M9", 93.060, 125.940],
  ["M9", 93.060, 129.940],
  ["M9", 93.060, 133.940],
  ["M9", 93.060, 137.940],
  ["M9", 99.540, 125.940],
  ["M9", 99.540, 129.940],
  ["M9", 99.540, 133.940],
  ["M9", 99.540, 137.940],
  ["M9", 151.380, 125.940],
  ["M9", 151.380, 129.940],
  ["M9", 151.380, 133.940],
  ["M9", 151.380, 137.940],
  ["M9", 157.860, 125.940],
  ["M9", 157.860, 129.940],
  ["M9", 157.860, 133.940],
  ["M9", 157.860, 137.940],
  ["M9", 164.340, 125.940],
  ["M9", 164.340, 129.940],
  ["M9", 164.340, 133.940],
  ["M9", 164.340, 137.940],
  ["M9", 216.180, 125.940],
  ["M9", 216.180, 129.940],
  ["M9", 216.180, 133.940],
  ["M9", 216.180, 137.940],
  ["M9", 222.660, 125.940],
  ["M9", 222.660, 129.940],
  ["M9", 222.660, 133.940],
  ["M9", 222.660, 137.940],
  ["M9", 274.500, 125.940],
  ["M9", 274.500, 129.940],
  ["M9", 274.500, 133.940],
  ["M9", 274.500, 137.940],
  ["M9", 280.980, 125.940],
  ["M9", 280.980, 129.940],
  ["M9", 280.980, 133.940],
  ["M9", 280.980, 137.940],
  ["M9", 332.820, 125.940],
  ["M9", 332.820, 129.940],
  ["M9", 332.820, 133.940],
  ["M9", 332.820, 137.940],
  ["M9", 339.300, 125.940],
  ["M9", 339.300, 129.940],
  ["M9", 339.300, 133.940],
  ["M9", 339.300, 137.940],
  ["M9", 397.620, 125.940],
  ["M9", 397.620, 129.940],
  ["M9", 397.620, 133.940],
  ["M9", 397.620, 137.940],
  ["M9", 404.100, 125.940],
  ["M9", 404.100, 129.940],
  ["M9", 404.100, 133.940],
  ["M9", 404.100, 137.940],
  ["M9", 455.940, 125.940],
  ["M9", 455.940, 129.940],
  ["M9", 455.940, 133.940],
  ["M9", 455.940, 137.940],
  ["M9", 462.420, 125.940],
  ["M9", 462.420, 129.940],
  ["M9", 462.420, 133.940],
  ["M9", 462.420, 137.940],
  ["M9", 514.260, 125.940],
  ["M9", 514.260, 129.940],
  ["M9", 514.260, 133.940],
  ["M9", 514.260, 137.940],
  ["M9", 520.740, 125.940],
  ["M9", 520.740, 129.940],
  ["M9", 520.740, 133.940],
  ["M9", 520.740, 137.940],
  ["M9", 2.340, 155.940],
  ["M9", 2.340, 159.940],
  ["M9", 2.340, 163.940],
  ["M9", 2.340, 167.940],
  ["M9", 8.820, 155.940],
  ["M9", 8.820, 159.940],
  ["M9", 8.820, 163.940],
  ["M9", 8.820, 167.940],
  ["M9", 67.140, 155.940],
  ["M9", 67.140, 159.940],
  ["M9", 67.140, 163.940],
  ["M9", 67.140, 167.940],
  ["M9", 73.620, 155.940],
  ["M9", 73.620, 159.940],
  ["M9", 73.620, 163.940],
  ["M9", 73.620, 167.940],
  ["M9", 125.460, 155.940],
  ["M9", 125.460, 159.940],
  ["M9", 125.460, 163.940],
  ["M9", 125.460, 167.940],
  ["M9", 131.940, 155.940],
  ["M9", 131.940, 159.940],
  ["M9", 131.940, 163.940],
  ["M9", 131.940, 167.940],
  ["M9", 183.780, 155.940],
  ["M9", 183.780, 159.940],
  ["M9", 183.780, 163.940],
  ["M9", 183.780, 167.940],
  ["M9", 190.260, 155.940],
  ["M9", 190.260, 159.940],
  ["M9", 190.260, 163.940],
  ["M9", 190.260, 167.940],
  ["M9", 242.100, 155.940],
  ["M9", 242.100, 159.940],
  ["M9", 242.100, 163.940],
  ["M9", 242.100, 167.940],
  ["M9", 248.580, 155.940],
  ["M9", 248.580, 159.940],
  ["M9", 248.580, 163.940],
  ["M9", 248.580, 167.940],
  ["M9", 255.060, 155.940],
  ["M9", 255.060, 159.940],
  ["M9", 255.060, 163.940],
  ["M9", 255.060, 167.940],
  ["M9", 306.900, 155.940],
  ["M9", 306.900, 159.940],
  ["M9", 306.900, 163.940],
  ["M9", 306.900, 167.940],
  ["M9", 313.380, 155.940],
  ["M9", 313.380, 159.940],
  ["M9", 313.380, 163.940],
  ["M9", 313.380, 167.940],
  ["M9", 365.220, 155.940],
  ["M9", 365.220, 159.940],
  ["M9", 365.220, 163.940],
  ["M9", 365.220, 167.940],
  ["M9", 371.700, 155.940],
  ["M9", 371.700, 159.940],
  ["M9", 371.700, 163.940],
  ["M9", 371.700, 167.940],
  ["M9", 423.540, 155.940],
  ["M9", 423.540, 159.940],
  ["M9", 423.540, 163.940],
  ["M9", 423.540, 167.940],
  ["M9", 430.020, 155.940],
  ["M9", 430.020, 159.940],
  ["M9", 430.020, 163.940],
  ["M9", 430.020, 167.940],
  ["M9", 481.860, 155.940],
  ["M9", 481.860, 159.940],
  ["M9", 481.860, 163.940],
  ["M9", 481.860, 167.940],
  ["M9", 488.340, 155.940],
  ["M9", 488.340, 159.940],
  ["M9", 488.340, 163.940],
  ["M9", 488.340, 167.940],
  ["M9", 494.820, 155.940],
  ["M9", 494.820, 159.940],
  ["M9", 494.820, 163.940],
  ["M9", 494.820, 167.940],
  ["M9", 546.660, 155.940],
  ["M9", 546.660, 159.940],
  ["M9", 546.660, 163.940],
  ["M9", 546.660, 167.940],
  ["M9", 553.140, 155.940],
  ["M9", 553.140, 159.940],
  ["M9", 553.140, 163.940],
  ["M9", 553.140, 167.940],
]

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs into the hardened copies, each of which synchronizes them on both edges by two flops in its own domain, as the copy's own sign-off checks"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test mode takes the reset ports past each copy's synchronizers to its registers, and both are held inactive while shifting"
