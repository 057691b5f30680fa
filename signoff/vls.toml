# ============================================================================
# vls.toml : sign-off configuration of the vls block
# ============================================================================

include = "signoff/vls.limits.toml"
design  = "design.json"

# Each tool's time-out is its base time multiplied by the patience. The
# routed block's timing audit searches from each of the 1,316 inputs that it
# reads twice a mode, once before and once after the path exceptions. Runs 11
# to 13 took up to 8.3 s a search on one thread, 2 x 1,316 x 8.3 s = 6.1
# hours, against a base time-out of one hour (at patience 2 it stopped at 120
# minutes, run 12), so patience 7 gives it seven hours. Run 14 searched about
# 25 inputs a minute and ended 2.5 hours into the run. The longest other runs,
# gate-level simulations of up to 17 minutes against a base of 20, stay far
# inside theirs.
patience = 7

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
          "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]",
          "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst",
          "hprot"]
reason = "the slave decodes word addresses [11:2] of its 4 KB window; bursts, protection and SEQ against NONSEQ change nothing in it"

[[allow]]
what   = "unread_input"
names  = ["hwdata[28]", "hwdata[31]"]
reason = "no register has a writable bit 28 or 31; MAP_DATA's bit 28 is the pending mark that only the conversion sequencer sets, and bit 31 the parity that the block computes"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Both resets are asserted and released through two flops of their own domain
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.meta"]
modes  = ["func", "mbist"]
reason = "core reset, synchronized on clk for assertion and release"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_rst_fab.meta"]
modes  = ["func", "mbist"]
reason = "fabric reset, synchronized on hclk for assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.xreq", "u_csr.xack"]
reason = "request and acknowledge levels of the fabric-to-core register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.fab_map_valid", "u_csr.map_valid"]
reason = "map_valid copy of each domain, reloaded from the other after a reset of its own domain alone"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.held", "u_rst_fab.held"]
reason = "each domain's reset state, read as a level by the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.xaddr", "u_ahb.xwdata", "u_ahb.xwrite"]
reason = "loaded before the request rises and held, with no reset, until the next transfer, and taken by the core when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.xrdata"]
reason = "loaded before the acknowledge rises and held, with no reset, until the next request, and taken by the fabric when the synchronized acknowledge changes"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# One bump array at a 50 um pitch, VDD and VSS alternating in both
# directions, the first VDD bump at (12.41, 25.0) um: 9 bumps of each rail
# over the L. Each 16 um pad lies midway between an M9 strap of each rail and
# meets its own rail's strap over 14.4 um, given as five points. The points
# below are written by scripts/bump_array.py --toml from flow/settings.tcl
# and the grid; make ir checks them against both.
[power]
sources.VDD = [
  ["M9", 15.535, 17.8], ["M9", 15.535, 21.4], ["M9", 15.535, 25.0], ["M9", 15.535, 28.6], ["M9", 15.535, 32.2],
  ["M9", 15.535, 117.8], ["M9", 15.535, 121.4], ["M9", 15.535, 125.0], ["M9", 15.535, 128.6], ["M9", 15.535, 132.2],
  ["M9", 65.535, 67.8], ["M9", 65.535, 71.4], ["M9", 65.535, 75.0], ["M9", 65.535, 78.6], ["M9", 65.535, 82.2],
  ["M9", 65.535, 167.8], ["M9", 65.535, 171.4], ["M9", 65.535, 175.0], ["M9", 65.535, 178.6], ["M9", 65.535, 182.2],
  ["M9", 115.535, 17.8], ["M9", 115.535, 21.4], ["M9", 115.535, 25.0], ["M9", 115.535, 28.6], ["M9", 115.535, 32.2],
  ["M9", 115.535, 117.8], ["M9", 115.535, 121.4], ["M9", 115.535, 125.0], ["M9", 115.535, 128.6], ["M9", 115.535, 132.2],
  ["M9", 165.535, 67.8], ["M9", 165.535, 71.4], ["M9", 165.535, 75.0], ["M9", 165.535, 78.6], ["M9", 165.535, 82.2],
  ["M9", 215.535, 17.8], ["M9", 215.535, 21.4], ["M9", 215.535, 25.0], ["M9", 215.535, 28.6], ["M9", 215.535, 32.2],
  ["M9", 265.535, 67.8], ["M9", 265.535, 71.4], ["M9", 265.535, 75.0], ["M9", 265.535, 78.6], ["M9", 265.535, 82.2]]
sources.VSS = [
  ["M9", 9.285, 67.8], ["M9", 9.285, 71.4], ["M9", 9.285, 75.0], ["M9", 9.285, 78.6], ["M9", 9.285, 82.2],
  ["M9", 9.285, 167.8], ["M9", 9.285, 171.4], ["M9", 9.285, 175.0], ["M9", 9.285, 178.6], ["M9", 9.285, 182.2],
  ["M9", 59.285, 17.8], ["M9", 59.285, 21.4], ["M9", 59.285, 25.0], ["M9", 59.285, 28.6], ["M9", 59.285, 32.2],
  ["M9", 59.285, 117.8], ["M9", 59.285, 121.4], ["M9", 59.285, 125.0], ["M9", 59.285, 128.6], ["M9", 59.285, 132.2],
  ["M9", 109.285, 67.8], ["M9", 109.285, 71.4], ["M9", 109.285, 75.0], ["M9", 109.285, 78.6], ["M9", 109.285, 82.2],
  ["M9", 109.285, 167.8], ["M9", 109.285, 171.4], ["M9", 109.285, 175.0], ["M9", 109.285, 178.6], ["M9", 109.285, 182.2],
  ["M9", 159.285, 17.8], ["M9", 159.285, 21.4], ["M9", 159.285, 25.0], ["M9", 159.285, 28.6], ["M9", 159.285, 32.2],
  ["M9", 209.285, 67.8], ["M9", 209.285, 71.4], ["M9", 209.285, 75.0], ["M9", 209.285, 78.6], ["M9", 209.285, 82.2],
  ["M9", 259.285, 17.8], ["M9", 259.285, 21.4], ["M9", 259.285, 25.0], ["M9", 259.285, 28.6], ["M9", 259.285, 32.2]]
