# ============================================================================
# vls.toml : sign-off configuration of the vls block
# ============================================================================

include = "signoff/vls.limits.toml"
design  = "design.json"

# The timing audit of the routed block, 100,000 cells and 600,000 fillers,
# took about 65 minutes a mode and corner beside other runs
patience = 6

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
names  = ["hwdata[31]"]
reason = "no register has a writable bit 31; MAP_DATA's bit 31 is the parity that the block computes"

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
reason = "held from the request until its acknowledge, and taken by the core when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.xrdata"]
reason = "held from the core's acknowledge until the next request, and taken by the fabric when the synchronized acknowledge changes"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Bumps of each rail on a 50 um grid, on every second M9 strap of the rail.
# Both rails share the rows at y = 25 + 50 k, the VSS bumps 12.5 um east of
# the VDD ones, so that each rail has two rows in the 93.7 um of the south
# leg; with the VSS rows set 25 um up, the leg's north edge lay 44 um from
# the nearest VSS bump and dropped 2.9%. A bump's 16 um pad meets its strap
# over 14.4 um, given as five points.
[power]
sources.VDD = [
  ["M9", 18.66, 18.6], ["M9", 18.66, 21.8], ["M9", 18.66, 25.0], ["M9", 18.66, 28.2], ["M9", 18.66, 31.4],
  ["M9", 18.66, 68.6], ["M9", 18.66, 71.8], ["M9", 18.66, 75.0], ["M9", 18.66, 78.2], ["M9", 18.66, 81.4],
  ["M9", 18.66, 118.6], ["M9", 18.66, 121.8], ["M9", 18.66, 125.0], ["M9", 18.66, 128.2], ["M9", 18.66, 131.4],
  ["M9", 18.66, 168.6], ["M9", 18.66, 171.8], ["M9", 18.66, 175.0], ["M9", 18.66, 178.2], ["M9", 18.66, 181.4],
  ["M9", 68.66, 18.6], ["M9", 68.66, 21.8], ["M9", 68.66, 25.0], ["M9", 68.66, 28.2], ["M9", 68.66, 31.4],
  ["M9", 68.66, 68.6], ["M9", 68.66, 71.8], ["M9", 68.66, 75.0], ["M9", 68.66, 78.2], ["M9", 68.66, 81.4],
  ["M9", 68.66, 118.6], ["M9", 68.66, 121.8], ["M9", 68.66, 125.0], ["M9", 68.66, 128.2], ["M9", 68.66, 131.4],
  ["M9", 68.66, 168.6], ["M9", 68.66, 171.8], ["M9", 68.66, 175.0], ["M9", 68.66, 178.2], ["M9", 68.66, 181.4],
  ["M9", 118.66, 18.6], ["M9", 118.66, 21.8], ["M9", 118.66, 25.0], ["M9", 118.66, 28.2], ["M9", 118.66, 31.4],
  ["M9", 118.66, 68.6], ["M9", 118.66, 71.8], ["M9", 118.66, 75.0], ["M9", 118.66, 78.2], ["M9", 118.66, 81.4],
  ["M9", 118.66, 118.6], ["M9", 118.66, 121.8], ["M9", 118.66, 125.0], ["M9", 118.66, 128.2], ["M9", 118.66, 131.4],
  ["M9", 118.66, 168.6], ["M9", 118.66, 171.8], ["M9", 118.66, 175.0], ["M9", 118.66, 178.2], ["M9", 118.66, 181.4],
  ["M9", 168.66, 18.6], ["M9", 168.66, 21.8], ["M9", 168.66, 25.0], ["M9", 168.66, 28.2], ["M9", 168.66, 31.4],
  ["M9", 168.66, 68.6], ["M9", 168.66, 71.8], ["M9", 168.66, 75.0], ["M9", 168.66, 78.2], ["M9", 168.66, 81.4],
  ["M9", 218.66, 18.6], ["M9", 218.66, 21.8], ["M9", 218.66, 25.0], ["M9", 218.66, 28.2], ["M9", 218.66, 31.4],
  ["M9", 218.66, 68.6], ["M9", 218.66, 71.8], ["M9", 218.66, 75.0], ["M9", 218.66, 78.2], ["M9", 218.66, 81.4],
  ["M9", 268.66, 18.6], ["M9", 268.66, 21.8], ["M9", 268.66, 25.0], ["M9", 268.66, 28.2], ["M9", 268.66, 31.4],
  ["M9", 268.66, 68.6], ["M9", 268.66, 71.8], ["M9", 268.66, 75.0], ["M9", 268.66, 78.2], ["M9", 268.66, 81.4]]
