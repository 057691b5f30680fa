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

# The kit's timing with the specification's SRAM power (1.5 mW enabled,
# 0.1 mW disabled), written by scripts/make_power_views.py (make views)
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
lib   = { typical = "build/views/fakeram7_256x32.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { typical = "build/views/fakeregfile_128x64.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the first global placement"
