# ===========================================================================
# pfn_slice.toml : sign-off configuration of the slice partition
# ===========================================================================

include = "signoff/pfn_slice.limits.toml"
design  = "designs/pfn_slice.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/pfn_slice/synth.v"
def   = "build/pfn_slice/final.def"
gds   = "build/pfn_slice/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfn_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfn_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/pfn_slice/bist.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# 65% of the clock outside and 35% inside, in every mode, as the slice's
# constraints derive. The driver is the top's port buffer, and the load is
# a short wire to a spine register.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after placement"

# The slice's reset enters through its own edge register, which is on a
# chain, so no reset bypass is needed inside the slice and scan_mode has no
# load there. The port stays so that every level has the same test ports.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice's reset is registered at its edge and needs no scan bypass, so scan_mode is kept only for a uniform test interface"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The peak window of the sustained workload, in slice 0. The top's M7
# straps cross the slice's M6 straps, which are its supply pins, and the
# feed points stand where they land, every 10.8 um along each M6 strap from
# 5.4 um. The lists are copied from build/pfn_slice/feed_points.txt, which
# the grid stage writes for the grid that it builds, and must follow it.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# The specification gives each SRAM 4 mW active and 0.2 mW idle. Sign-off
# adds the 4 mW to the power of the SRAM's Liberty model (about 3.9 mW over
# the peak window), so every SRAM counts at about 7.9 mW, accessed or not.
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 4.0
sources.VDD = [
  ["M6", 5.4, 5.400], ["M6", 16.2, 5.400], ["M6", 27.0, 5.400], ["M6", 37.8, 5.400],
  ["M6", 48.6, 5.400], ["M6", 59.4, 5.400], ["M6", 70.2, 5.400], ["M6", 81.0, 5.400],
  ["M6", 91.8, 5.400], ["M6", 102.6, 5.400], ["M6", 113.4, 5.400], ["M6", 124.2, 5.400],
  ["M6", 135.0, 5.400], ["M6", 145.8, 5.400], ["M6", 156.6, 5.400], ["M6", 167.4, 5.400],
  ["M6", 178.2, 5.400], ["M6", 189.0, 5.400], ["M6", 199.8, 5.400], ["M6", 210.6, 5.400],
  ["M6", 5.4, 10.800], ["M6", 16.2, 10.800], ["M6", 27.0, 10.800], ["M6", 37.8, 10.800],
  ["M6", 48.6, 10.800], ["M6", 59.4, 10.800], ["M6", 70.2, 10.800], ["M6", 81.0, 10.800],
  ["M6", 91.8, 10.800], ["M6", 102.6, 10.800], ["M6", 113.4, 10.800], ["M6", 124.2, 10.800],
  ["M6", 135.0, 10.800], ["M6", 145.8, 10.800], ["M6", 156.6, 10.800], ["M6", 167.4, 10.800],
  ["M6", 178.2, 10.800], ["M6", 189.0, 10.800], ["M6", 199.8, 10.800], ["M6", 210.6, 10.800],
  ["M6", 5.4, 16.200], ["M6", 16.2, 16.200], ["M6", 27.0, 16.200], ["M6", 37.8, 16.200],
  ["M6", 48.6, 16.200], ["M6", 59.4, 16.200], ["M6", 70.2, 16.200], ["M6", 81.0, 16.200],
  ["M6", 91.8, 16.200], ["M6", 102.6, 16.200], ["M6", 113.4, 16.200], ["M6", 124.2, 16.200],
  ["M6", 135.0, 16.200], ["M6", 145.8, 16.200], ["M6", 156.6, 16.200], ["M6", 167.4, 16.200],
  ["M6", 178.2, 16.200], ["M6", 189.0, 16.200], ["M6", 199.8, 16.200], ["M6", 210.6, 16.200],
  ["M6", 5.4, 21.600], ["M6", 16.2, 21.600], ["M6", 27.0, 21.600], ["M6", 37.8, 21.600],
  ["M6", 48.6, 21.600], ["M6", 59.4, 21.600], ["M6", 70.2, 21.600], ["M6", 81.0, 21.600],
  ["M6", 91.8, 21.600], ["M6", 102.6, 21.600], ["M6", 113.4, 21.600], ["M6", 124.2, 21.600],
  ["M6", 135.0, 21.600], ["M6", 145.8, 21.600], ["M6", 156.6, 21.600], ["M6", 167.4, 21.600],
  ["M6", 178.2, 21.600], ["M6", 189.0, 21.600], ["M6", 199.8, 21.600], ["M6", 210.6, 21.600],
  ["M6", 5.4, 27.000], ["M6", 16.2, 27.000], ["M6", 27.0, 27.000], ["M6", 37.8, 27.000],
  ["M6", 48.6, 27.000], ["M6", 59.4, 27.000], ["M6", 70.2, 27.000], ["M6", 81.0, 27.000],
  ["M6", 91.8, 27.000], ["M6", 102.6, 27.000], ["M6", 113.4, 27.000], ["M6", 124.2, 27.000],
  ["M6", 135.0, 27.000], ["M6", 145.8, 27.000], ["M6", 156.6, 27.000], ["M6", 167.4, 27.000],
  ["M6", 178.2, 27.000], ["M6", 189.0, 27.000], ["M6", 199.8, 27.000], ["M6", 210.6, 27.000],
  ["M6", 5.4, 32.400], ["M6", 16.2, 32.400], ["M6", 27.0, 32.400], ["M6", 37.8, 32.400],
  ["M6", 48.6, 32.400], ["M6", 59.4, 32.400], ["M6", 70.2, 32.400], ["M6", 81.0, 32.400],
  ["M6", 91.8, 32.400], ["M6", 102.6, 32.400], ["M6", 113.4, 32.400], ["M6", 124.2, 32.400],
  ["M6", 135.0, 32.400], ["M6", 145.8, 32.400], ["M6", 156.6, 32.400], ["M6", 167.4, 32.400],
  ["M6", 178.2, 32.400], ["M6", 189.0, 32.400], ["M6", 199.8, 32.400], ["M6", 210.6, 32.400],
  ["M6", 5.4, 37.800], ["M6", 16.2, 37.800], ["M6", 27.0, 37.800], ["M6", 37.8, 37.800],
  ["M6", 48.6, 37.800], ["M6", 59.4, 37.800], ["M6", 70.2, 37.800], ["M6", 81.0, 37.800],
  ["M6", 91.8, 37.800], ["M6", 102.6, 37.800], ["M6", 113.4, 37.800], ["M6", 124.2, 37.800],
  ["M6", 135.0, 37.800], ["M6", 145.8, 37.800], ["M6", 156.6, 37.800], ["M6", 167.4, 37.800],
  ["M6", 178.2, 37.800], ["M6", 189.0, 37.800], ["M6", 199.8, 37.800], ["M6", 210.6, 37.800],
  ["M6", 5.4, 43.200], ["M6", 16.2, 43.200], ["M6", 27.0, 43.200], ["M6", 37.8, 43.200],
  ["M6", 48.6, 43.200], ["M6", 59.4, 43.200], ["M6", 70.2, 43.200], ["M6", 81.0, 43.200],
  ["M6", 91.8, 43.200], ["M6", 102.6, 43.200], ["M6", 113.4, 43.200], ["M6", 124.2, 43.200],
  ["M6", 135.0, 43.200], ["M6", 145.8, 43.200], ["M6", 156.6, 43.200], ["M6", 167.4, 43.200],
  ["M6", 178.2, 43.200], ["M6", 189.0, 43.200], ["M6", 199.8, 43.200], ["M6", 210.6, 43.200],
  ["M6", 5.4, 48.600], ["M6", 16.2, 48.600], ["M6", 27.0, 48.600], ["M6", 37.8, 48.600],
  ["M6", 48.6, 48.600], ["M6", 59.4, 48.600], ["M6", 70.2, 48.600], ["M6", 81.0, 48.600],
  ["M6", 91.8, 48.600], ["M6", 102.6, 48.600], ["M6", 113.4, 48.600], ["M6", 124.2, 48.600],
  ["M6", 135.0, 48.600], ["M6", 145.8, 48.600], ["M6", 156.6, 48.600], ["M6", 167.4, 48.600],
  ["M6", 178.2, 48.600], ["M6", 189.0, 48.600], ["M6", 199.8, 48.600], ["M6", 210.6, 48.600],
  ["M6", 5.4, 54.000], ["M6", 16.2, 54.000], ["M6", 27.0, 54.000], ["M6", 37.8, 54.000],
  ["M6", 48.6, 54.000], ["M6", 59.4, 54.000], ["M6", 70.2, 54.000], ["M6", 81.0, 54.000],
  ["M6", 91.8, 54.000], ["M6", 102.6, 54.000], ["M6", 113.4, 54.000], ["M6", 124.2, 54.000],
  ["M6", 135.0, 54.000], ["M6", 145.8, 54.000], ["M6", 156.6, 54.000], ["M6", 167.4, 54.000],
  ["M6", 178.2, 54.000], ["M6", 189.0, 54.000], ["M6", 199.8, 54.000], ["M6", 210.6, 54.000],
  ["M6", 5.4, 59.400], ["M6", 16.2, 59.400], ["M6", 27.0, 59.400], ["M6", 37.8, 59.400],
  ["M6", 48.6, 59.400], ["M6", 59.4, 59.400], ["M6", 70.2, 59.400], ["M6", 81.0, 59.400],
  ["M6", 91.8, 59.400], ["M6", 102.6, 59.400], ["M6", 113.4, 59.400], ["M6", 124.2, 59.400],
  ["M6", 135.0, 59.400], ["M6", 145.8, 59.400], ["M6", 156.6, 59.400], ["M6", 167.4, 59.400],
  ["M6", 178.2, 59.400], ["M6", 189.0, 59.400], ["M6", 199.8, 59.400], ["M6", 210.6, 59.400],
  ["M6", 5.4, 64.800], ["M6", 16.2, 64.800], ["M6", 27.0, 64.800], ["M6", 37.8, 64.800],
  ["M6", 48.6, 64.800], ["M6", 59.4, 64.800], ["M6", 70.2, 64.800], ["M6", 81.0, 64.800],
  ["M6", 91.8, 64.800], ["M6", 102.6, 64.800], ["M6", 113.4, 64.800], ["M6", 124.2, 64.800],
  ["M6", 135.0, 64.800], ["M6", 145.8, 64.800], ["M6", 156.6, 64.800], ["M6", 167.4, 64.800],
  ["M6", 178.2, 64.800], ["M6", 189.0, 64.800], ["M6", 199.8, 64.800], ["M6", 210.6, 64.800],
  ["M6", 5.4, 70.200], ["M6", 16.2, 70.200], ["M6", 27.0, 70.200], ["M6", 37.8, 70.200],
  ["M6", 48.6, 70.200], ["M6", 59.4, 70.200], ["M6", 70.2, 70.200], ["M6", 81.0, 70.200],
  ["M6", 91.8, 70.200], ["M6", 102.6, 70.200], ["M6", 113.4, 70.200], ["M6", 124.2, 70.200],
  ["M6", 135.0, 70.200], ["M6", 145.8, 70.200], ["M6", 156.6, 70.200], ["M6", 167.4, 70.200],
  ["M6", 178.2, 70.200], ["M6", 189.0, 70.200], ["M6", 199.8, 70.200], ["M6", 210.6, 70.200],
  ["M6", 5.4, 75.600], ["M6", 16.2, 75.600], ["M6", 27.0, 75.600], ["M6", 37.8, 75.600],
  ["M6", 48.6, 75.600], ["M6", 59.4, 75.600], ["M6", 70.2, 75.600], ["M6", 81.0, 75.600],
  ["M6", 91.8, 75.600], ["M6", 102.6, 75.600], ["M6", 113.4, 75.600], ["M6", 124.2, 75.600],
  ["M6", 135.0, 75.600], ["M6", 145.8, 75.600], ["M6", 156.6, 75.600], ["M6", 167.4, 75.600],
  ["M6", 178.2, 75.600], ["M6", 189.0, 75.600], ["M6", 199.8, 75.600], ["M6", 210.6, 75.600],
  ["M6", 5.4, 81.000], ["M6", 16.2, 81.000], ["M6", 27.0, 81.000], ["M6", 37.8, 81.000],
  ["M6", 48.6, 81.000], ["M6", 59.4, 81.000], ["M6", 70.2, 81.000], ["M6", 81.0, 81.000],
  ["M6", 91.8, 81.000], ["M6", 102.6, 81.000], ["M6", 113.4, 81.000], ["M6", 124.2, 81.000],
  ["M6", 135.0, 81.000], ["M6", 145.8, 81.000], ["M6", 156.6, 81.000], ["M6", 167.4, 81.000],
  ["M6", 178.2, 81.000], ["M6", 189.0, 81.000], ["M6", 199.8, 81.000], ["M6", 210.6, 81.000],
  ["M6", 5.4, 86.400], ["M6", 16.2, 86.400], ["M6", 27.0, 86.400], ["M6", 37.8, 86.400],
  ["M6", 48.6, 86.400], ["M6", 59.4, 86.400], ["M6", 70.2, 86.400], ["M6", 81.0, 86.400],
  ["M6", 91.8, 86.400], ["M6", 102.6, 86.400], ["M6", 113.4, 86.400], ["M6", 124.2, 86.400],
  ["M6", 135.0, 86.400], ["M6", 145.8, 86.400], ["M6", 156.6, 86.400], ["M6", 167.4, 86.400],
  ["M6", 178.2, 86.400], ["M6", 189.0, 86.400], ["M6", 199.8, 86.400], ["M6", 210.6, 86.400],
  ["M6", 5.4, 91.800], ["M6", 16.2, 91.800], ["M6", 27.0, 91.800], ["M6", 37.8, 91.800],
  ["M6", 48.6, 91.800], ["M6", 59.4, 91.800], ["M6", 70.2, 91.800], ["M6", 81.0, 91.800],
  ["M6", 91.8, 91.800], ["M6", 102.6, 91.800], ["M6", 113.4, 91.800], ["M6", 124.2, 91.800],
  ["M6", 135.0, 91.800], ["M6", 145.8, 91.800], ["M6", 156.6, 91.800], ["M6", 167.4, 91.800],
  ["M6", 178.2, 91.800], ["M6", 189.0, 91.800], ["M6", 199.8, 91.800], ["M6", 210.6, 91.800],
  ["M6", 5.4, 97.200], ["M6", 16.2, 97.200], ["M6", 27.0, 97.200], ["M6", 37.8, 97.200],
  ["M6", 48.6, 97.200], ["M6", 59.4, 97.200], ["M6", 70.2, 97.200], ["M6", 81.0, 97.200],
  ["M6", 91.8, 97.200], ["M6", 102.6, 97.200], ["M6", 113.4, 97.200], ["M6", 124.2, 97.200],
  ["M6", 135.0, 97.200], ["M6", 145.8, 97.200], ["M6", 156.6, 97.200], ["M6", 167.4, 97.200],
  ["M6", 178.2, 97.200], ["M6", 189.0, 97.200], ["M6", 199.8, 97.200], ["M6", 210.6, 97.200],
  ["M6", 5.4, 102.600], ["M6", 16.2, 102.600], ["M6", 27.0, 102.600], ["M6", 37.8, 102.600],
  ["M6", 48.6, 102.600], ["M6", 59.4, 102.600], ["M6", 70.2, 102.600], ["M6", 81.0, 102.600],
  ["M6", 91.8, 102.600], ["M6", 102.6, 102.600], ["M6", 113.4, 102.600], ["M6", 124.2, 102.600],
  ["M6", 135.0, 102.600], ["M6", 145.8, 102.600], ["M6", 156.6, 102.600], ["M6", 167.4, 102.600],
  ["M6", 178.2, 102.600], ["M6", 189.0, 102.600], ["M6", 199.8, 102.600], ["M6", 210.6, 102.600],
  ["M6", 5.4, 108.000], ["M6", 16.2, 108.000], ["M6", 27.0, 108.000], ["M6", 37.8, 108.000],
  ["M6", 48.6, 108.000], ["M6", 59.4, 108.000], ["M6", 70.2, 108.000], ["M6", 81.0, 108.000],
  ["M6", 91.8, 108.000], ["M6", 102.6, 108.000], ["M6", 113.4, 108.000], ["M6", 124.2, 108.000],
  ["M6", 135.0, 108.000], ["M6", 145.8, 108.000], ["M6", 156.6, 108.000], ["M6", 167.4, 108.000],
  ["M6", 178.2, 108.000], ["M6", 189.0, 108.000], ["M6", 199.8, 108.000], ["M6", 210.6, 108.000],
  ["M6", 5.4, 113.400], ["M6", 16.2, 113.400], ["M6", 27.0, 113.400], ["M6", 37.8, 113.400],
  ["M6", 48.6, 113.400], ["M6", 59.4, 113.400], ["M6", 70.2, 113.400], ["M6", 81.0, 113.400],
  ["M6", 91.8, 113.400], ["M6", 102.6, 113.400], ["M6", 113.4, 113.400], ["M6", 124.2, 113.400],
  ["M6", 135.0, 113.400], ["M6", 145.8, 113.400], ["M6", 156.6, 113.400], ["M6", 167.4, 113.400],
  ["M6", 178.2, 113.400], ["M6", 189.0, 113.400], ["M6", 199.8, 113.400], ["M6", 210.6, 113.400],
  ["M6", 5.4, 118.800], ["M6", 16.2, 118.800], ["M6", 27.0, 118.800], ["M6", 37.8, 118.800],
  ["M6", 48.6, 118.800], ["M6", 59.4, 118.800], ["M6", 70.2, 118.800], ["M6", 81.0, 118.800],
  ["M6", 91.8, 118.800], ["M6", 102.6, 118.800], ["M6", 113.4, 118.800], ["M6", 124.2, 118.800],
  ["M6", 135.0, 118.800], ["M6", 145.8, 118.800], ["M6", 156.6, 118.800], ["M6", 167.4, 118.800],
  ["M6", 178.2, 118.800], ["M6", 189.0, 118.800], ["M6", 199.8, 118.800], ["M6", 210.6, 118.800],
  ["M6", 5.4, 124.200], ["M6", 16.2, 124.200], ["M6", 27.0, 124.200], ["M6", 37.8, 124.200],
  ["M6", 48.6, 124.200], ["M6", 59.4, 124.200], ["M6", 70.2, 124.200], ["M6", 81.0, 124.200],
  ["M6", 91.8, 124.200], ["M6", 102.6, 124.200], ["M6", 113.4, 124.200], ["M6", 124.2, 124.200],
  ["M6", 135.0, 124.200], ["M6", 145.8, 124.200], ["M6", 156.6, 124.200], ["M6", 167.4, 124.200],
  ["M6", 178.2, 124.200], ["M6", 189.0, 124.200], ["M6", 199.8, 124.200], ["M6", 210.6, 124.200],
  ["M6", 5.4, 129.600], ["M6", 16.2, 129.600], ["M6", 27.0, 129.600], ["M6", 37.8, 129.600],
  ["M6", 48.6, 129.600], ["M6", 59.4, 129.600], ["M6", 70.2, 129.600], ["M6", 81.0, 129.600],
  ["M6", 91.8, 129.600], ["M6", 102.6, 129.600], ["M6", 113.4, 129.600], ["M6", 124.2, 129.600],
  ["M6", 135.0, 129.600], ["M6", 145.8, 129.600], ["M6", 156.6, 129.600], ["M6", 167.4, 129.600],
  ["M6", 178.2, 129.600], ["M6", 189.0, 129.600], ["M6", 199.8, 129.600], ["M6", 210.6, 129.600],
  ["M6", 5.4, 135.000], ["M6", 16.2, 135.000], ["M6", 27.0, 135.000], ["M6", 37.8, 135.000],
  ["M6", 48.6, 135.000], ["M6", 59.4, 135.000], ["M6", 70.2, 135.000], ["M6", 81.0, 135.000],
  ["M6", 91.8, 135.000], ["M6", 102.6, 135.000], ["M6", 113.4, 135.000], ["M6", 124.2, 135.000],
  ["M6", 135.0, 135.000], ["M6", 145.8, 135.000], ["M6", 156.6, 135.000], ["M6", 167.4, 135.000],
  ["M6", 178.2, 135.000], ["M6", 189.0, 135.000], ["M6", 199.8, 135.000], ["M6", 210.6, 135.000],
  ["M6", 5.4, 140.400], ["M6", 16.2, 140.400], ["M6", 27.0, 140.400], ["M6", 37.8, 140.400],
  ["M6", 48.6, 140.400], ["M6", 59.4, 140.400], ["M6", 70.2, 140.400], ["M6", 81.0, 140.400],
  ["M6", 91.8, 140.400], ["M6", 102.6, 140.400], ["M6", 113.4, 140.400], ["M6", 124.2, 140.400],
  ["M6", 135.0, 140.400], ["M6", 145.8, 140.400], ["M6", 156.6, 140.400], ["M6", 167.4, 140.400],
  ["M6", 178.2, 140.400], ["M6", 189.0, 140.400], ["M6", 199.8, 140.400], ["M6", 210.6, 140.400],
  ["M6", 5.4, 145.800], ["M6", 16.2, 145.800], ["M6", 27.0, 145.800], ["M6", 37.8, 145.800],
  ["M6", 48.6, 145.800], ["M6", 59.4, 145.800], ["M6", 70.2, 145.800], ["M6", 81.0, 145.800],
  ["M6", 91.8, 145.800], ["M6", 102.6, 145.800], ["M6", 113.4, 145.800], ["M6", 124.2, 145.800],
  ["M6", 135.0, 145.800], ["M6", 145.8, 145.800], ["M6", 156.6, 145.800], ["M6", 167.4, 145.800],
  ["M6", 178.2, 145.800], ["M6", 189.0, 145.800], ["M6", 199.8, 145.800], ["M6", 210.6, 145.800],
  ["M6", 5.4, 151.200], ["M6", 16.2, 151.200], ["M6", 27.0, 151.200], ["M6", 37.8, 151.200],
  ["M6", 48.6, 151.200], ["M6", 59.4, 151.200], ["M6", 70.2, 151.200], ["M6", 81.0, 151.200],
  ["M6", 91.8, 151.200], ["M6", 102.6, 151.200], ["M6", 113.4, 151.200], ["M6", 124.2, 151.200],
  ["M6", 135.0, 151.200], ["M6", 145.8, 151.200], ["M6", 156.6, 151.200], ["M6", 167.4, 151.200],
  ["M6", 178.2, 151.200], ["M6", 189.0, 151.200], ["M6", 199.8, 151.200], ["M6", 210.6, 151.200],
]
sources.VSS = [
  ["M6", 5.4, 2.700], ["M6", 16.2, 2.700], ["M6", 27.0, 2.700], ["M6", 37.8, 2.700],
  ["M6", 48.6, 2.700], ["M6", 59.4, 2.700], ["M6", 70.2, 2.700], ["M6", 81.0, 2.700],
  ["M6", 91.8, 2.700], ["M6", 102.6, 2.700], ["M6", 113.4, 2.700], ["M6", 124.2, 2.700],
  ["M6", 135.0, 2.700], ["M6", 145.8, 2.700], ["M6", 156.6, 2.700], ["M6", 167.4, 2.700],
  ["M6", 178.2, 2.700], ["M6", 189.0, 2.700], ["M6", 199.8, 2.700], ["M6", 210.6, 2.700],
  ["M6", 5.4, 8.100], ["M6", 16.2, 8.100], ["M6", 27.0, 8.100], ["M6", 37.8, 8.100],
  ["M6", 48.6, 8.100], ["M6", 59.4, 8.100], ["M6", 70.2, 8.100], ["M6", 81.0, 8.100],
  ["M6", 91.8, 8.100], ["M6", 102.6, 8.100], ["M6", 113.4, 8.100], ["M6", 124.2, 8.100],
  ["M6", 135.0, 8.100], ["M6", 145.8, 8.100], ["M6", 156.6, 8.100], ["M6", 167.4, 8.100],
  ["M6", 178.2, 8.100], ["M6", 189.0, 8.100], ["M6", 199.8, 8.100], ["M6", 210.6, 8.100],
  ["M6", 5.4, 13.500], ["M6", 16.2, 13.500], ["M6", 27.0, 13.500], ["M6", 37.8, 13.500],
  ["M6", 48.6, 13.500], ["M6", 59.4, 13.500], ["M6", 70.2, 13.500], ["M6", 81.0, 13.500],
  ["M6", 91.8, 13.500], ["M6", 102.6, 13.500], ["M6", 113.4, 13.500], ["M6", 124.2, 13.500],
  ["M6", 135.0, 13.500], ["M6", 145.8, 13.500], ["M6", 156.6, 13.500], ["M6", 167.4, 13.500],
  ["M6", 178.2, 13.500], ["M6", 189.0, 13.500], ["M6", 199.8, 13.500], ["M6", 210.6, 13.500],
  ["M6", 5.4, 18.900], ["M6", 16.2, 18.900], ["M6", 27.0, 18.900], ["M6", 37.8, 18.900],
  ["M6", 48.6, 18.900], ["M6", 59.4, 18.900], ["M6", 70.2, 18.900], ["M6", 81.0, 18.900],
  ["M6", 91.8, 18.900], ["M6", 102.6, 18.900], ["M6", 113.4, 18.900], ["M6", 124.2, 18.900],
  ["M6", 135.0, 18.900], ["M6", 145.8, 18.900], ["M6", 156.6, 18.900], ["M6", 167.4, 18.900],
  ["M6", 178.2, 18.900], ["M6", 189.0, 18.900], ["M6", 199.8, 18.900], ["M6", 210.6, 18.900],
  ["M6", 5.4, 24.300], ["M6", 16.2, 24.300], ["M6", 27.0, 24.300], ["M6", 37.8, 24.300],
  ["M6", 48.6, 24.300], ["M6", 59.4, 24.300], ["M6", 70.2, 24.300], ["M6", 81.0, 24.300],
  ["M6", 91.8, 24.300], ["M6", 102.6, 24.300], ["M6", 113.4, 24.300], ["M6", 124.2, 24.300],
  ["M6", 135.0, 24.300], ["M6", 145.8, 24.300], ["M6", 156.6, 24.300], ["M6", 167.4, 24.300],
  ["M6", 178.2, 24.300], ["M6", 189.0, 24.300], ["M6", 199.8, 24.300], ["M6", 210.6, 24.300],
  ["M6", 5.4, 29.700], ["M6", 16.2, 29.700], ["M6", 27.0, 29.700], ["M6", 37.8, 29.700],
  ["M6", 48.6, 29.700], ["M6", 59.4, 29.700], ["M6", 70.2, 29.700], ["M6", 81.0, 29.700],
  ["M6", 91.8, 29.700], ["M6", 102.6, 29.700], ["M6", 113.4, 29.700], ["M6", 124.2, 29.700],
  ["M6", 135.0, 29.700], ["M6", 145.8, 29.700], ["M6", 156.6, 29.700], ["M6", 167.4, 29.700],
  ["M6", 178.2, 29.700], ["M6", 189.0, 29.700], ["M6", 199.8, 29.700], ["M6", 210.6, 29.700],
  ["M6", 5.4, 35.100], ["M6", 16.2, 35.100], ["M6", 27.0, 35.100], ["M6", 37.8, 35.100],
  ["M6", 48.6, 35.100], ["M6", 59.4, 35.100], ["M6", 70.2, 35.100], ["M6", 81.0, 35.100],
  ["M6", 91.8, 35.100], ["M6", 102.6, 35.100], ["M6", 113.4, 35.100], ["M6", 124.2, 35.100],
  ["M6", 135.0, 35.100], ["M6", 145.8, 35.100], ["M6", 156.6, 35.100], ["M6", 167.4, 35.100],
  ["M6", 178.2, 35.100], ["M6", 189.0, 35.100], ["M6", 199.8, 35.100], ["M6", 210.6, 35.100],
  ["M6", 5.4, 40.500], ["M6", 16.2, 40.500], ["M6", 27.0, 40.500], ["M6", 37.8, 40.500],
  ["M6", 48.6, 40.500], ["M6", 59.4, 40.500], ["M6", 70.2, 40.500], ["M6", 81.0, 40.500],
  ["M6", 91.8, 40.500], ["M6", 102.6, 40.500], ["M6", 113.4, 40.500], ["M6", 124.2, 40.500],
  ["M6", 135.0, 40.500], ["M6", 145.8, 40.500], ["M6", 156.6, 40.500], ["M6", 167.4, 40.500],
  ["M6", 178.2, 40.500], ["M6", 189.0, 40.500], ["M6", 199.8, 40.500], ["M6", 210.6, 40.500],
  ["M6", 5.4, 45.900], ["M6", 16.2, 45.900], ["M6", 27.0, 45.900], ["M6", 37.8, 45.900],
  ["M6", 48.6, 45.900], ["M6", 59.4, 45.900], ["M6", 70.2, 45.900], ["M6", 81.0, 45.900],
  ["M6", 91.8, 45.900], ["M6", 102.6, 45.900], ["M6", 113.4, 45.900], ["M6", 124.2, 45.900],
  ["M6", 135.0, 45.900], ["M6", 145.8, 45.900], ["M6", 156.6, 45.900], ["M6", 167.4, 45.900],
  ["M6", 178.2, 45.900], ["M6", 189.0, 45.900], ["M6", 199.8, 45.900], ["M6", 210.6, 45.900],
  ["M6", 5.4, 51.300], ["M6", 16.2, 51.300], ["M6", 27.0, 51.300], ["M6", 37.8, 51.300],
  ["M6", 48.6, 51.300], ["M6", 59.4, 51.300], ["M6", 70.2, 51.300], ["M6", 81.0, 51.300],
  ["M6", 91.8, 51.300], ["M6", 102.6, 51.300], ["M6", 113.4, 51.300], ["M6", 124.2, 51.300],
  ["M6", 135.0, 51.300], ["M6", 145.8, 51.300], ["M6", 156.6, 51.300], ["M6", 167.4, 51.300],
  ["M6", 178.2, 51.300], ["M6", 189.0, 51.300], ["M6", 199.8, 51.300], ["M6", 210.6, 51.300],
  ["M6", 5.4, 56.700], ["M6", 16.2, 56.700], ["M6", 27.0, 56.700], ["M6", 37.8, 56.700],
  ["M6", 48.6, 56.700], ["M6", 59.4, 56.700], ["M6", 70.2, 56.700], ["M6", 81.0, 56.700],
  ["M6", 91.8, 56.700], ["M6", 102.6, 56.700], ["M6", 113.4, 56.700], ["M6", 124.2, 56.700],
  ["M6", 135.0, 56.700], ["M6", 145.8, 56.700], ["M6", 156.6, 56.700], ["M6", 167.4, 56.700],
  ["M6", 178.2, 56.700], ["M6", 189.0, 56.700], ["M6", 199.8, 56.700], ["M6", 210.6, 56.700],
  ["M6", 5.4, 62.100], ["M6", 16.2, 62.100], ["M6", 27.0, 62.100], ["M6", 37.8, 62.100],
  ["M6", 48.6, 62.100], ["M6", 59.4, 62.100], ["M6", 70.2, 62.100], ["M6", 81.0, 62.100],
  ["M6", 91.8, 62.100], ["M6", 102.6, 62.100], ["M6", 113.4, 62.100], ["M6", 124.2, 62.100],
  ["M6", 135.0, 62.100], ["M6", 145.8, 62.100], ["M6", 156.6, 62.100], ["M6", 167.4, 62.100],
  ["M6", 178.2, 62.100], ["M6", 189.0, 62.100], ["M6", 199.8, 62.100], ["M6", 210.6, 62.100],
  ["M6", 5.4, 67.500], ["M6", 16.2, 67.500], ["M6", 27.0, 67.500], ["M6", 37.8, 67.500],
  ["M6", 48.6, 67.500], ["M6", 59.4, 67.500], ["M6", 70.2, 67.500], ["M6", 81.0, 67.500],
  ["M6", 91.8, 67.500], ["M6", 102.6, 67.500], ["M6", 113.4, 67.500], ["M6", 124.2, 67.500],
  ["M6", 135.0, 67.500], ["M6", 145.8, 67.500], ["M6", 156.6, 67.500], ["M6", 167.4, 67.500],
  ["M6", 178.2, 67.500], ["M6", 189.0, 67.500], ["M6", 199.8, 67.500], ["M6", 210.6, 67.500],
  ["M6", 5.4, 72.900], ["M6", 16.2, 72.900], ["M6", 27.0, 72.900], ["M6", 37.8, 72.900],
  ["M6", 48.6, 72.900], ["M6", 59.4, 72.900], ["M6", 70.2, 72.900], ["M6", 81.0, 72.900],
  ["M6", 91.8, 72.900], ["M6", 102.6, 72.900], ["M6", 113.4, 72.900], ["M6", 124.2, 72.900],
  ["M6", 135.0, 72.900], ["M6", 145.8, 72.900], ["M6", 156.6, 72.900], ["M6", 167.4, 72.900],
  ["M6", 178.2, 72.900], ["M6", 189.0, 72.900], ["M6", 199.8, 72.900], ["M6", 210.6, 72.900],
  ["M6", 5.4, 78.300], ["M6", 16.2, 78.300], ["M6", 27.0, 78.300], ["M6", 37.8, 78.300],
  ["M6", 48.6, 78.300], ["M6", 59.4, 78.300], ["M6", 70.2, 78.300], ["M6", 81.0, 78.300],
  ["M6", 91.8, 78.300], ["M6", 102.6, 78.300], ["M6", 113.4, 78.300], ["M6", 124.2, 78.300],
  ["M6", 135.0, 78.300], ["M6", 145.8, 78.300], ["M6", 156.6, 78.300], ["M6", 167.4, 78.300],
  ["M6", 178.2, 78.300], ["M6", 189.0, 78.300], ["M6", 199.8, 78.300], ["M6", 210.6, 78.300],
  ["M6", 5.4, 83.700], ["M6", 16.2, 83.700], ["M6", 27.0, 83.700], ["M6", 37.8, 83.700],
  ["M6", 48.6, 83.700], ["M6", 59.4, 83.700], ["M6", 70.2, 83.700], ["M6", 81.0, 83.700],
  ["M6", 91.8, 83.700], ["M6", 102.6, 83.700], ["M6", 113.4, 83.700], ["M6", 124.2, 83.700],
  ["M6", 135.0, 83.700], ["M6", 145.8, 83.700], ["M6", 156.6, 83.700], ["M6", 167.4, 83.700],
  ["M6", 178.2, 83.700], ["M6", 189.0, 83.700], ["M6", 199.8, 83.700], ["M6", 210.6, 83.700],
  ["M6", 5.4, 89.100], ["M6", 16.2, 89.100], ["M6", 27.0, 89.100], ["M6", 37.8, 89.100],
  ["M6", 48.6, 89.100], ["M6", 59.4, 89.100], ["M6", 70.2, 89.100], ["M6", 81.0, 89.100],
  ["M6", 91.8, 89.100], ["M6", 102.6, 89.100], ["M6", 113.4, 89.100], ["M6", 124.2, 89.100],
  ["M6", 135.0, 89.100], ["M6", 145.8, 89.100], ["M6", 156.6, 89.100], ["M6", 167.4, 89.100],
  ["M6", 178.2, 89.100], ["M6", 189.0, 89.100], ["M6", 199.8, 89.100], ["M6", 210.6, 89.100],
  ["M6", 5.4, 94.500], ["M6", 16.2, 94.500], ["M6", 27.0, 94.500], ["M6", 37.8, 94.500],
  ["M6", 48.6, 94.500], ["M6", 59.4, 94.500], ["M6", 70.2, 94.500], ["M6", 81.0, 94.500],
  ["M6", 91.8, 94.500], ["M6", 102.6, 94.500], ["M6", 113.4, 94.500], ["M6", 124.2, 94.500],
  ["M6", 135.0, 94.500], ["M6", 145.8, 94.500], ["M6", 156.6, 94.500], ["M6", 167.4, 94.500],
  ["M6", 178.2, 94.500], ["M6", 189.0, 94.500], ["M6", 199.8, 94.500], ["M6", 210.6, 94.500],
  ["M6", 5.4, 99.900], ["M6", 16.2, 99.900], ["M6", 27.0, 99.900], ["M6", 37.8, 99.900],
  ["M6", 48.6, 99.900], ["M6", 59.4, 99.900], ["M6", 70.2, 99.900], ["M6", 81.0, 99.900],
  ["M6", 91.8, 99.900], ["M6", 102.6, 99.900], ["M6", 113.4, 99.900], ["M6", 124.2, 99.900],
  ["M6", 135.0, 99.900], ["M6", 145.8, 99.900], ["M6", 156.6, 99.900], ["M6", 167.4, 99.900],
  ["M6", 178.2, 99.900], ["M6", 189.0, 99.900], ["M6", 199.8, 99.900], ["M6", 210.6, 99.900],
  ["M6", 5.4, 105.300], ["M6", 16.2, 105.300], ["M6", 27.0, 105.300], ["M6", 37.8, 105.300],
  ["M6", 48.6, 105.300], ["M6", 59.4, 105.300], ["M6", 70.2, 105.300], ["M6", 81.0, 105.300],
  ["M6", 91.8, 105.300], ["M6", 102.6, 105.300], ["M6", 113.4, 105.300], ["M6", 124.2, 105.300],
  ["M6", 135.0, 105.300], ["M6", 145.8, 105.300], ["M6", 156.6, 105.300], ["M6", 167.4, 105.300],
  ["M6", 178.2, 105.300], ["M6", 189.0, 105.300], ["M6", 199.8, 105.300], ["M6", 210.6, 105.300],
  ["M6", 5.4, 110.700], ["M6", 16.2, 110.700], ["M6", 27.0, 110.700], ["M6", 37.8, 110.700],
  ["M6", 48.6, 110.700], ["M6", 59.4, 110.700], ["M6", 70.2, 110.700], ["M6", 81.0, 110.700],
  ["M6", 91.8, 110.700], ["M6", 102.6, 110.700], ["M6", 113.4, 110.700], ["M6", 124.2, 110.700],
  ["M6", 135.0, 110.700], ["M6", 145.8, 110.700], ["M6", 156.6, 110.700], ["M6", 167.4, 110.700],
  ["M6", 178.2, 110.700], ["M6", 189.0, 110.700], ["M6", 199.8, 110.700], ["M6", 210.6, 110.700],
  ["M6", 5.4, 116.100], ["M6", 16.2, 116.100], ["M6", 27.0, 116.100], ["M6", 37.8, 116.100],
  ["M6", 48.6, 116.100], ["M6", 59.4, 116.100], ["M6", 70.2, 116.100], ["M6", 81.0, 116.100],
  ["M6", 91.8, 116.100], ["M6", 102.6, 116.100], ["M6", 113.4, 116.100], ["M6", 124.2, 116.100],
  ["M6", 135.0, 116.100], ["M6", 145.8, 116.100], ["M6", 156.6, 116.100], ["M6", 167.4, 116.100],
  ["M6", 178.2, 116.100], ["M6", 189.0, 116.100], ["M6", 199.8, 116.100], ["M6", 210.6, 116.100],
  ["M6", 5.4, 121.500], ["M6", 16.2, 121.500], ["M6", 27.0, 121.500], ["M6", 37.8, 121.500],
  ["M6", 48.6, 121.500], ["M6", 59.4, 121.500], ["M6", 70.2, 121.500], ["M6", 81.0, 121.500],
  ["M6", 91.8, 121.500], ["M6", 102.6, 121.500], ["M6", 113.4, 121.500], ["M6", 124.2, 121.500],
  ["M6", 135.0, 121.500], ["M6", 145.8, 121.500], ["M6", 156.6, 121.500], ["M6", 167.4, 121.500],
  ["M6", 178.2, 121.500], ["M6", 189.0, 121.500], ["M6", 199.8, 121.500], ["M6", 210.6, 121.500],
  ["M6", 5.4, 126.900], ["M6", 16.2, 126.900], ["M6", 27.0, 126.900], ["M6", 37.8, 126.900],
  ["M6", 48.6, 126.900], ["M6", 59.4, 126.900], ["M6", 70.2, 126.900], ["M6", 81.0, 126.900],
  ["M6", 91.8, 126.900], ["M6", 102.6, 126.900], ["M6", 113.4, 126.900], ["M6", 124.2, 126.900],
  ["M6", 135.0, 126.900], ["M6", 145.8, 126.900], ["M6", 156.6, 126.900], ["M6", 167.4, 126.900],
  ["M6", 178.2, 126.900], ["M6", 189.0, 126.900], ["M6", 199.8, 126.900], ["M6", 210.6, 126.900],
  ["M6", 5.4, 132.300], ["M6", 16.2, 132.300], ["M6", 27.0, 132.300], ["M6", 37.8, 132.300],
  ["M6", 48.6, 132.300], ["M6", 59.4, 132.300], ["M6", 70.2, 132.300], ["M6", 81.0, 132.300],
  ["M6", 91.8, 132.300], ["M6", 102.6, 132.300], ["M6", 113.4, 132.300], ["M6", 124.2, 132.300],
  ["M6", 135.0, 132.300], ["M6", 145.8, 132.300], ["M6", 156.6, 132.300], ["M6", 167.4, 132.300],
  ["M6", 178.2, 132.300], ["M6", 189.0, 132.300], ["M6", 199.8, 132.300], ["M6", 210.6, 132.300],
  ["M6", 5.4, 137.700], ["M6", 16.2, 137.700], ["M6", 27.0, 137.700], ["M6", 37.8, 137.700],
  ["M6", 48.6, 137.700], ["M6", 59.4, 137.700], ["M6", 70.2, 137.700], ["M6", 81.0, 137.700],
  ["M6", 91.8, 137.700], ["M6", 102.6, 137.700], ["M6", 113.4, 137.700], ["M6", 124.2, 137.700],
  ["M6", 135.0, 137.700], ["M6", 145.8, 137.700], ["M6", 156.6, 137.700], ["M6", 167.4, 137.700],
  ["M6", 178.2, 137.700], ["M6", 189.0, 137.700], ["M6", 199.8, 137.700], ["M6", 210.6, 137.700],
  ["M6", 5.4, 143.100], ["M6", 16.2, 143.100], ["M6", 27.0, 143.100], ["M6", 37.8, 143.100],
  ["M6", 48.6, 143.100], ["M6", 59.4, 143.100], ["M6", 70.2, 143.100], ["M6", 81.0, 143.100],
  ["M6", 91.8, 143.100], ["M6", 102.6, 143.100], ["M6", 113.4, 143.100], ["M6", 124.2, 143.100],
  ["M6", 135.0, 143.100], ["M6", 145.8, 143.100], ["M6", 156.6, 143.100], ["M6", 167.4, 143.100],
  ["M6", 178.2, 143.100], ["M6", 189.0, 143.100], ["M6", 199.8, 143.100], ["M6", 210.6, 143.100],
  ["M6", 5.4, 148.500], ["M6", 16.2, 148.500], ["M6", 27.0, 148.500], ["M6", 37.8, 148.500],
  ["M6", 48.6, 148.500], ["M6", 59.4, 148.500], ["M6", 70.2, 148.500], ["M6", 81.0, 148.500],
  ["M6", 91.8, 148.500], ["M6", 102.6, 148.500], ["M6", 113.4, 148.500], ["M6", 124.2, 148.500],
  ["M6", 135.0, 148.500], ["M6", 145.8, 148.500], ["M6", 156.6, 148.500], ["M6", 167.4, 148.500],
  ["M6", 178.2, 148.500], ["M6", 189.0, 148.500], ["M6", 199.8, 148.500], ["M6", 210.6, 148.500],
  ["M6", 5.4, 153.900], ["M6", 16.2, 153.900], ["M6", 27.0, 153.900], ["M6", 37.8, 153.900],
  ["M6", 48.6, 153.900], ["M6", 59.4, 153.900], ["M6", 70.2, 153.900], ["M6", 81.0, 153.900],
  ["M6", 91.8, 153.900], ["M6", 102.6, 153.900], ["M6", 113.4, 153.900], ["M6", 124.2, 153.900],
  ["M6", 135.0, 153.900], ["M6", 145.8, 153.900], ["M6", 156.6, 153.900], ["M6", 167.4, 153.900],
  ["M6", 178.2, 153.900], ["M6", 189.0, 153.900], ["M6", 199.8, 153.900], ["M6", 210.6, 153.900],
]
