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
# centred on the placed outline (880.128 x 374.220 um, 17 x 7 bumps), VDD
# where column plus row is even and VSS where it is odd. Each feeds three
# points 6 um apart on its own net's M9 strap, 3.2 um west (VDD) or east
# (VSS) of its centre. The top's grid script writes the same list for the
# outline that it builds, and this one must follow it when the outline moves.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# Every SRAM counts at its active power through the peak window, as the
# abstract models carry none of their own
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 4.0
sources.VDD = [
  ["M9", 36.864, 31.110], ["M9", 36.864, 37.110], ["M9", 36.864, 43.110], ["M9", 36.864, 131.110],
  ["M9", 36.864, 137.110], ["M9", 36.864, 143.110], ["M9", 36.864, 231.110], ["M9", 36.864, 237.110],
  ["M9", 36.864, 243.110], ["M9", 36.864, 331.110], ["M9", 36.864, 337.110], ["M9", 36.864, 343.110],
  ["M9", 86.864, 81.110], ["M9", 86.864, 87.110], ["M9", 86.864, 93.110], ["M9", 86.864, 181.110],
  ["M9", 86.864, 187.110], ["M9", 86.864, 193.110], ["M9", 86.864, 281.110], ["M9", 86.864, 287.110],
  ["M9", 86.864, 293.110], ["M9", 136.864, 31.110], ["M9", 136.864, 37.110], ["M9", 136.864, 43.110],
  ["M9", 136.864, 131.110], ["M9", 136.864, 137.110], ["M9", 136.864, 143.110], ["M9", 136.864, 231.110],
  ["M9", 136.864, 237.110], ["M9", 136.864, 243.110], ["M9", 136.864, 331.110], ["M9", 136.864, 337.110],
  ["M9", 136.864, 343.110], ["M9", 186.864, 81.110], ["M9", 186.864, 87.110], ["M9", 186.864, 93.110],
  ["M9", 186.864, 181.110], ["M9", 186.864, 187.110], ["M9", 186.864, 193.110], ["M9", 186.864, 281.110],
  ["M9", 186.864, 287.110], ["M9", 186.864, 293.110], ["M9", 236.864, 31.110], ["M9", 236.864, 37.110],
  ["M9", 236.864, 43.110], ["M9", 236.864, 131.110], ["M9", 236.864, 137.110], ["M9", 236.864, 143.110],
  ["M9", 236.864, 231.110], ["M9", 236.864, 237.110], ["M9", 236.864, 243.110], ["M9", 236.864, 331.110],
  ["M9", 236.864, 337.110], ["M9", 236.864, 343.110], ["M9", 286.864, 81.110], ["M9", 286.864, 87.110],
  ["M9", 286.864, 93.110], ["M9", 286.864, 181.110], ["M9", 286.864, 187.110], ["M9", 286.864, 193.110],
  ["M9", 286.864, 281.110], ["M9", 286.864, 287.110], ["M9", 286.864, 293.110], ["M9", 336.864, 31.110],
  ["M9", 336.864, 37.110], ["M9", 336.864, 43.110], ["M9", 336.864, 131.110], ["M9", 336.864, 137.110],
  ["M9", 336.864, 143.110], ["M9", 336.864, 231.110], ["M9", 336.864, 237.110], ["M9", 336.864, 243.110],
  ["M9", 336.864, 331.110], ["M9", 336.864, 337.110], ["M9", 336.864, 343.110], ["M9", 386.864, 81.110],
  ["M9", 386.864, 87.110], ["M9", 386.864, 93.110], ["M9", 386.864, 181.110], ["M9", 386.864, 187.110],
  ["M9", 386.864, 193.110], ["M9", 386.864, 281.110], ["M9", 386.864, 287.110], ["M9", 386.864, 293.110],
  ["M9", 436.864, 31.110], ["M9", 436.864, 37.110], ["M9", 436.864, 43.110], ["M9", 436.864, 131.110],
  ["M9", 436.864, 137.110], ["M9", 436.864, 143.110], ["M9", 436.864, 231.110], ["M9", 436.864, 237.110],
  ["M9", 436.864, 243.110], ["M9", 436.864, 331.110], ["M9", 436.864, 337.110], ["M9", 436.864, 343.110],
  ["M9", 486.864, 81.110], ["M9", 486.864, 87.110], ["M9", 486.864, 93.110], ["M9", 486.864, 181.110],
  ["M9", 486.864, 187.110], ["M9", 486.864, 193.110], ["M9", 486.864, 281.110], ["M9", 486.864, 287.110],
  ["M9", 486.864, 293.110], ["M9", 536.864, 31.110], ["M9", 536.864, 37.110], ["M9", 536.864, 43.110],
  ["M9", 536.864, 131.110], ["M9", 536.864, 137.110], ["M9", 536.864, 143.110], ["M9", 536.864, 231.110],
  ["M9", 536.864, 237.110], ["M9", 536.864, 243.110], ["M9", 536.864, 331.110], ["M9", 536.864, 337.110],
  ["M9", 536.864, 343.110], ["M9", 586.864, 81.110], ["M9", 586.864, 87.110], ["M9", 586.864, 93.110],
  ["M9", 586.864, 181.110], ["M9", 586.864, 187.110], ["M9", 586.864, 193.110], ["M9", 586.864, 281.110],
  ["M9", 586.864, 287.110], ["M9", 586.864, 293.110], ["M9", 636.864, 31.110], ["M9", 636.864, 37.110],
  ["M9", 636.864, 43.110], ["M9", 636.864, 131.110], ["M9", 636.864, 137.110], ["M9", 636.864, 143.110],
  ["M9", 636.864, 231.110], ["M9", 636.864, 237.110], ["M9", 636.864, 243.110], ["M9", 636.864, 331.110],
  ["M9", 636.864, 337.110], ["M9", 636.864, 343.110], ["M9", 686.864, 81.110], ["M9", 686.864, 87.110],
  ["M9", 686.864, 93.110], ["M9", 686.864, 181.110], ["M9", 686.864, 187.110], ["M9", 686.864, 193.110],
  ["M9", 686.864, 281.110], ["M9", 686.864, 287.110], ["M9", 686.864, 293.110], ["M9", 736.864, 31.110],
  ["M9", 736.864, 37.110], ["M9", 736.864, 43.110], ["M9", 736.864, 131.110], ["M9", 736.864, 137.110],
  ["M9", 736.864, 143.110], ["M9", 736.864, 231.110], ["M9", 736.864, 237.110], ["M9", 736.864, 243.110],
  ["M9", 736.864, 331.110], ["M9", 736.864, 337.110], ["M9", 736.864, 343.110], ["M9", 786.864, 81.110],
  ["M9", 786.864, 87.110], ["M9", 786.864, 93.110], ["M9", 786.864, 181.110], ["M9", 786.864, 187.110],
  ["M9", 786.864, 193.110], ["M9", 786.864, 281.110], ["M9", 786.864, 287.110], ["M9", 786.864, 293.110],
  ["M9", 836.864, 31.110], ["M9", 836.864, 37.110], ["M9", 836.864, 43.110], ["M9", 836.864, 131.110],
  ["M9", 836.864, 137.110], ["M9", 836.864, 143.110], ["M9", 836.864, 231.110], ["M9", 836.864, 237.110],
  ["M9", 836.864, 243.110], ["M9", 836.864, 331.110], ["M9", 836.864, 337.110], ["M9", 836.864, 343.110]
]
sources.VSS = [
  ["M9", 43.264, 81.110], ["M9", 43.264, 87.110], ["M9", 43.264, 93.110], ["M9", 43.264, 181.110],
  ["M9", 43.264, 187.110], ["M9", 43.264, 193.110], ["M9", 43.264, 281.110], ["M9", 43.264, 287.110],
  ["M9", 43.264, 293.110], ["M9", 93.264, 31.110], ["M9", 93.264, 37.110], ["M9", 93.264, 43.110],
  ["M9", 93.264, 131.110], ["M9", 93.264, 137.110], ["M9", 93.264, 143.110], ["M9", 93.264, 231.110],
  ["M9", 93.264, 237.110], ["M9", 93.264, 243.110], ["M9", 93.264, 331.110], ["M9", 93.264, 337.110],
  ["M9", 93.264, 343.110], ["M9", 143.264, 81.110], ["M9", 143.264, 87.110], ["M9", 143.264, 93.110],
  ["M9", 143.264, 181.110], ["M9", 143.264, 187.110], ["M9", 143.264, 193.110], ["M9", 143.264, 281.110],
  ["M9", 143.264, 287.110], ["M9", 143.264, 293.110], ["M9", 193.264, 31.110], ["M9", 193.264, 37.110],
  ["M9", 193.264, 43.110], ["M9", 193.264, 131.110], ["M9", 193.264, 137.110], ["M9", 193.264, 143.110],
  ["M9", 193.264, 231.110], ["M9", 193.264, 237.110], ["M9", 193.264, 243.110], ["M9", 193.264, 331.110],
  ["M9", 193.264, 337.110], ["M9", 193.264, 343.110], ["M9", 243.264, 81.110], ["M9", 243.264, 87.110],
  ["M9", 243.264, 93.110], ["M9", 243.264, 181.110], ["M9", 243.264, 187.110], ["M9", 243.264, 193.110],
  ["M9", 243.264, 281.110], ["M9", 243.264, 287.110], ["M9", 243.264, 293.110], ["M9", 293.264, 31.110],
  ["M9", 293.264, 37.110], ["M9", 293.264, 43.110], ["M9", 293.264, 131.110], ["M9", 293.264, 137.110],
  ["M9", 293.264, 143.110], ["M9", 293.264, 231.110], ["M9", 293.264, 237.110], ["M9", 293.264, 243.110],
  ["M9", 293.264, 331.110], ["M9", 293.264, 337.110], ["M9", 293.264, 343.110], ["M9", 343.264, 81.110],
  ["M9", 343.264, 87.110], ["M9", 343.264, 93.110], ["M9", 343.264, 181.110], ["M9", 343.264, 187.110],
  ["M9", 343.264, 193.110], ["M9", 343.264, 281.110], ["M9", 343.264, 287.110], ["M9", 343.264, 293.110],
  ["M9", 393.264, 31.110], ["M9", 393.264, 37.110], ["M9", 393.264, 43.110], ["M9", 393.264, 131.110],
  ["M9", 393.264, 137.110], ["M9", 393.264, 143.110], ["M9", 393.264, 231.110], ["M9", 393.264, 237.110],
  ["M9", 393.264, 243.110], ["M9", 393.264, 331.110], ["M9", 393.264, 337.110], ["M9", 393.264, 343.110],
  ["M9", 443.264, 81.110], ["M9", 443.264, 87.110], ["M9", 443.264, 93.110], ["M9", 443.264, 181.110],
  ["M9", 443.264, 187.110], ["M9", 443.264, 193.110], ["M9", 443.264, 281.110], ["M9", 443.264, 287.110],
  ["M9", 443.264, 293.110], ["M9", 493.264, 31.110], ["M9", 493.264, 37.110], ["M9", 493.264, 43.110],
  ["M9", 493.264, 131.110], ["M9", 493.264, 137.110], ["M9", 493.264, 143.110], ["M9", 493.264, 231.110],
  ["M9", 493.264, 237.110], ["M9", 493.264, 243.110], ["M9", 493.264, 331.110], ["M9", 493.264, 337.110],
  ["M9", 493.264, 343.110], ["M9", 543.264, 81.110], ["M9", 543.264, 87.110], ["M9", 543.264, 93.110],
  ["M9", 543.264, 181.110], ["M9", 543.264, 187.110], ["M9", 543.264, 193.110], ["M9", 543.264, 281.110],
  ["M9", 543.264, 287.110], ["M9", 543.264, 293.110], ["M9", 593.264, 31.110], ["M9", 593.264, 37.110],
  ["M9", 593.264, 43.110], ["M9", 593.264, 131.110], ["M9", 593.264, 137.110], ["M9", 593.264, 143.110],
  ["M9", 593.264, 231.110], ["M9", 593.264, 237.110], ["M9", 593.264, 243.110], ["M9", 593.264, 331.110],
  ["M9", 593.264, 337.110], ["M9", 593.264, 343.110], ["M9", 643.264, 81.110], ["M9", 643.264, 87.110],
  ["M9", 643.264, 93.110], ["M9", 643.264, 181.110], ["M9", 643.264, 187.110], ["M9", 643.264, 193.110],
  ["M9", 643.264, 281.110], ["M9", 643.264, 287.110], ["M9", 643.264, 293.110], ["M9", 693.264, 31.110],
  ["M9", 693.264, 37.110], ["M9", 693.264, 43.110], ["M9", 693.264, 131.110], ["M9", 693.264, 137.110],
  ["M9", 693.264, 143.110], ["M9", 693.264, 231.110], ["M9", 693.264, 237.110], ["M9", 693.264, 243.110],
  ["M9", 693.264, 331.110], ["M9", 693.264, 337.110], ["M9", 693.264, 343.110], ["M9", 743.264, 81.110],
  ["M9", 743.264, 87.110], ["M9", 743.264, 93.110], ["M9", 743.264, 181.110], ["M9", 743.264, 187.110],
  ["M9", 743.264, 193.110], ["M9", 743.264, 281.110], ["M9", 743.264, 287.110], ["M9", 743.264, 293.110],
  ["M9", 793.264, 31.110], ["M9", 793.264, 37.110], ["M9", 793.264, 43.110], ["M9", 793.264, 131.110],
  ["M9", 793.264, 137.110], ["M9", 793.264, 143.110], ["M9", 793.264, 231.110], ["M9", 793.264, 237.110],
  ["M9", 793.264, 243.110], ["M9", 793.264, 331.110], ["M9", 793.264, 337.110], ["M9", 793.264, 343.110],
  ["M9", 843.264, 81.110], ["M9", 843.264, 87.110], ["M9", 843.264, 93.110], ["M9", 843.264, 181.110],
  ["M9", 843.264, 187.110], ["M9", 843.264, 193.110], ["M9", 843.264, 281.110], ["M9", 843.264, 287.110],
  ["M9", 843.264, 293.110]
]
