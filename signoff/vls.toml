# ============================================================================
# vls.toml : sign-off configuration of the vls block
# ============================================================================

include = "signoff/vls.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/synth.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vls_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vls_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vls_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the first global placement"
