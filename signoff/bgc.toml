# ----------------------------------------------------------------------------
# bgc.toml  Sign-off configuration of the bgc block
# ----------------------------------------------------------------------------

include = ["signoff/bgc.limits.toml", "signoff/bgc_power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bgc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bgc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after placement"