sources.VSS = [
  ["M9", 31.16, 18.6], ["M9", 31.16, 21.8], ["M9", 31.16, 25.0], ["M9", 31.16, 28.2], ["M9", 31.16, 31.4],
  ["M9", 31.16, 68.6], ["M9", 31.16, 71.8], ["M9", 31.16, 75.0], ["M9", 31.16, 78.2], ["M9", 31.16, 81.4],
  ["M9", 31.16, 118.6], ["M9", 31.16, 121.8], ["M9", 31.16, 125.0], ["M9", 31.16, 128.2], ["M9", 31.16, 131.4],
  ["M9", 31.16, 168.6], ["M9", 31.16, 171.8], ["M9", 31.16, 175.0], ["M9", 31.16, 178.2], ["M9", 31.16, 181.4],
  ["M9", 81.16, 18.6], ["M9", 81.16, 21.8], ["M9", 81.16, 25.0], ["M9", 81.16, 28.2], ["M9", 81.16, 31.4],
  ["M9", 81.16, 68.6], ["M9", 81.16, 71.8], ["M9", 81.16, 75.0], ["M9", 81.16, 78.2], ["M9", 81.16, 81.4],
  ["M9", 81.16, 118.6], ["M9", 81.16, 121.8], ["M9", 81.16, 125.0], ["M9", 81.16, 128.2], ["M9", 81.16, 131.4],
  ["M9", 81.16, 168.6], ["M9", 81.16, 171.8], ["M9", 81.16, 175.0], ["M9", 81.16, 178.2], ["M9", 81.16, 181.4],
  ["M9", 131.16, 18.6], ["M9", 131.16, 21.8], ["M9", 131.16, 25.0], ["M9", 131.16, 28.2], ["M9", 131.16, 31.4],
  ["M9", 131.16, 68.6], ["M9", 131.16, 71.8], ["M9", 131.16, 75.0], ["M9", 131.16, 78.2], ["M9", 131.16, 81.4],
  ["M9", 131.16, 118.6], ["M9", 131.16, 121.8], ["M9", 131.16, 125.0], ["M9", 131.16, 128.2], ["M9", 131.16, 131.4],
  ["M9", 131.16, 168.6], ["M9", 131.16, 171.8], ["M9", 131.16, 175.0], ["M9", 131.16, 178.2], ["M9", 131.16, 181.4],
  ["M9", 181.16, 18.6], ["M9", 181.16, 21.8], ["M9", 181.16, 25.0], ["M9", 181.16, 28.2], ["M9", 181.16, 31.4],
  ["M9", 181.16, 68.6], ["M9", 181.16, 71.8], ["M9", 181.16, 75.0], ["M9", 181.16, 78.2], ["M9", 181.16, 81.4],
  ["M9", 231.16, 18.6], ["M9", 231.16, 21.8], ["M9", 231.16, 25.0], ["M9", 231.16, 28.2], ["M9", 231.16, 31.4],
  ["M9", 231.16, 68.6], ["M9", 231.16, 71.8], ["M9", 231.16, 75.0], ["M9", 231.16, 78.2], ["M9", 231.16, 81.4],
  ["M9", 281.16, 18.6], ["M9", 281.16, 21.8], ["M9", 281.16, 25.0], ["M9", 281.16, 28.2], ["M9", 281.16, 31.4],
  ["M9", 281.16, 68.6], ["M9", 281.16, 71.8], ["M9", 281.16, 75.0], ["M9", 281.16, 78.2], ["M9", 281.16, 81.4]]
