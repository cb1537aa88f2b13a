# ===========================================================================
# jacana_pfn.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/jacana_pfn.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# The placed DEF stands in for the routed one until routing exists
[files]
synth = "build/jacana_pfn/synth.v"
def   = "build/jacana_pfn/placed.def"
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
# centred on the placed outline (838.656 x 368.280 um, 16 x 7 bumps), VDD
# where column plus row is even and VSS where it is odd. Each feeds three
# points 6 um apart on its own net's M9 strap, 3.2 um west (VDD) or east
# (VSS) of its centre. The top's grid script writes the same list for the
# outline that it builds, and this one must follow it when the outline moves.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD = [
  ["M9", 41.128, 28.140], ["M9", 41.128, 34.140], ["M9", 41.128, 40.140], ["M9", 41.128, 128.140],
  ["M9", 41.128, 134.140], ["M9", 41.128, 140.140], ["M9", 41.128, 228.140], ["M9", 41.128, 234.140],
  ["M9", 41.128, 240.140], ["M9", 41.128, 328.140], ["M9", 41.128, 334.140], ["M9", 41.128, 340.140],
  ["M9", 91.128, 78.140], ["M9", 91.128, 84.140], ["M9", 91.128, 90.140], ["M9", 91.128, 178.140],
  ["M9", 91.128, 184.140], ["M9", 91.128, 190.140], ["M9", 91.128, 278.140], ["M9", 91.128, 284.140],
  ["M9", 91.128, 290.140], ["M9", 141.128, 28.140], ["M9", 141.128, 34.140], ["M9", 141.128, 40.140],
  ["M9", 141.128, 128.140], ["M9", 141.128, 134.140], ["M9", 141.128, 140.140], ["M9", 141.128, 228.140],
  ["M9", 141.128, 234.140], ["M9", 141.128, 240.140], ["M9", 141.128, 328.140], ["M9", 141.128, 334.140],
  ["M9", 141.128, 340.140], ["M9", 191.128, 78.140], ["M9", 191.128, 84.140], ["M9", 191.128, 90.140],
  ["M9", 191.128, 178.140], ["M9", 191.128, 184.140], ["M9", 191.128, 190.140], ["M9", 191.128, 278.140],
  ["M9", 191.128, 284.140], ["M9", 191.128, 290.140], ["M9", 241.128, 28.140], ["M9", 241.128, 34.140],
  ["M9", 241.128, 40.140], ["M9", 241.128, 128.140], ["M9", 241.128, 134.140], ["M9", 241.128, 140.140],
  ["M9", 241.128, 228.140], ["M9", 241.128, 234.140], ["M9", 241.128, 240.140], ["M9", 241.128, 328.140],
  ["M9", 241.128, 334.140], ["M9", 241.128, 340.140], ["M9", 291.128, 78.140], ["M9", 291.128, 84.140],
  ["M9", 291.128, 90.140], ["M9", 291.128, 178.140], ["M9", 291.128, 184.140], ["M9", 291.128, 190.140],
  ["M9", 291.128, 278.140], ["M9", 291.128, 284.140], ["M9", 291.128, 290.140], ["M9", 341.128, 28.140],
  ["M9", 341.128, 34.140], ["M9", 341.128, 40.140], ["M9", 341.128, 128.140], ["M9", 341.128, 134.140],
  ["M9", 341.128, 140.140], ["M9", 341.128, 228.140], ["M9", 341.128, 234.140], ["M9", 341.128, 240.140],
  ["M9", 341.128, 328.140], ["M9", 341.128, 334.140], ["M9", 341.128, 340.140], ["M9", 391.128, 78.140],
  ["M9", 391.128, 84.140], ["M9", 391.128, 90.140], ["M9", 391.128, 178.140], ["M9", 391.128, 184.140],
  ["M9", 391.128, 190.140], ["M9", 391.128, 278.140], ["M9", 391.128, 284.140], ["M9", 391.128, 290.140],
  ["M9", 441.128, 28.140], ["M9", 441.128, 34.140], ["M9", 441.128, 40.140], ["M9", 441.128, 128.140],
  ["M9", 441.128, 134.140], ["M9", 441.128, 140.140], ["M9", 441.128, 228.140], ["M9", 441.128, 234.140],
  ["M9", 441.128, 240.140], ["M9", 441.128, 328.140], ["M9", 441.128, 334.140], ["M9", 441.128, 340.140],
  ["M9", 491.128, 78.140], ["M9", 491.128, 84.140], ["M9", 491.128, 90.140], ["M9", 491.128, 178.140],
  ["M9", 491.128, 184.140], ["M9", 491.128, 190.140], ["M9", 491.128, 278.140], ["M9", 491.128, 284.140],
  ["M9", 491.128, 290.140], ["M9", 541.128, 28.140], ["M9", 541.128, 34.140], ["M9", 541.128, 40.140],
  ["M9", 541.128, 128.140], ["M9", 541.128, 134.140], ["M9", 541.128, 140.140], ["M9", 541.128, 228.140],
  ["M9", 541.128, 234.140], ["M9", 541.128, 240.140], ["M9", 541.128, 328.140], ["M9", 541.128, 334.140],
  ["M9", 541.128, 340.140], ["M9", 591.128, 78.140], ["M9", 591.128, 84.140], ["M9", 591.128, 90.140],
  ["M9", 591.128, 178.140], ["M9", 591.128, 184.140], ["M9", 591.128, 190.140], ["M9", 591.128, 278.140],
  ["M9", 591.128, 284.140], ["M9", 591.128, 290.140], ["M9", 641.128, 28.140], ["M9", 641.128, 34.140],
  ["M9", 641.128, 40.140], ["M9", 641.128, 128.140], ["M9", 641.128, 134.140], ["M9", 641.128, 140.140],
  ["M9", 641.128, 228.140], ["M9", 641.128, 234.140], ["M9", 641.128, 240.140], ["M9", 641.128, 328.140],
  ["M9", 641.128, 334.140], ["M9", 641.128, 340.140], ["M9", 691.128, 78.140], ["M9", 691.128, 84.140],
  ["M9", 691.128, 90.140], ["M9", 691.128, 178.140], ["M9", 691.128, 184.140], ["M9", 691.128, 190.140],
  ["M9", 691.128, 278.140], ["M9", 691.128, 284.140], ["M9", 691.128, 290.140], ["M9", 741.128, 28.140],
  ["M9", 741.128, 34.140], ["M9", 741.128, 40.140], ["M9", 741.128, 128.140], ["M9", 741.128, 134.140],
  ["M9", 741.128, 140.140], ["M9", 741.128, 228.140], ["M9", 741.128, 234.140], ["M9", 741.128, 240.140],
  ["M9", 741.128, 328.140], ["M9", 741.128, 334.140], ["M9", 741.128, 340.140], ["M9", 791.128, 78.140],
  ["M9", 791.128, 84.140], ["M9", 791.128, 90.140], ["M9", 791.128, 178.140], ["M9", 791.128, 184.140],
  ["M9", 791.128, 190.140], ["M9", 791.128, 278.140], ["M9", 791.128, 284.140], ["M9", 791.128, 290.140],
]
sources.VSS = [
  ["M9", 47.528, 78.140], ["M9", 47.528, 84.140], ["M9", 47.528, 90.140], ["M9", 47.528, 178.140],
  ["M9", 47.528, 184.140], ["M9", 47.528, 190.140], ["M9", 47.528, 278.140], ["M9", 47.528, 284.140],
  ["M9", 47.528, 290.140], ["M9", 97.528, 28.140], ["M9", 97.528, 34.140], ["M9", 97.528, 40.140],
  ["M9", 97.528, 128.140], ["M9", 97.528, 134.140], ["M9", 97.528, 140.140], ["M9", 97.528, 228.140],
  ["M9", 97.528, 234.140], ["M9", 97.528, 240.140], ["M9", 97.528, 328.140], ["M9", 97.528, 334.140],
  ["M9", 97.528, 340.140], ["M9", 147.528, 78.140], ["M9", 147.528, 84.140], ["M9", 147.528, 90.140],
  ["M9", 147.528, 178.140], ["M9", 147.528, 184.140], ["M9", 147.528, 190.140], ["M9", 147.528, 278.140],
  ["M9", 147.528, 284.140], ["M9", 147.528, 290.140], ["M9", 197.528, 28.140], ["M9", 197.528, 34.140],
  ["M9", 197.528, 40.140], ["M9", 197.528, 128.140], ["M9", 197.528, 134.140], ["M9", 197.528, 140.140],
  ["M9", 197.528, 228.140], ["M9", 197.528, 234.140], ["M9", 197.528, 240.140], ["M9", 197.528, 328.140],
  ["M9", 197.528, 334.140], ["M9", 197.528, 340.140], ["M9", 247.528, 78.140], ["M9", 247.528, 84.140],
  ["M9", 247.528, 90.140], ["M9", 247.528, 178.140], ["M9", 247.528, 184.140], ["M9", 247.528, 190.140],
  ["M9", 247.528, 278.140], ["M9", 247.528, 284.140], ["M9", 247.528, 290.140], ["M9", 297.528, 28.140],
  ["M9", 297.528, 34.140], ["M9", 297.528, 40.140], ["M9", 297.528, 128.140], ["M9", 297.528, 134.140],
  ["M9", 297.528, 140.140], ["M9", 297.528, 228.140], ["M9", 297.528, 234.140], ["M9", 297.528, 240.140],
  ["M9", 297.528, 328.140], ["M9", 297.528, 334.140], ["M9", 297.528, 340.140], ["M9", 347.528, 78.140],
  ["M9", 347.528, 84.140], ["M9", 347.528, 90.140], ["M9", 347.528, 178.140], ["M9", 347.528, 184.140],
  ["M9", 347.528, 190.140], ["M9", 347.528, 278.140], ["M9", 347.528, 284.140], ["M9", 347.528, 290.140],
  ["M9", 397.528, 28.140], ["M9", 397.528, 34.140], ["M9", 397.528, 40.140], ["M9", 397.528, 128.140],
  ["M9", 397.528, 134.140], ["M9", 397.528, 140.140], ["M9", 397.528, 228.140], ["M9", 397.528, 234.140],
  ["M9", 397.528, 240.140], ["M9", 397.528, 328.140], ["M9", 397.528, 334.140], ["M9", 397.528, 340.140],
  ["M9", 447.528, 78.140], ["M9", 447.528, 84.140], ["M9", 447.528, 90.140], ["M9", 447.528, 178.140],
  ["M9", 447.528, 184.140], ["M9", 447.528, 190.140], ["M9", 447.528, 278.140], ["M9", 447.528, 284.140],
  ["M9", 447.528, 290.140], ["M9", 497.528, 28.140], ["M9", 497.528, 34.140], ["M9", 497.528, 40.140],
  ["M9", 497.528, 128.140], ["M9", 497.528, 134.140], ["M9", 497.528, 140.140], ["M9", 497.528, 228.140],
  ["M9", 497.528, 234.140], ["M9", 497.528, 240.140], ["M9", 497.528, 328.140], ["M9", 497.528, 334.140],
  ["M9", 497.528, 340.140], ["M9", 547.528, 78.140], ["M9", 547.528, 84.140], ["M9", 547.528, 90.140],
  ["M9", 547.528, 178.140], ["M9", 547.528, 184.140], ["M9", 547.528, 190.140], ["M9", 547.528, 278.140],
  ["M9", 547.528, 284.140], ["M9", 547.528, 290.140], ["M9", 597.528, 28.140], ["M9", 597.528, 34.140],
  ["M9", 597.528, 40.140], ["M9", 597.528, 128.140], ["M9", 597.528, 134.140], ["M9", 597.528, 140.140],
  ["M9", 597.528, 228.140], ["M9", 597.528, 234.140], ["M9", 597.528, 240.140], ["M9", 597.528, 328.140],
  ["M9", 597.528, 334.140], ["M9", 597.528, 340.140], ["M9", 647.528, 78.140], ["M9", 647.528, 84.140],
  ["M9", 647.528, 90.140], ["M9", 647.528, 178.140], ["M9", 647.528, 184.140], ["M9", 647.528, 190.140],
  ["M9", 647.528, 278.140], ["M9", 647.528, 284.140], ["M9", 647.528, 290.140], ["M9", 697.528, 28.140],
  ["M9", 697.528, 34.140], ["M9", 697.528, 40.140], ["M9", 697.528, 128.140], ["M9", 697.528, 134.140],
  ["M9", 697.528, 140.140], ["M9", 697.528, 228.140], ["M9", 697.528, 234.140], ["M9", 697.528, 240.140],
  ["M9", 697.528, 328.140], ["M9", 697.528, 334.140], ["M9", 697.528, 340.140], ["M9", 747.528, 78.140],
  ["M9", 747.528, 84.140], ["M9", 747.528, 90.140], ["M9", 747.528, 178.140], ["M9", 747.528, 184.140],
  ["M9", 747.528, 190.140], ["M9", 747.528, 278.140], ["M9", 747.528, 284.140], ["M9", 747.528, 290.140],
  ["M9", 797.528, 28.140], ["M9", 797.528, 34.140], ["M9", 797.528, 40.140], ["M9", 797.528, 128.140],
  ["M9", 797.528, 134.140], ["M9", 797.528, 140.140], ["M9", 797.528, 228.140], ["M9", 797.528, 234.140],
  ["M9", 797.528, 240.140], ["M9", 797.528, 328.140], ["M9", 797.528, 334.140], ["M9", 797.528, 340.140],
]
