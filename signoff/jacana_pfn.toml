# ===========================================================================
# jacana_pfn.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/jacana_pfn.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/jacana_pfn/synth.v"
def   = "build/jacana_pfn/final.def"
gds   = "build/jacana_pfn/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jacana_pfn/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jacana_pfn/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/jacana_pfn/bist.sdc"]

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

[[macro]]
name = "pfn_slice"
lef  = "build/pfn_slice/pfn_slice.lef"
gds  = "build/pfn_slice/final.gds"

[macro.lib]
slow    = "build/pfn_slice/pfn_slice_ss.lib"
typical = "build/pfn_slice/pfn_slice_tt.lib"
fast    = "build/pfn_slice/pfn_slice_ff.lib"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the core reset asserts asynchronously and reaches only the two reset synchronisers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan test mode passes rst_n around the reset synchronisers, and the tester holds it steady while the chains shift and capture"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "the TAP reset clears the TAP registers asynchronously and is released while TMS is high, which holds the controller in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_req_q", "u_tap.stat_req_q"]
to     = ["u_mbist_ctrl.u_bist_sync.*", "u_mbist_ctrl.u_stat_sync.*"]
reason = "the BIST and snapshot request levels cross from tck into clk through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.done_q", "u_mbist_ctrl.refused_q", "u_mbist_ctrl.ack_q"]
to     = ["u_tap.u_done_sync.*", "u_tap.u_refused_sync.*", "u_tap.u_ack_sync.*"]
reason = "the BIST done and refused levels and the snapshot acknowledge cross from clk into tck through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.fail_q", "u_mbist_ctrl.snapshot_q"]
reason = "the fail bits and the counter snapshot are held from before done or the new acknowledge is set, and the TAP captures them only through the synchronised flag"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The peak window of the sustained workload. Bumps stand on a 50 um grid
# centred on the placed outline (896.256 x 373.140 um, 17 x 7 bumps), VDD
# where column plus row is even and VSS where it is odd. Each feeds three
# points 6 um apart on its own net's M9 strap, 3.2 um west (VDD) or east
# (VSS) of its centre. The top's grid script writes the same list for the
# outline that it builds, and this one must follow it when the outline moves.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# The SRAMs stand inside the slices, not in the top's layout: each slice
# counts with the power of its own sign-off run, in which every SRAM counts
# at 4 mW through the peak window.
sources.VDD = [
  ["M9", 44.928, 30.570], ["M9", 44.928, 36.570], ["M9", 44.928, 42.570], ["M9", 44.928, 130.570],
  ["M9", 44.928, 136.570], ["M9", 44.928, 142.570], ["M9", 44.928, 230.570], ["M9", 44.928, 236.570],
  ["M9", 44.928, 242.570], ["M9", 44.928, 330.570], ["M9", 44.928, 336.570], ["M9", 44.928, 342.570],
  ["M9", 94.928, 80.570], ["M9", 94.928, 86.570], ["M9", 94.928, 92.570], ["M9", 94.928, 180.570],
  ["M9", 94.928, 186.570], ["M9", 94.928, 192.570], ["M9", 94.928, 280.570], ["M9", 94.928, 286.570],
  ["M9", 94.928, 292.570], ["M9", 144.928, 30.570], ["M9", 144.928, 36.570], ["M9", 144.928, 42.570],
  ["M9", 144.928, 130.570], ["M9", 144.928, 136.570], ["M9", 144.928, 142.570], ["M9", 144.928, 230.570],
  ["M9", 144.928, 236.570], ["M9", 144.928, 242.570], ["M9", 144.928, 330.570], ["M9", 144.928, 336.570],
  ["M9", 144.928, 342.570], ["M9", 194.928, 80.570], ["M9", 194.928, 86.570], ["M9", 194.928, 92.570],
  ["M9", 194.928, 180.570], ["M9", 194.928, 186.570], ["M9", 194.928, 192.570], ["M9", 194.928, 280.570],
  ["M9", 194.928, 286.570], ["M9", 194.928, 292.570], ["M9", 244.928, 30.570], ["M9", 244.928, 36.570],
  ["M9", 244.928, 42.570], ["M9", 244.928, 130.570], ["M9", 244.928, 136.570], ["M9", 244.928, 142.570],
  ["M9", 244.928, 230.570], ["M9", 244.928, 236.570], ["M9", 244.928, 242.570], ["M9", 244.928, 330.570],
  ["M9", 244.928, 336.570], ["M9", 244.928, 342.570], ["M9", 294.928, 80.570], ["M9", 294.928, 86.570],
  ["M9", 294.928, 92.570], ["M9", 294.928, 180.570], ["M9", 294.928, 186.570], ["M9", 294.928, 192.570],
  ["M9", 294.928, 280.570], ["M9", 294.928, 286.570], ["M9", 294.928, 292.570], ["M9", 344.928, 30.570],
  ["M9", 344.928, 36.570], ["M9", 344.928, 42.570], ["M9", 344.928, 130.570], ["M9", 344.928, 136.570],
  ["M9", 344.928, 142.570], ["M9", 344.928, 230.570], ["M9", 344.928, 236.570], ["M9", 344.928, 242.570],
  ["M9", 344.928, 330.570], ["M9", 344.928, 336.570], ["M9", 344.928, 342.570], ["M9", 394.928, 80.570],
  ["M9", 394.928, 86.570], ["M9", 394.928, 92.570], ["M9", 394.928, 180.570], ["M9", 394.928, 186.570],
  ["M9", 394.928, 192.570], ["M9", 394.928, 280.570], ["M9", 394.928, 286.570], ["M9", 394.928, 292.570],
  ["M9", 444.928, 30.570], ["M9", 444.928, 36.570], ["M9", 444.928, 42.570], ["M9", 444.928, 130.570],
  ["M9", 444.928, 136.570], ["M9", 444.928, 142.570], ["M9", 444.928, 230.570], ["M9", 444.928, 236.570],
  ["M9", 444.928, 242.570], ["M9", 444.928, 330.570], ["M9", 444.928, 336.570], ["M9", 444.928, 342.570],
  ["M9", 494.928, 80.570], ["M9", 494.928, 86.570], ["M9", 494.928, 92.570], ["M9", 494.928, 180.570],
  ["M9", 494.928, 186.570], ["M9", 494.928, 192.570], ["M9", 494.928, 280.570], ["M9", 494.928, 286.570],
  ["M9", 494.928, 292.570], ["M9", 544.928, 30.570], ["M9", 544.928, 36.570], ["M9", 544.928, 42.570],
  ["M9", 544.928, 130.570], ["M9", 544.928, 136.570], ["M9", 544.928, 142.570], ["M9", 544.928, 230.570],
  ["M9", 544.928, 236.570], ["M9", 544.928, 242.570], ["M9", 544.928, 330.570], ["M9", 544.928, 336.570],
  ["M9", 544.928, 342.570], ["M9", 594.928, 80.570], ["M9", 594.928, 86.570], ["M9", 594.928, 92.570],
  ["M9", 594.928, 180.570], ["M9", 594.928, 186.570], ["M9", 594.928, 192.570], ["M9", 594.928, 280.570],
  ["M9", 594.928, 286.570], ["M9", 594.928, 292.570], ["M9", 644.928, 30.570], ["M9", 644.928, 36.570],
  ["M9", 644.928, 42.570], ["M9", 644.928, 130.570], ["M9", 644.928, 136.570], ["M9", 644.928, 142.570],
  ["M9", 644.928, 230.570], ["M9", 644.928, 236.570], ["M9", 644.928, 242.570], ["M9", 644.928, 330.570],
  ["M9", 644.928, 336.570], ["M9", 644.928, 342.570], ["M9", 694.928, 80.570], ["M9", 694.928, 86.570],
  ["M9", 694.928, 92.570], ["M9", 694.928, 180.570], ["M9", 694.928, 186.570], ["M9", 694.928, 192.570],
  ["M9", 694.928, 280.570], ["M9", 694.928, 286.570], ["M9", 694.928, 292.570], ["M9", 744.928, 30.570],
  ["M9", 744.928, 36.570], ["M9", 744.928, 42.570], ["M9", 744.928, 130.570], ["M9", 744.928, 136.570],
  ["M9", 744.928, 142.570], ["M9", 744.928, 230.570], ["M9", 744.928, 236.570], ["M9", 744.928, 242.570],
  ["M9", 744.928, 330.570], ["M9", 744.928, 336.570], ["M9", 744.928, 342.570], ["M9", 794.928, 80.570],
  ["M9", 794.928, 86.570], ["M9", 794.928, 92.570], ["M9", 794.928, 180.570], ["M9", 794.928, 186.570],
  ["M9", 794.928, 192.570], ["M9", 794.928, 280.570], ["M9", 794.928, 286.570], ["M9", 794.928, 292.570],
  ["M9", 844.928, 30.570], ["M9", 844.928, 36.570], ["M9", 844.928, 42.570], ["M9", 844.928, 130.570],
  ["M9", 844.928, 136.570], ["M9", 844.928, 142.570], ["M9", 844.928, 230.570], ["M9", 844.928, 236.570],
  ["M9", 844.928, 242.570], ["M9", 844.928, 330.570], ["M9", 844.928, 336.570], ["M9", 844.928, 342.570],
]
sources.VSS = [
  ["M9", 51.328, 80.570], ["M9", 51.328, 86.570], ["M9", 51.328, 92.570], ["M9", 51.328, 180.570],
  ["M9", 51.328, 186.570], ["M9", 51.328, 192.570], ["M9", 51.328, 280.570], ["M9", 51.328, 286.570],
  ["M9", 51.328, 292.570], ["M9", 101.328, 30.570], ["M9", 101.328, 36.570], ["M9", 101.328, 42.570],
  ["M9", 101.328, 130.570], ["M9", 101.328, 136.570], ["M9", 101.328, 142.570], ["M9", 101.328, 230.570],
  ["M9", 101.328, 236.570], ["M9", 101.328, 242.570], ["M9", 101.328, 330.570], ["M9", 101.328, 336.570],
  ["M9", 101.328, 342.570], ["M9", 151.328, 80.570], ["M9", 151.328, 86.570], ["M9", 151.328, 92.570],
  ["M9", 151.328, 180.570], ["M9", 151.328, 186.570], ["M9", 151.328, 192.570], ["M9", 151.328, 280.570],
  ["M9", 151.328, 286.570], ["M9", 151.328, 292.570], ["M9", 201.328, 30.570], ["M9", 201.328, 36.570],
  ["M9", 201.328, 42.570], ["M9", 201.328, 130.570], ["M9", 201.328, 136.570], ["M9", 201.328, 142.570],
  ["M9", 201.328, 230.570], ["M9", 201.328, 236.570], ["M9", 201.328, 242.570], ["M9", 201.328, 330.570],
  ["M9", 201.328, 336.570], ["M9", 201.328, 342.570], ["M9", 251.328, 80.570], ["M9", 251.328, 86.570],
  ["M9", 251.328, 92.570], ["M9", 251.328, 180.570], ["M9", 251.328, 186.570], ["M9", 251.328, 192.570],
  ["M9", 251.328, 280.570], ["M9", 251.328, 286.570], ["M9", 251.328, 292.570], ["M9", 301.328, 30.570],
  ["M9", 301.328, 36.570], ["M9", 301.328, 42.570], ["M9", 301.328, 130.570], ["M9", 301.328, 136.570],
  ["M9", 301.328, 142.570], ["M9", 301.328, 230.570], ["M9", 301.328, 236.570], ["M9", 301.328, 242.570],
  ["M9", 301.328, 330.570], ["M9", 301.328, 336.570], ["M9", 301.328, 342.570], ["M9", 351.328, 80.570],
  ["M9", 351.328, 86.570], ["M9", 351.328, 92.570], ["M9", 351.328, 180.570], ["M9", 351.328, 186.570],
  ["M9", 351.328, 192.570], ["M9", 351.328, 280.570], ["M9", 351.328, 286.570], ["M9", 351.328, 292.570],
  ["M9", 401.328, 30.570], ["M9", 401.328, 36.570], ["M9", 401.328, 42.570], ["M9", 401.328, 130.570],
  ["M9", 401.328, 136.570], ["M9", 401.328, 142.570], ["M9", 401.328, 230.570], ["M9", 401.328, 236.570],
  ["M9", 401.328, 242.570], ["M9", 401.328, 330.570], ["M9", 401.328, 336.570], ["M9", 401.328, 342.570],
  ["M9", 451.328, 80.570], ["M9", 451.328, 86.570], ["M9", 451.328, 92.570], ["M9", 451.328, 180.570],
  ["M9", 451.328, 186.570], ["M9", 451.328, 192.570], ["M9", 451.328, 280.570], ["M9", 451.328, 286.570],
  ["M9", 451.328, 292.570], ["M9", 501.328, 30.570], ["M9", 501.328, 36.570], ["M9", 501.328, 42.570],
  ["M9", 501.328, 130.570], ["M9", 501.328, 136.570], ["M9", 501.328, 142.570], ["M9", 501.328, 230.570],
  ["M9", 501.328, 236.570], ["M9", 501.328, 242.570], ["M9", 501.328, 330.570], ["M9", 501.328, 336.570],
  ["M9", 501.328, 342.570], ["M9", 551.328, 80.570], ["M9", 551.328, 86.570], ["M9", 551.328, 92.570],
  ["M9", 551.328, 180.570], ["M9", 551.328, 186.570], ["M9", 551.328, 192.570], ["M9", 551.328, 280.570],
  ["M9", 551.328, 286.570], ["M9", 551.328, 292.570], ["M9", 601.328, 30.570], ["M9", 601.328, 36.570],
  ["M9", 601.328, 42.570], ["M9", 601.328, 130.570], ["M9", 601.328, 136.570], ["M9", 601.328, 142.570],
  ["M9", 601.328, 230.570], ["M9", 601.328, 236.570], ["M9", 601.328, 242.570], ["M9", 601.328, 330.570],
  ["M9", 601.328, 336.570], ["M9", 601.328, 342.570], ["M9", 651.328, 80.570], ["M9", 651.328, 86.570],
  ["M9", 651.328, 92.570], ["M9", 651.328, 180.570], ["M9", 651.328, 186.570], ["M9", 651.328, 192.570],
  ["M9", 651.328, 280.570], ["M9", 651.328, 286.570], ["M9", 651.328, 292.570], ["M9", 701.328, 30.570],
  ["M9", 701.328, 36.570], ["M9", 701.328, 42.570], ["M9", 701.328, 130.570], ["M9", 701.328, 136.570],
  ["M9", 701.328, 142.570], ["M9", 701.328, 230.570], ["M9", 701.328, 236.570], ["M9", 701.328, 242.570],
  ["M9", 701.328, 330.570], ["M9", 701.328, 336.570], ["M9", 701.328, 342.570], ["M9", 751.328, 80.570],
  ["M9", 751.328, 86.570], ["M9", 751.328, 92.570], ["M9", 751.328, 180.570], ["M9", 751.328, 186.570],
  ["M9", 751.328, 192.570], ["M9", 751.328, 280.570], ["M9", 751.328, 286.570], ["M9", 751.328, 292.570],
  ["M9", 801.328, 30.570], ["M9", 801.328, 36.570], ["M9", 801.328, 42.570], ["M9", 801.328, 130.570],
  ["M9", 801.328, 136.570], ["M9", 801.328, 142.570], ["M9", 801.328, 230.570], ["M9", 801.328, 236.570],
  ["M9", 801.328, 242.570], ["M9", 801.328, 330.570], ["M9", 801.328, 336.570], ["M9", 801.328, 342.570],
  ["M9", 851.328, 80.570], ["M9", 851.328, 86.570], ["M9", 851.328, 92.570], ["M9", 851.328, 180.570],
  ["M9", 851.328, 186.570], ["M9", 851.328, 192.570], ["M9", 851.328, 280.570], ["M9", 851.328, 286.570],
  ["M9", 851.328, 292.570],
]
