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
# straps, a VDD and a VSS one every 10.8 um, cross the slice's M6 straps,
# which are its supply pins: VSS centred at 2.7 um plus multiples of
# 10.8 um, VDD 5.4 um above each. The feed points stand where the M7 straps
# land, every 10.8 um along each M6 strap, from 5.4 to 210.6 um from the
# west edge.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD = [
  ["M6", 5.4, 8.1], ["M6", 16.2, 8.1], ["M6", 27.0, 8.1], ["M6", 37.8, 8.1],
  ["M6", 48.6, 8.1], ["M6", 59.4, 8.1], ["M6", 70.2, 8.1], ["M6", 81.0, 8.1],
  ["M6", 91.8, 8.1], ["M6", 102.6, 8.1], ["M6", 113.4, 8.1], ["M6", 124.2, 8.1],
  ["M6", 135.0, 8.1], ["M6", 145.8, 8.1], ["M6", 156.6, 8.1], ["M6", 167.4, 8.1],
  ["M6", 178.2, 8.1], ["M6", 189.0, 8.1], ["M6", 199.8, 8.1], ["M6", 210.6, 8.1],
  ["M6", 5.4, 18.9], ["M6", 16.2, 18.9], ["M6", 27.0, 18.9], ["M6", 37.8, 18.9],
  ["M6", 48.6, 18.9], ["M6", 59.4, 18.9], ["M6", 70.2, 18.9], ["M6", 81.0, 18.9],
  ["M6", 91.8, 18.9], ["M6", 102.6, 18.9], ["M6", 113.4, 18.9], ["M6", 124.2, 18.9],
  ["M6", 135.0, 18.9], ["M6", 145.8, 18.9], ["M6", 156.6, 18.9], ["M6", 167.4, 18.9],
  ["M6", 178.2, 18.9], ["M6", 189.0, 18.9], ["M6", 199.8, 18.9], ["M6", 210.6, 18.9],
  ["M6", 5.4, 29.7], ["M6", 16.2, 29.7], ["M6", 27.0, 29.7], ["M6", 37.8, 29.7],
  ["M6", 48.6, 29.7], ["M6", 59.4, 29.7], ["M6", 70.2, 29.7], ["M6", 81.0, 29.7],
  ["M6", 91.8, 29.7], ["M6", 102.6, 29.7], ["M6", 113.4, 29.7], ["M6", 124.2, 29.7],
  ["M6", 135.0, 29.7], ["M6", 145.8, 29.7], ["M6", 156.6, 29.7], ["M6", 167.4, 29.7],
  ["M6", 178.2, 29.7], ["M6", 189.0, 29.7], ["M6", 199.8, 29.7], ["M6", 210.6, 29.7],
  ["M6", 5.4, 40.5], ["M6", 16.2, 40.5], ["M6", 27.0, 40.5], ["M6", 37.8, 40.5],
  ["M6", 48.6, 40.5], ["M6", 59.4, 40.5], ["M6", 70.2, 40.5], ["M6", 81.0, 40.5],
  ["M6", 91.8, 40.5], ["M6", 102.6, 40.5], ["M6", 113.4, 40.5], ["M6", 124.2, 40.5],
  ["M6", 135.0, 40.5], ["M6", 145.8, 40.5], ["M6", 156.6, 40.5], ["M6", 167.4, 40.5],
  ["M6", 178.2, 40.5], ["M6", 189.0, 40.5], ["M6", 199.8, 40.5], ["M6", 210.6, 40.5],
  ["M6", 5.4, 51.3], ["M6", 16.2, 51.3], ["M6", 27.0, 51.3], ["M6", 37.8, 51.3],
  ["M6", 48.6, 51.3], ["M6", 59.4, 51.3], ["M6", 70.2, 51.3], ["M6", 81.0, 51.3],
  ["M6", 91.8, 51.3], ["M6", 102.6, 51.3], ["M6", 113.4, 51.3], ["M6", 124.2, 51.3],
  ["M6", 135.0, 51.3], ["M6", 145.8, 51.3], ["M6", 156.6, 51.3], ["M6", 167.4, 51.3],
  ["M6", 178.2, 51.3], ["M6", 189.0, 51.3], ["M6", 199.8, 51.3], ["M6", 210.6, 51.3],
  ["M6", 5.4, 62.1], ["M6", 16.2, 62.1], ["M6", 27.0, 62.1], ["M6", 37.8, 62.1],
  ["M6", 48.6, 62.1], ["M6", 59.4, 62.1], ["M6", 70.2, 62.1], ["M6", 81.0, 62.1],
  ["M6", 91.8, 62.1], ["M6", 102.6, 62.1], ["M6", 113.4, 62.1], ["M6", 124.2, 62.1],
  ["M6", 135.0, 62.1], ["M6", 145.8, 62.1], ["M6", 156.6, 62.1], ["M6", 167.4, 62.1],
  ["M6", 178.2, 62.1], ["M6", 189.0, 62.1], ["M6", 199.8, 62.1], ["M6", 210.6, 62.1],
  ["M6", 5.4, 72.9], ["M6", 16.2, 72.9], ["M6", 27.0, 72.9], ["M6", 37.8, 72.9],
  ["M6", 48.6, 72.9], ["M6", 59.4, 72.9], ["M6", 70.2, 72.9], ["M6", 81.0, 72.9],
  ["M6", 91.8, 72.9], ["M6", 102.6, 72.9], ["M6", 113.4, 72.9], ["M6", 124.2, 72.9],
  ["M6", 135.0, 72.9], ["M6", 145.8, 72.9], ["M6", 156.6, 72.9], ["M6", 167.4, 72.9],
  ["M6", 178.2, 72.9], ["M6", 189.0, 72.9], ["M6", 199.8, 72.9], ["M6", 210.6, 72.9],
  ["M6", 5.4, 83.7], ["M6", 16.2, 83.7], ["M6", 27.0, 83.7], ["M6", 37.8, 83.7],
  ["M6", 48.6, 83.7], ["M6", 59.4, 83.7], ["M6", 70.2, 83.7], ["M6", 81.0, 83.7],
  ["M6", 91.8, 83.7], ["M6", 102.6, 83.7], ["M6", 113.4, 83.7], ["M6", 124.2, 83.7],
  ["M6", 135.0, 83.7], ["M6", 145.8, 83.7], ["M6", 156.6, 83.7], ["M6", 167.4, 83.7],
  ["M6", 178.2, 83.7], ["M6", 189.0, 83.7], ["M6", 199.8, 83.7], ["M6", 210.6, 83.7],
  ["M6", 5.4, 94.5], ["M6", 16.2, 94.5], ["M6", 27.0, 94.5], ["M6", 37.8, 94.5],
  ["M6", 48.6, 94.5], ["M6", 59.4, 94.5], ["M6", 70.2, 94.5], ["M6", 81.0, 94.5],
  ["M6", 91.8, 94.5], ["M6", 102.6, 94.5], ["M6", 113.4, 94.5], ["M6", 124.2, 94.5],
  ["M6", 135.0, 94.5], ["M6", 145.8, 94.5], ["M6", 156.6, 94.5], ["M6", 167.4, 94.5],
  ["M6", 178.2, 94.5], ["M6", 189.0, 94.5], ["M6", 199.8, 94.5], ["M6", 210.6, 94.5],
  ["M6", 5.4, 105.3], ["M6", 16.2, 105.3], ["M6", 27.0, 105.3], ["M6", 37.8, 105.3],
  ["M6", 48.6, 105.3], ["M6", 59.4, 105.3], ["M6", 70.2, 105.3], ["M6", 81.0, 105.3],
  ["M6", 91.8, 105.3], ["M6", 102.6, 105.3], ["M6", 113.4, 105.3], ["M6", 124.2, 105.3],
  ["M6", 135.0, 105.3], ["M6", 145.8, 105.3], ["M6", 156.6, 105.3], ["M6", 167.4, 105.3],
  ["M6", 178.2, 105.3], ["M6", 189.0, 105.3], ["M6", 199.8, 105.3], ["M6", 210.6, 105.3],
  ["M6", 5.4, 116.1], ["M6", 16.2, 116.1], ["M6", 27.0, 116.1], ["M6", 37.8, 116.1],
  ["M6", 48.6, 116.1], ["M6", 59.4, 116.1], ["M6", 70.2, 116.1], ["M6", 81.0, 116.1],
  ["M6", 91.8, 116.1], ["M6", 102.6, 116.1], ["M6", 113.4, 116.1], ["M6", 124.2, 116.1],
  ["M6", 135.0, 116.1], ["M6", 145.8, 116.1], ["M6", 156.6, 116.1], ["M6", 167.4, 116.1],
  ["M6", 178.2, 116.1], ["M6", 189.0, 116.1], ["M6", 199.8, 116.1], ["M6", 210.6, 116.1],
  ["M6", 5.4, 126.9], ["M6", 16.2, 126.9], ["M6", 27.0, 126.9], ["M6", 37.8, 126.9],
  ["M6", 48.6, 126.9], ["M6", 59.4, 126.9], ["M6", 70.2, 126.9], ["M6", 81.0, 126.9],
  ["M6", 91.8, 126.9], ["M6", 102.6, 126.9], ["M6", 113.4, 126.9], ["M6", 124.2, 126.9],
  ["M6", 135.0, 126.9], ["M6", 145.8, 126.9], ["M6", 156.6, 126.9], ["M6", 167.4, 126.9],
  ["M6", 178.2, 126.9], ["M6", 189.0, 126.9], ["M6", 199.8, 126.9], ["M6", 210.6, 126.9],
  ["M6", 5.4, 137.7], ["M6", 16.2, 137.7], ["M6", 27.0, 137.7], ["M6", 37.8, 137.7],
  ["M6", 48.6, 137.7], ["M6", 59.4, 137.7], ["M6", 70.2, 137.7], ["M6", 81.0, 137.7],
  ["M6", 91.8, 137.7], ["M6", 102.6, 137.7], ["M6", 113.4, 137.7], ["M6", 124.2, 137.7],
  ["M6", 135.0, 137.7], ["M6", 145.8, 137.7], ["M6", 156.6, 137.7], ["M6", 167.4, 137.7],
  ["M6", 178.2, 137.7], ["M6", 189.0, 137.7], ["M6", 199.8, 137.7], ["M6", 210.6, 137.7],
  ["M6", 5.4, 148.5], ["M6", 16.2, 148.5], ["M6", 27.0, 148.5], ["M6", 37.8, 148.5],
  ["M6", 48.6, 148.5], ["M6", 59.4, 148.5], ["M6", 70.2, 148.5], ["M6", 81.0, 148.5],
  ["M6", 91.8, 148.5], ["M6", 102.6, 148.5], ["M6", 113.4, 148.5], ["M6", 124.2, 148.5],
  ["M6", 135.0, 148.5], ["M6", 145.8, 148.5], ["M6", 156.6, 148.5], ["M6", 167.4, 148.5],
  ["M6", 178.2, 148.5], ["M6", 189.0, 148.5], ["M6", 199.8, 148.5], ["M6", 210.6, 148.5],
]
sources.VSS = [
  ["M6", 5.4, 2.7], ["M6", 16.2, 2.7], ["M6", 27.0, 2.7], ["M6", 37.8, 2.7],
  ["M6", 48.6, 2.7], ["M6", 59.4, 2.7], ["M6", 70.2, 2.7], ["M6", 81.0, 2.7],
  ["M6", 91.8, 2.7], ["M6", 102.6, 2.7], ["M6", 113.4, 2.7], ["M6", 124.2, 2.7],
  ["M6", 135.0, 2.7], ["M6", 145.8, 2.7], ["M6", 156.6, 2.7], ["M6", 167.4, 2.7],
  ["M6", 178.2, 2.7], ["M6", 189.0, 2.7], ["M6", 199.8, 2.7], ["M6", 210.6, 2.7],
  ["M6", 5.4, 13.5], ["M6", 16.2, 13.5], ["M6", 27.0, 13.5], ["M6", 37.8, 13.5],
  ["M6", 48.6, 13.5], ["M6", 59.4, 13.5], ["M6", 70.2, 13.5], ["M6", 81.0, 13.5],
  ["M6", 91.8, 13.5], ["M6", 102.6, 13.5], ["M6", 113.4, 13.5], ["M6", 124.2, 13.5],
  ["M6", 135.0, 13.5], ["M6", 145.8, 13.5], ["M6", 156.6, 13.5], ["M6", 167.4, 13.5],
  ["M6", 178.2, 13.5], ["M6", 189.0, 13.5], ["M6", 199.8, 13.5], ["M6", 210.6, 13.5],
  ["M6", 5.4, 24.3], ["M6", 16.2, 24.3], ["M6", 27.0, 24.3], ["M6", 37.8, 24.3],
  ["M6", 48.6, 24.3], ["M6", 59.4, 24.3], ["M6", 70.2, 24.3], ["M6", 81.0, 24.3],
  ["M6", 91.8, 24.3], ["M6", 102.6, 24.3], ["M6", 113.4, 24.3], ["M6", 124.2, 24.3],
  ["M6", 135.0, 24.3], ["M6", 145.8, 24.3], ["M6", 156.6, 24.3], ["M6", 167.4, 24.3],
  ["M6", 178.2, 24.3], ["M6", 189.0, 24.3], ["M6", 199.8, 24.3], ["M6", 210.6, 24.3],
  ["M6", 5.4, 35.1], ["M6", 16.2, 35.1], ["M6", 27.0, 35.1], ["M6", 37.8, 35.1],
  ["M6", 48.6, 35.1], ["M6", 59.4, 35.1], ["M6", 70.2, 35.1], ["M6", 81.0, 35.1],
  ["M6", 91.8, 35.1], ["M6", 102.6, 35.1], ["M6", 113.4, 35.1], ["M6", 124.2, 35.1],
  ["M6", 135.0, 35.1], ["M6", 145.8, 35.1], ["M6", 156.6, 35.1], ["M6", 167.4, 35.1],
  ["M6", 178.2, 35.1], ["M6", 189.0, 35.1], ["M6", 199.8, 35.1], ["M6", 210.6, 35.1],
  ["M6", 5.4, 45.9], ["M6", 16.2, 45.9], ["M6", 27.0, 45.9], ["M6", 37.8, 45.9],
  ["M6", 48.6, 45.9], ["M6", 59.4, 45.9], ["M6", 70.2, 45.9], ["M6", 81.0, 45.9],
  ["M6", 91.8, 45.9], ["M6", 102.6, 45.9], ["M6", 113.4, 45.9], ["M6", 124.2, 45.9],
  ["M6", 135.0, 45.9], ["M6", 145.8, 45.9], ["M6", 156.6, 45.9], ["M6", 167.4, 45.9],
  ["M6", 178.2, 45.9], ["M6", 189.0, 45.9], ["M6", 199.8, 45.9], ["M6", 210.6, 45.9],
  ["M6", 5.4, 56.7], ["M6", 16.2, 56.7], ["M6", 27.0, 56.7], ["M6", 37.8, 56.7],
  ["M6", 48.6, 56.7], ["M6", 59.4, 56.7], ["M6", 70.2, 56.7], ["M6", 81.0, 56.7],
  ["M6", 91.8, 56.7], ["M6", 102.6, 56.7], ["M6", 113.4, 56.7], ["M6", 124.2, 56.7],
  ["M6", 135.0, 56.7], ["M6", 145.8, 56.7], ["M6", 156.6, 56.7], ["M6", 167.4, 56.7],
  ["M6", 178.2, 56.7], ["M6", 189.0, 56.7], ["M6", 199.8, 56.7], ["M6", 210.6, 56.7],
  ["M6", 5.4, 67.5], ["M6", 16.2, 67.5], ["M6", 27.0, 67.5], ["M6", 37.8, 67.5],
  ["M6", 48.6, 67.5], ["M6", 59.4, 67.5], ["M6", 70.2, 67.5], ["M6", 81.0, 67.5],
  ["M6", 91.8, 67.5], ["M6", 102.6, 67.5], ["M6", 113.4, 67.5], ["M6", 124.2, 67.5],
  ["M6", 135.0, 67.5], ["M6", 145.8, 67.5], ["M6", 156.6, 67.5], ["M6", 167.4, 67.5],
  ["M6", 178.2, 67.5], ["M6", 189.0, 67.5], ["M6", 199.8, 67.5], ["M6", 210.6, 67.5],
  ["M6", 5.4, 78.3], ["M6", 16.2, 78.3], ["M6", 27.0, 78.3], ["M6", 37.8, 78.3],
  ["M6", 48.6, 78.3], ["M6", 59.4, 78.3], ["M6", 70.2, 78.3], ["M6", 81.0, 78.3],
  ["M6", 91.8, 78.3], ["M6", 102.6, 78.3], ["M6", 113.4, 78.3], ["M6", 124.2, 78.3],
  ["M6", 135.0, 78.3], ["M6", 145.8, 78.3], ["M6", 156.6, 78.3], ["M6", 167.4, 78.3],
  ["M6", 178.2, 78.3], ["M6", 189.0, 78.3], ["M6", 199.8, 78.3], ["M6", 210.6, 78.3],
  ["M6", 5.4, 89.1], ["M6", 16.2, 89.1], ["M6", 27.0, 89.1], ["M6", 37.8, 89.1],
  ["M6", 48.6, 89.1], ["M6", 59.4, 89.1], ["M6", 70.2, 89.1], ["M6", 81.0, 89.1],
  ["M6", 91.8, 89.1], ["M6", 102.6, 89.1], ["M6", 113.4, 89.1], ["M6", 124.2, 89.1],
  ["M6", 135.0, 89.1], ["M6", 145.8, 89.1], ["M6", 156.6, 89.1], ["M6", 167.4, 89.1],
  ["M6", 178.2, 89.1], ["M6", 189.0, 89.1], ["M6", 199.8, 89.1], ["M6", 210.6, 89.1],
  ["M6", 5.4, 99.9], ["M6", 16.2, 99.9], ["M6", 27.0, 99.9], ["M6", 37.8, 99.9],
  ["M6", 48.6, 99.9], ["M6", 59.4, 99.9], ["M6", 70.2, 99.9], ["M6", 81.0, 99.9],
  ["M6", 91.8, 99.9], ["M6", 102.6, 99.9], ["M6", 113.4, 99.9], ["M6", 124.2, 99.9],
  ["M6", 135.0, 99.9], ["M6", 145.8, 99.9], ["M6", 156.6, 99.9], ["M6", 167.4, 99.9],
  ["M6", 178.2, 99.9], ["M6", 189.0, 99.9], ["M6", 199.8, 99.9], ["M6", 210.6, 99.9],
  ["M6", 5.4, 110.7], ["M6", 16.2, 110.7], ["M6", 27.0, 110.7], ["M6", 37.8, 110.7],
  ["M6", 48.6, 110.7], ["M6", 59.4, 110.7], ["M6", 70.2, 110.7], ["M6", 81.0, 110.7],
  ["M6", 91.8, 110.7], ["M6", 102.6, 110.7], ["M6", 113.4, 110.7], ["M6", 124.2, 110.7],
  ["M6", 135.0, 110.7], ["M6", 145.8, 110.7], ["M6", 156.6, 110.7], ["M6", 167.4, 110.7],
  ["M6", 178.2, 110.7], ["M6", 189.0, 110.7], ["M6", 199.8, 110.7], ["M6", 210.6, 110.7],
  ["M6", 5.4, 121.5], ["M6", 16.2, 121.5], ["M6", 27.0, 121.5], ["M6", 37.8, 121.5],
  ["M6", 48.6, 121.5], ["M6", 59.4, 121.5], ["M6", 70.2, 121.5], ["M6", 81.0, 121.5],
  ["M6", 91.8, 121.5], ["M6", 102.6, 121.5], ["M6", 113.4, 121.5], ["M6", 124.2, 121.5],
  ["M6", 135.0, 121.5], ["M6", 145.8, 121.5], ["M6", 156.6, 121.5], ["M6", 167.4, 121.5],
  ["M6", 178.2, 121.5], ["M6", 189.0, 121.5], ["M6", 199.8, 121.5], ["M6", 210.6, 121.5],
  ["M6", 5.4, 132.3], ["M6", 16.2, 132.3], ["M6", 27.0, 132.3], ["M6", 37.8, 132.3],
  ["M6", 48.6, 132.3], ["M6", 59.4, 132.3], ["M6", 70.2, 132.3], ["M6", 81.0, 132.3],
  ["M6", 91.8, 132.3], ["M6", 102.6, 132.3], ["M6", 113.4, 132.3], ["M6", 124.2, 132.3],
  ["M6", 135.0, 132.3], ["M6", 145.8, 132.3], ["M6", 156.6, 132.3], ["M6", 167.4, 132.3],
  ["M6", 178.2, 132.3], ["M6", 189.0, 132.3], ["M6", 199.8, 132.3], ["M6", 210.6, 132.3],
  ["M6", 5.4, 143.1], ["M6", 16.2, 143.1], ["M6", 27.0, 143.1], ["M6", 37.8, 143.1],
  ["M6", 48.6, 143.1], ["M6", 59.4, 143.1], ["M6", 70.2, 143.1], ["M6", 81.0, 143.1],
  ["M6", 91.8, 143.1], ["M6", 102.6, 143.1], ["M6", 113.4, 143.1], ["M6", 124.2, 143.1],
  ["M6", 135.0, 143.1], ["M6", 145.8, 143.1], ["M6", 156.6, 143.1], ["M6", 167.4, 143.1],
  ["M6", 178.2, 143.1], ["M6", 189.0, 143.1], ["M6", 199.8, 143.1], ["M6", 210.6, 143.1],
  ["M6", 5.4, 153.9], ["M6", 16.2, 153.9], ["M6", 27.0, 153.9], ["M6", 37.8, 153.9],
  ["M6", 48.6, 153.9], ["M6", 59.4, 153.9], ["M6", 70.2, 153.9], ["M6", 81.0, 153.9],
  ["M6", 91.8, 153.9], ["M6", 102.6, 153.9], ["M6", 113.4, 153.9], ["M6", 124.2, 153.9],
  ["M6", 135.0, 153.9], ["M6", 145.8, 153.9], ["M6", 156.6, 153.9], ["M6", 167.4, 153.9],
  ["M6", 178.2, 153.9], ["M6", 189.0, 153.9], ["M6", 199.8, 153.9], ["M6", 210.6, 153.9],
]
