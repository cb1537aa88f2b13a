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
scheme = "synchroniser"
from   = ["u_tap.u_ack_sync.stage2"]
to     = ["u_mbist_ctrl.u_seen_sync.*"]
reason = "the acknowledge as the TAP sees it returns from tck into clk through a two-flop synchroniser, so a snapshot copy waits until the TAP has seen the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.fail_q", "u_mbist_ctrl.snapshot_q"]
reason = "the fail bits are loaded in the cycle in which done rises, and the snapshot only while the TAP sees an acknowledge unequal to its request. The core reset clears neither, and the TAP captures them only through the synchronised flags"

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
# centred on the placed outline (896.256 x 373.140 um, 18 x 8 bumps), VDD
# where column plus row is even and VSS where it is odd. Each feeds the two
# M9 straps of its own net under its 16 um pad, at five points 3 um apart.
# The list below is the one that the top's grid stage writes for the outline
# that it builds (build/jacana_pfn/bump_sources.toml), and make
# check-floorplan fails when the two differ.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# The SRAMs stand inside the slices, so each slice counts with the power of
# its own sign-off run. There every SRAM counts at its Liberty model's power
# plus 4 mW, about 7.9 mW, against the specification's 4 mW active.
sources.VDD = [
  ["M9", 21.565, 5.435], ["M9", 21.565, 8.435], ["M9", 21.565, 11.435], ["M9", 21.565, 14.435],
  ["M9", 21.565, 17.435], ["M9", 27.815, 5.435], ["M9", 27.815, 8.435], ["M9", 27.815, 11.435],
  ["M9", 27.815, 14.435], ["M9", 27.815, 17.435], ["M9", 21.565, 105.435], ["M9", 21.565, 108.435],
  ["M9", 21.565, 111.435], ["M9", 21.565, 114.435], ["M9", 21.565, 117.435], ["M9", 27.815, 105.435],
  ["M9", 27.815, 108.435], ["M9", 27.815, 111.435], ["M9", 27.815, 114.435], ["M9", 27.815, 117.435],
  ["M9", 21.565, 205.435], ["M9", 21.565, 208.435], ["M9", 21.565, 211.435], ["M9", 21.565, 214.435],
  ["M9", 21.565, 217.435], ["M9", 27.815, 205.435], ["M9", 27.815, 208.435], ["M9", 27.815, 211.435],
  ["M9", 27.815, 214.435], ["M9", 27.815, 217.435], ["M9", 21.565, 305.435], ["M9", 21.565, 308.435],
  ["M9", 21.565, 311.435], ["M9", 21.565, 314.435], ["M9", 21.565, 317.435], ["M9", 27.815, 305.435],
  ["M9", 27.815, 308.435], ["M9", 27.815, 311.435], ["M9", 27.815, 314.435], ["M9", 27.815, 317.435],
  ["M9", 71.565, 55.435], ["M9", 71.565, 58.435], ["M9", 71.565, 61.435], ["M9", 71.565, 64.435],
  ["M9", 71.565, 67.435], ["M9", 77.815, 55.435], ["M9", 77.815, 58.435], ["M9", 77.815, 61.435],
  ["M9", 77.815, 64.435], ["M9", 77.815, 67.435], ["M9", 71.565, 155.435], ["M9", 71.565, 158.435],
  ["M9", 71.565, 161.435], ["M9", 71.565, 164.435], ["M9", 71.565, 167.435], ["M9", 77.815, 155.435],
  ["M9", 77.815, 158.435], ["M9", 77.815, 161.435], ["M9", 77.815, 164.435], ["M9", 77.815, 167.435],
  ["M9", 71.565, 255.435], ["M9", 71.565, 258.435], ["M9", 71.565, 261.435], ["M9", 71.565, 264.435],
  ["M9", 71.565, 267.435], ["M9", 77.815, 255.435], ["M9", 77.815, 258.435], ["M9", 77.815, 261.435],
  ["M9", 77.815, 264.435], ["M9", 77.815, 267.435], ["M9", 71.565, 355.435], ["M9", 71.565, 358.435],
  ["M9", 71.565, 361.435], ["M9", 71.565, 364.435], ["M9", 71.565, 367.435], ["M9", 77.815, 355.435],
  ["M9", 77.815, 358.435], ["M9", 77.815, 361.435], ["M9", 77.815, 364.435], ["M9", 77.815, 367.435],
  ["M9", 121.565, 5.435], ["M9", 121.565, 8.435], ["M9", 121.565, 11.435], ["M9", 121.565, 14.435],
  ["M9", 121.565, 17.435], ["M9", 127.815, 5.435], ["M9", 127.815, 8.435], ["M9", 127.815, 11.435],
  ["M9", 127.815, 14.435], ["M9", 127.815, 17.435], ["M9", 121.565, 105.435], ["M9", 121.565, 108.435],
  ["M9", 121.565, 111.435], ["M9", 121.565, 114.435], ["M9", 121.565, 117.435], ["M9", 127.815, 105.435],
  ["M9", 127.815, 108.435], ["M9", 127.815, 111.435], ["M9", 127.815, 114.435], ["M9", 127.815, 117.435],
  ["M9", 121.565, 205.435], ["M9", 121.565, 208.435], ["M9", 121.565, 211.435], ["M9", 121.565, 214.435],
  ["M9", 121.565, 217.435], ["M9", 127.815, 205.435], ["M9", 127.815, 208.435], ["M9", 127.815, 211.435],
  ["M9", 127.815, 214.435], ["M9", 127.815, 217.435], ["M9", 121.565, 305.435], ["M9", 121.565, 308.435],
  ["M9", 121.565, 311.435], ["M9", 121.565, 314.435], ["M9", 121.565, 317.435], ["M9", 127.815, 305.435],
  ["M9", 127.815, 308.435], ["M9", 127.815, 311.435], ["M9", 127.815, 314.435], ["M9", 127.815, 317.435],
  ["M9", 171.565, 55.435], ["M9", 171.565, 58.435], ["M9", 171.565, 61.435], ["M9", 171.565, 64.435],
  ["M9", 171.565, 67.435], ["M9", 177.815, 55.435], ["M9", 177.815, 58.435], ["M9", 177.815, 61.435],
  ["M9", 177.815, 64.435], ["M9", 177.815, 67.435], ["M9", 171.565, 155.435], ["M9", 171.565, 158.435],
  ["M9", 171.565, 161.435], ["M9", 171.565, 164.435], ["M9", 171.565, 167.435], ["M9", 177.815, 155.435],
  ["M9", 177.815, 158.435], ["M9", 177.815, 161.435], ["M9", 177.815, 164.435], ["M9", 177.815, 167.435],
  ["M9", 171.565, 255.435], ["M9", 171.565, 258.435], ["M9", 171.565, 261.435], ["M9", 171.565, 264.435],
  ["M9", 171.565, 267.435], ["M9", 177.815, 255.435], ["M9", 177.815, 258.435], ["M9", 177.815, 261.435],
  ["M9", 177.815, 264.435], ["M9", 177.815, 267.435], ["M9", 171.565, 355.435], ["M9", 171.565, 358.435],
  ["M9", 171.565, 361.435], ["M9", 171.565, 364.435], ["M9", 171.565, 367.435], ["M9", 177.815, 355.435],
  ["M9", 177.815, 358.435], ["M9", 177.815, 361.435], ["M9", 177.815, 364.435], ["M9", 177.815, 367.435],
  ["M9", 221.565, 5.435], ["M9", 221.565, 8.435], ["M9", 221.565, 11.435], ["M9", 221.565, 14.435],
  ["M9", 221.565, 17.435], ["M9", 227.815, 5.435], ["M9", 227.815, 8.435], ["M9", 227.815, 11.435],
  ["M9", 227.815, 14.435], ["M9", 227.815, 17.435], ["M9", 221.565, 105.435], ["M9", 221.565, 108.435],
  ["M9", 221.565, 111.435], ["M9", 221.565, 114.435], ["M9", 221.565, 117.435], ["M9", 227.815, 105.435],
  ["M9", 227.815, 108.435], ["M9", 227.815, 111.435], ["M9", 227.815, 114.435], ["M9", 227.815, 117.435],
  ["M9", 221.565, 205.435], ["M9", 221.565, 208.435], ["M9", 221.565, 211.435], ["M9", 221.565, 214.435],
  ["M9", 221.565, 217.435], ["M9", 227.815, 205.435], ["M9", 227.815, 208.435], ["M9", 227.815, 211.435],
  ["M9", 227.815, 214.435], ["M9", 227.815, 217.435], ["M9", 221.565, 305.435], ["M9", 221.565, 308.435],
  ["M9", 221.565, 311.435], ["M9", 221.565, 314.435], ["M9", 221.565, 317.435], ["M9", 227.815, 305.435],
  ["M9", 227.815, 308.435], ["M9", 227.815, 311.435], ["M9", 227.815, 314.435], ["M9", 227.815, 317.435],
  ["M9", 271.565, 55.435], ["M9", 271.565, 58.435], ["M9", 271.565, 61.435], ["M9", 271.565, 64.435],
  ["M9", 271.565, 67.435], ["M9", 277.815, 55.435], ["M9", 277.815, 58.435], ["M9", 277.815, 61.435],
  ["M9", 277.815, 64.435], ["M9", 277.815, 67.435], ["M9", 271.565, 155.435], ["M9", 271.565, 158.435],
  ["M9", 271.565, 161.435], ["M9", 271.565, 164.435], ["M9", 271.565, 167.435], ["M9", 277.815, 155.435],
  ["M9", 277.815, 158.435], ["M9", 277.815, 161.435], ["M9", 277.815, 164.435], ["M9", 277.815, 167.435],
  ["M9", 271.565, 255.435], ["M9", 271.565, 258.435], ["M9", 271.565, 261.435], ["M9", 271.565, 264.435],
  ["M9", 271.565, 267.435], ["M9", 277.815, 255.435], ["M9", 277.815, 258.435], ["M9", 277.815, 261.435],
  ["M9", 277.815, 264.435], ["M9", 277.815, 267.435], ["M9", 271.565, 355.435], ["M9", 271.565, 358.435],
  ["M9", 271.565, 361.435], ["M9", 271.565, 364.435], ["M9", 271.565, 367.435], ["M9", 277.815, 355.435],
  ["M9", 277.815, 358.435], ["M9", 277.815, 361.435], ["M9", 277.815, 364.435], ["M9", 277.815, 367.435],
  ["M9", 321.565, 5.435], ["M9", 321.565, 8.435], ["M9", 321.565, 11.435], ["M9", 321.565, 14.435],
  ["M9", 321.565, 17.435], ["M9", 327.815, 5.435], ["M9", 327.815, 8.435], ["M9", 327.815, 11.435],
  ["M9", 327.815, 14.435], ["M9", 327.815, 17.435], ["M9", 321.565, 105.435], ["M9", 321.565, 108.435],
  ["M9", 321.565, 111.435], ["M9", 321.565, 114.435], ["M9", 321.565, 117.435], ["M9", 327.815, 105.435],
  ["M9", 327.815, 108.435], ["M9", 327.815, 111.435], ["M9", 327.815, 114.435], ["M9", 327.815, 117.435],
  ["M9", 321.565, 205.435], ["M9", 321.565, 208.435], ["M9", 321.565, 211.435], ["M9", 321.565, 214.435],
  ["M9", 321.565, 217.435], ["M9", 327.815, 205.435], ["M9", 327.815, 208.435], ["M9", 327.815, 211.435],
  ["M9", 327.815, 214.435], ["M9", 327.815, 217.435], ["M9", 321.565, 305.435], ["M9", 321.565, 308.435],
  ["M9", 321.565, 311.435], ["M9", 321.565, 314.435], ["M9", 321.565, 317.435], ["M9", 327.815, 305.435],
  ["M9", 327.815, 308.435], ["M9", 327.815, 311.435], ["M9", 327.815, 314.435], ["M9", 327.815, 317.435],
  ["M9", 371.565, 55.435], ["M9", 371.565, 58.435], ["M9", 371.565, 61.435], ["M9", 371.565, 64.435],
  ["M9", 371.565, 67.435], ["M9", 377.815, 55.435], ["M9", 377.815, 58.435], ["M9", 377.815, 61.435],
  ["M9", 377.815, 64.435], ["M9", 377.815, 67.435], ["M9", 371.565, 155.435], ["M9", 371.565, 158.435],
  ["M9", 371.565, 161.435], ["M9", 371.565, 164.435], ["M9", 371.565, 167.435], ["M9", 377.815, 155.435],
  ["M9", 377.815, 158.435], ["M9", 377.815, 161.435], ["M9", 377.815, 164.435], ["M9", 377.815, 167.435],
  ["M9", 371.565, 255.435], ["M9", 371.565, 258.435], ["M9", 371.565, 261.435], ["M9", 371.565, 264.435],
  ["M9", 371.565, 267.435], ["M9", 377.815, 255.435], ["M9", 377.815, 258.435], ["M9", 377.815, 261.435],
  ["M9", 377.815, 264.435], ["M9", 377.815, 267.435], ["M9", 371.565, 355.435], ["M9", 371.565, 358.435],
  ["M9", 371.565, 361.435], ["M9", 371.565, 364.435], ["M9", 371.565, 367.435], ["M9", 377.815, 355.435],
  ["M9", 377.815, 358.435], ["M9", 377.815, 361.435], ["M9", 377.815, 364.435], ["M9", 377.815, 367.435],
  ["M9", 421.565, 5.435], ["M9", 421.565, 8.435], ["M9", 421.565, 11.435], ["M9", 421.565, 14.435],
  ["M9", 421.565, 17.435], ["M9", 427.815, 5.435], ["M9", 427.815, 8.435], ["M9", 427.815, 11.435],
  ["M9", 427.815, 14.435], ["M9", 427.815, 17.435], ["M9", 421.565, 105.435], ["M9", 421.565, 108.435],
  ["M9", 421.565, 111.435], ["M9", 421.565, 114.435], ["M9", 421.565, 117.435], ["M9", 427.815, 105.435],
  ["M9", 427.815, 108.435], ["M9", 427.815, 111.435], ["M9", 427.815, 114.435], ["M9", 427.815, 117.435],
  ["M9", 421.565, 205.435], ["M9", 421.565, 208.435], ["M9", 421.565, 211.435], ["M9", 421.565, 214.435],
  ["M9", 421.565, 217.435], ["M9", 427.815, 205.435], ["M9", 427.815, 208.435], ["M9", 427.815, 211.435],
  ["M9", 427.815, 214.435], ["M9", 427.815, 217.435], ["M9", 421.565, 305.435], ["M9", 421.565, 308.435],
  ["M9", 421.565, 311.435], ["M9", 421.565, 314.435], ["M9", 421.565, 317.435], ["M9", 427.815, 305.435],
  ["M9", 427.815, 308.435], ["M9", 427.815, 311.435], ["M9", 427.815, 314.435], ["M9", 427.815, 317.435],
  ["M9", 471.565, 55.435], ["M9", 471.565, 58.435], ["M9", 471.565, 61.435], ["M9", 471.565, 64.435],
  ["M9", 471.565, 67.435], ["M9", 477.815, 55.435], ["M9", 477.815, 58.435], ["M9", 477.815, 61.435],
  ["M9", 477.815, 64.435], ["M9", 477.815, 67.435], ["M9", 471.565, 155.435], ["M9", 471.565, 158.435],
  ["M9", 471.565, 161.435], ["M9", 471.565, 164.435], ["M9", 471.565, 167.435], ["M9", 477.815, 155.435],
  ["M9", 477.815, 158.435], ["M9", 477.815, 161.435], ["M9", 477.815, 164.435], ["M9", 477.815, 167.435],
  ["M9", 471.565, 255.435], ["M9", 471.565, 258.435], ["M9", 471.565, 261.435], ["M9", 471.565, 264.435],
  ["M9", 471.565, 267.435], ["M9", 477.815, 255.435], ["M9", 477.815, 258.435], ["M9", 477.815, 261.435],
  ["M9", 477.815, 264.435], ["M9", 477.815, 267.435], ["M9", 471.565, 355.435], ["M9", 471.565, 358.435],
  ["M9", 471.565, 361.435], ["M9", 471.565, 364.435], ["M9", 471.565, 367.435], ["M9", 477.815, 355.435],
  ["M9", 477.815, 358.435], ["M9", 477.815, 361.435], ["M9", 477.815, 364.435], ["M9", 477.815, 367.435],
  ["M9", 521.565, 5.435], ["M9", 521.565, 8.435], ["M9", 521.565, 11.435], ["M9", 521.565, 14.435],
  ["M9", 521.565, 17.435], ["M9", 527.815, 5.435], ["M9", 527.815, 8.435], ["M9", 527.815, 11.435],
  ["M9", 527.815, 14.435], ["M9", 527.815, 17.435], ["M9", 521.565, 105.435], ["M9", 521.565, 108.435],
  ["M9", 521.565, 111.435], ["M9", 521.565, 114.435], ["M9", 521.565, 117.435], ["M9", 527.815, 105.435],
  ["M9", 527.815, 108.435], ["M9", 527.815, 111.435], ["M9", 527.815, 114.435], ["M9", 527.815, 117.435],
  ["M9", 521.565, 205.435], ["M9", 521.565, 208.435], ["M9", 521.565, 211.435], ["M9", 521.565, 214.435],
  ["M9", 521.565, 217.435], ["M9", 527.815, 205.435], ["M9", 527.815, 208.435], ["M9", 527.815, 211.435],
  ["M9", 527.815, 214.435], ["M9", 527.815, 217.435], ["M9", 521.565, 305.435], ["M9", 521.565, 308.435],
  ["M9", 521.565, 311.435], ["M9", 521.565, 314.435], ["M9", 521.565, 317.435], ["M9", 527.815, 305.435],
  ["M9", 527.815, 308.435], ["M9", 527.815, 311.435], ["M9", 527.815, 314.435], ["M9", 527.815, 317.435],
  ["M9", 571.565, 55.435], ["M9", 571.565, 58.435], ["M9", 571.565, 61.435], ["M9", 571.565, 64.435],
  ["M9", 571.565, 67.435], ["M9", 577.815, 55.435], ["M9", 577.815, 58.435], ["M9", 577.815, 61.435],
  ["M9", 577.815, 64.435], ["M9", 577.815, 67.435], ["M9", 571.565, 155.435], ["M9", 571.565, 158.435],
  ["M9", 571.565, 161.435], ["M9", 571.565, 164.435], ["M9", 571.565, 167.435], ["M9", 577.815, 155.435],
  ["M9", 577.815, 158.435], ["M9", 577.815, 161.435], ["M9", 577.815, 164.435], ["M9", 577.815, 167.435],
  ["M9", 571.565, 255.435], ["M9", 571.565, 258.435], ["M9", 571.565, 261.435], ["M9", 571.565, 264.435],
  ["M9", 571.565, 267.435], ["M9", 577.815, 255.435], ["M9", 577.815, 258.435], ["M9", 577.815, 261.435],
  ["M9", 577.815, 264.435], ["M9", 577.815, 267.435], ["M9", 571.565, 355.435], ["M9", 571.565, 358.435],
  ["M9", 571.565, 361.435], ["M9", 571.565, 364.435], ["M9", 571.565, 367.435], ["M9", 577.815, 355.435],
  ["M9", 577.815, 358.435], ["M9", 577.815, 361.435], ["M9", 577.815, 364.435], ["M9", 577.815, 367.435],
  ["M9", 621.565, 5.435], ["M9", 621.565, 8.435], ["M9", 621.565, 11.435], ["M9", 621.565, 14.435],
  ["M9", 621.565, 17.435], ["M9", 627.815, 5.435], ["M9", 627.815, 8.435], ["M9", 627.815, 11.435],
  ["M9", 627.815, 14.435], ["M9", 627.815, 17.435], ["M9", 621.565, 105.435], ["M9", 621.565, 108.435],
  ["M9", 621.565, 111.435], ["M9", 621.565, 114.435], ["M9", 621.565, 117.435], ["M9", 627.815, 105.435],
  ["M9", 627.815, 108.435], ["M9", 627.815, 111.435], ["M9", 627.815, 114.435], ["M9", 627.815, 117.435],
  ["M9", 621.565, 205.435], ["M9", 621.565, 208.435], ["M9", 621.565, 211.435], ["M9", 621.565, 214.435],
  ["M9", 621.565, 217.435], ["M9", 627.815, 205.435], ["M9", 627.815, 208.435], ["M9", 627.815, 211.435],
  ["M9", 627.815, 214.435], ["M9", 627.815, 217.435], ["M9", 621.565, 305.435], ["M9", 621.565, 308.435],
  ["M9", 621.565, 311.435], ["M9", 621.565, 314.435], ["M9", 621.565, 317.435], ["M9", 627.815, 305.435],
  ["M9", 627.815, 308.435], ["M9", 627.815, 311.435], ["M9", 627.815, 314.435], ["M9", 627.815, 317.435],
  ["M9", 671.565, 55.435], ["M9", 671.565, 58.435], ["M9", 671.565, 61.435], ["M9", 671.565, 64.435],
  ["M9", 671.565, 67.435], ["M9", 677.815, 55.435], ["M9", 677.815, 58.435], ["M9", 677.815, 61.435],
  ["M9", 677.815, 64.435], ["M9", 677.815, 67.435], ["M9", 671.565, 155.435], ["M9", 671.565, 158.435],
  ["M9", 671.565, 161.435], ["M9", 671.565, 164.435], ["M9", 671.565, 167.435], ["M9", 677.815, 155.435],
  ["M9", 677.815, 158.435], ["M9", 677.815, 161.435], ["M9", 677.815, 164.435], ["M9", 677.815, 167.435],
  ["M9", 671.565, 255.435], ["M9", 671.565, 258.435], ["M9", 671.565, 261.435], ["M9", 671.565, 264.435],
  ["M9", 671.565, 267.435], ["M9", 677.815, 255.435], ["M9", 677.815, 258.435], ["M9", 677.815, 261.435],
  ["M9", 677.815, 264.435], ["M9", 677.815, 267.435], ["M9", 671.565, 355.435], ["M9", 671.565, 358.435],
  ["M9", 671.565, 361.435], ["M9", 671.565, 364.435], ["M9", 671.565, 367.435], ["M9", 677.815, 355.435],
  ["M9", 677.815, 358.435], ["M9", 677.815, 361.435], ["M9", 677.815, 364.435], ["M9", 677.815, 367.435],
  ["M9", 721.565, 5.435], ["M9", 721.565, 8.435], ["M9", 721.565, 11.435], ["M9", 721.565, 14.435],
  ["M9", 721.565, 17.435], ["M9", 727.815, 5.435], ["M9", 727.815, 8.435], ["M9", 727.815, 11.435],
  ["M9", 727.815, 14.435], ["M9", 727.815, 17.435], ["M9", 721.565, 105.435], ["M9", 721.565, 108.435],
  ["M9", 721.565, 111.435], ["M9", 721.565, 114.435], ["M9", 721.565, 117.435], ["M9", 727.815, 105.435],
  ["M9", 727.815, 108.435], ["M9", 727.815, 111.435], ["M9", 727.815, 114.435], ["M9", 727.815, 117.435],
  ["M9", 721.565, 205.435], ["M9", 721.565, 208.435], ["M9", 721.565, 211.435], ["M9", 721.565, 214.435],
  ["M9", 721.565, 217.435], ["M9", 727.815, 205.435], ["M9", 727.815, 208.435], ["M9", 727.815, 211.435],
  ["M9", 727.815, 214.435], ["M9", 727.815, 217.435], ["M9", 721.565, 305.435], ["M9", 721.565, 308.435],
  ["M9", 721.565, 311.435], ["M9", 721.565, 314.435], ["M9", 721.565, 317.435], ["M9", 727.815, 305.435],
  ["M9", 727.815, 308.435], ["M9", 727.815, 311.435], ["M9", 727.815, 314.435], ["M9", 727.815, 317.435],
  ["M9", 771.565, 55.435], ["M9", 771.565, 58.435], ["M9", 771.565, 61.435], ["M9", 771.565, 64.435],
  ["M9", 771.565, 67.435], ["M9", 777.815, 55.435], ["M9", 777.815, 58.435], ["M9", 777.815, 61.435],
  ["M9", 777.815, 64.435], ["M9", 777.815, 67.435], ["M9", 771.565, 155.435], ["M9", 771.565, 158.435],
  ["M9", 771.565, 161.435], ["M9", 771.565, 164.435], ["M9", 771.565, 167.435], ["M9", 777.815, 155.435],
  ["M9", 777.815, 158.435], ["M9", 777.815, 161.435], ["M9", 777.815, 164.435], ["M9", 777.815, 167.435],
  ["M9", 771.565, 255.435], ["M9", 771.565, 258.435], ["M9", 771.565, 261.435], ["M9", 771.565, 264.435],
  ["M9", 771.565, 267.435], ["M9", 777.815, 255.435], ["M9", 777.815, 258.435], ["M9", 777.815, 261.435],
  ["M9", 777.815, 264.435], ["M9", 777.815, 267.435], ["M9", 771.565, 355.435], ["M9", 771.565, 358.435],
  ["M9", 771.565, 361.435], ["M9", 771.565, 364.435], ["M9", 771.565, 367.435], ["M9", 777.815, 355.435],
  ["M9", 777.815, 358.435], ["M9", 777.815, 361.435], ["M9", 777.815, 364.435], ["M9", 777.815, 367.435],
  ["M9", 821.565, 5.435], ["M9", 821.565, 8.435], ["M9", 821.565, 11.435], ["M9", 821.565, 14.435],
  ["M9", 821.565, 17.435], ["M9", 827.815, 5.435], ["M9", 827.815, 8.435], ["M9", 827.815, 11.435],
  ["M9", 827.815, 14.435], ["M9", 827.815, 17.435], ["M9", 821.565, 105.435], ["M9", 821.565, 108.435],
  ["M9", 821.565, 111.435], ["M9", 821.565, 114.435], ["M9", 821.565, 117.435], ["M9", 827.815, 105.435],
  ["M9", 827.815, 108.435], ["M9", 827.815, 111.435], ["M9", 827.815, 114.435], ["M9", 827.815, 117.435],
  ["M9", 821.565, 205.435], ["M9", 821.565, 208.435], ["M9", 821.565, 211.435], ["M9", 821.565, 214.435],
  ["M9", 821.565, 217.435], ["M9", 827.815, 205.435], ["M9", 827.815, 208.435], ["M9", 827.815, 211.435],
  ["M9", 827.815, 214.435], ["M9", 827.815, 217.435], ["M9", 821.565, 305.435], ["M9", 821.565, 308.435],
  ["M9", 821.565, 311.435], ["M9", 821.565, 314.435], ["M9", 821.565, 317.435], ["M9", 827.815, 305.435],
  ["M9", 827.815, 308.435], ["M9", 827.815, 311.435], ["M9", 827.815, 314.435], ["M9", 827.815, 317.435],
  ["M9", 871.565, 55.435], ["M9", 871.565, 58.435], ["M9", 871.565, 61.435], ["M9", 871.565, 64.435],
  ["M9", 871.565, 67.435], ["M9", 877.815, 55.435], ["M9", 877.815, 58.435], ["M9", 877.815, 61.435],
  ["M9", 877.815, 64.435], ["M9", 877.815, 67.435], ["M9", 871.565, 155.435], ["M9", 871.565, 158.435],
  ["M9", 871.565, 161.435], ["M9", 871.565, 164.435], ["M9", 871.565, 167.435], ["M9", 877.815, 155.435],
  ["M9", 877.815, 158.435], ["M9", 877.815, 161.435], ["M9", 877.815, 164.435], ["M9", 877.815, 167.435],
  ["M9", 871.565, 255.435], ["M9", 871.565, 258.435], ["M9", 871.565, 261.435], ["M9", 871.565, 264.435],
  ["M9", 871.565, 267.435], ["M9", 877.815, 255.435], ["M9", 877.815, 258.435], ["M9", 877.815, 261.435],
  ["M9", 877.815, 264.435], ["M9", 877.815, 267.435], ["M9", 871.565, 355.435], ["M9", 871.565, 358.435],
  ["M9", 871.565, 361.435], ["M9", 871.565, 364.435], ["M9", 871.565, 367.435], ["M9", 877.815, 355.435],
  ["M9", 877.815, 358.435], ["M9", 877.815, 361.435], ["M9", 877.815, 364.435], ["M9", 877.815, 367.435],
]
sources.VSS = [
  ["M9", 18.440, 55.435], ["M9", 18.440, 58.435], ["M9", 18.440, 61.435], ["M9", 18.440, 64.435],
  ["M9", 18.440, 67.435], ["M9", 24.690, 55.435], ["M9", 24.690, 58.435], ["M9", 24.690, 61.435],
  ["M9", 24.690, 64.435], ["M9", 24.690, 67.435], ["M9", 18.440, 155.435], ["M9", 18.440, 158.435],
  ["M9", 18.440, 161.435], ["M9", 18.440, 164.435], ["M9", 18.440, 167.435], ["M9", 24.690, 155.435],
  ["M9", 24.690, 158.435], ["M9", 24.690, 161.435], ["M9", 24.690, 164.435], ["M9", 24.690, 167.435],
  ["M9", 18.440, 255.435], ["M9", 18.440, 258.435], ["M9", 18.440, 261.435], ["M9", 18.440, 264.435],
  ["M9", 18.440, 267.435], ["M9", 24.690, 255.435], ["M9", 24.690, 258.435], ["M9", 24.690, 261.435],
  ["M9", 24.690, 264.435], ["M9", 24.690, 267.435], ["M9", 18.440, 355.435], ["M9", 18.440, 358.435],
  ["M9", 18.440, 361.435], ["M9", 18.440, 364.435], ["M9", 18.440, 367.435], ["M9", 24.690, 355.435],
  ["M9", 24.690, 358.435], ["M9", 24.690, 361.435], ["M9", 24.690, 364.435], ["M9", 24.690, 367.435],
  ["M9", 68.440, 5.435], ["M9", 68.440, 8.435], ["M9", 68.440, 11.435], ["M9", 68.440, 14.435],
  ["M9", 68.440, 17.435], ["M9", 74.690, 5.435], ["M9", 74.690, 8.435], ["M9", 74.690, 11.435],
  ["M9", 74.690, 14.435], ["M9", 74.690, 17.435], ["M9", 68.440, 105.435], ["M9", 68.440, 108.435],
  ["M9", 68.440, 111.435], ["M9", 68.440, 114.435], ["M9", 68.440, 117.435], ["M9", 74.690, 105.435],
  ["M9", 74.690, 108.435], ["M9", 74.690, 111.435], ["M9", 74.690, 114.435], ["M9", 74.690, 117.435],
  ["M9", 68.440, 205.435], ["M9", 68.440, 208.435], ["M9", 68.440, 211.435], ["M9", 68.440, 214.435],
  ["M9", 68.440, 217.435], ["M9", 74.690, 205.435], ["M9", 74.690, 208.435], ["M9", 74.690, 211.435],
  ["M9", 74.690, 214.435], ["M9", 74.690, 217.435], ["M9", 68.440, 305.435], ["M9", 68.440, 308.435],
  ["M9", 68.440, 311.435], ["M9", 68.440, 314.435], ["M9", 68.440, 317.435], ["M9", 74.690, 305.435],
  ["M9", 74.690, 308.435], ["M9", 74.690, 311.435], ["M9", 74.690, 314.435], ["M9", 74.690, 317.435],
  ["M9", 118.440, 55.435], ["M9", 118.440, 58.435], ["M9", 118.440, 61.435], ["M9", 118.440, 64.435],
  ["M9", 118.440, 67.435], ["M9", 124.690, 55.435], ["M9", 124.690, 58.435], ["M9", 124.690, 61.435],
  ["M9", 124.690, 64.435], ["M9", 124.690, 67.435], ["M9", 118.440, 155.435], ["M9", 118.440, 158.435],
  ["M9", 118.440, 161.435], ["M9", 118.440, 164.435], ["M9", 118.440, 167.435], ["M9", 124.690, 155.435],
  ["M9", 124.690, 158.435], ["M9", 124.690, 161.435], ["M9", 124.690, 164.435], ["M9", 124.690, 167.435],
  ["M9", 118.440, 255.435], ["M9", 118.440, 258.435], ["M9", 118.440, 261.435], ["M9", 118.440, 264.435],
  ["M9", 118.440, 267.435], ["M9", 124.690, 255.435], ["M9", 124.690, 258.435], ["M9", 124.690, 261.435],
  ["M9", 124.690, 264.435], ["M9", 124.690, 267.435], ["M9", 118.440, 355.435], ["M9", 118.440, 358.435],
  ["M9", 118.440, 361.435], ["M9", 118.440, 364.435], ["M9", 118.440, 367.435], ["M9", 124.690, 355.435],
  ["M9", 124.690, 358.435], ["M9", 124.690, 361.435], ["M9", 124.690, 364.435], ["M9", 124.690, 367.435],
  ["M9", 168.440, 5.435], ["M9", 168.440, 8.435], ["M9", 168.440, 11.435], ["M9", 168.440, 14.435],
  ["M9", 168.440, 17.435], ["M9", 174.690, 5.435], ["M9", 174.690, 8.435], ["M9", 174.690, 11.435],
  ["M9", 174.690, 14.435], ["M9", 174.690, 17.435], ["M9", 168.440, 105.435], ["M9", 168.440, 108.435],
  ["M9", 168.440, 111.435], ["M9", 168.440, 114.435], ["M9", 168.440, 117.435], ["M9", 174.690, 105.435],
  ["M9", 174.690, 108.435], ["M9", 174.690, 111.435], ["M9", 174.690, 114.435], ["M9", 174.690, 117.435],
  ["M9", 168.440, 205.435], ["M9", 168.440, 208.435], ["M9", 168.440, 211.435], ["M9", 168.440, 214.435],
  ["M9", 168.440, 217.435], ["M9", 174.690, 205.435], ["M9", 174.690, 208.435], ["M9", 174.690, 211.435],
  ["M9", 174.690, 214.435], ["M9", 174.690, 217.435], ["M9", 168.440, 305.435], ["M9", 168.440, 308.435],
  ["M9", 168.440, 311.435], ["M9", 168.440, 314.435], ["M9", 168.440, 317.435], ["M9", 174.690, 305.435],
  ["M9", 174.690, 308.435], ["M9", 174.690, 311.435], ["M9", 174.690, 314.435], ["M9", 174.690, 317.435],
  ["M9", 218.440, 55.435], ["M9", 218.440, 58.435], ["M9", 218.440, 61.435], ["M9", 218.440, 64.435],
  ["M9", 218.440, 67.435], ["M9", 224.690, 55.435], ["M9", 224.690, 58.435], ["M9", 224.690, 61.435],
  ["M9", 224.690, 64.435], ["M9", 224.690, 67.435], ["M9", 218.440, 155.435], ["M9", 218.440, 158.435],
  ["M9", 218.440, 161.435], ["M9", 218.440, 164.435], ["M9", 218.440, 167.435], ["M9", 224.690, 155.435],
  ["M9", 224.690, 158.435], ["M9", 224.690, 161.435], ["M9", 224.690, 164.435], ["M9", 224.690, 167.435],
  ["M9", 218.440, 255.435], ["M9", 218.440, 258.435], ["M9", 218.440, 261.435], ["M9", 218.440, 264.435],
  ["M9", 218.440, 267.435], ["M9", 224.690, 255.435], ["M9", 224.690, 258.435], ["M9", 224.690, 261.435],
  ["M9", 224.690, 264.435], ["M9", 224.690, 267.435], ["M9", 218.440, 355.435], ["M9", 218.440, 358.435],
  ["M9", 218.440, 361.435], ["M9", 218.440, 364.435], ["M9", 218.440, 367.435], ["M9", 224.690, 355.435],
  ["M9", 224.690, 358.435], ["M9", 224.690, 361.435], ["M9", 224.690, 364.435], ["M9", 224.690, 367.435],
  ["M9", 268.440, 5.435], ["M9", 268.440, 8.435], ["M9", 268.440, 11.435], ["M9", 268.440, 14.435],
  ["M9", 268.440, 17.435], ["M9", 274.690, 5.435], ["M9", 274.690, 8.435], ["M9", 274.690, 11.435],
  ["M9", 274.690, 14.435], ["M9", 274.690, 17.435], ["M9", 268.440, 105.435], ["M9", 268.440, 108.435],
  ["M9", 268.440, 111.435], ["M9", 268.440, 114.435], ["M9", 268.440, 117.435], ["M9", 274.690, 105.435],
  ["M9", 274.690, 108.435], ["M9", 274.690, 111.435], ["M9", 274.690, 114.435], ["M9", 274.690, 117.435],
  ["M9", 268.440, 205.435], ["M9", 268.440, 208.435], ["M9", 268.440, 211.435], ["M9", 268.440, 214.435],
  ["M9", 268.440, 217.435], ["M9", 274.690, 205.435], ["M9", 274.690, 208.435], ["M9", 274.690, 211.435],
  ["M9", 274.690, 214.435], ["M9", 274.690, 217.435], ["M9", 268.440, 305.435], ["M9", 268.440, 308.435],
  ["M9", 268.440, 311.435], ["M9", 268.440, 314.435], ["M9", 268.440, 317.435], ["M9", 274.690, 305.435],
  ["M9", 274.690, 308.435], ["M9", 274.690, 311.435], ["M9", 274.690, 314.435], ["M9", 274.690, 317.435],
  ["M9", 318.440, 55.435], ["M9", 318.440, 58.435], ["M9", 318.440, 61.435], ["M9", 318.440, 64.435],
  ["M9", 318.440, 67.435], ["M9", 324.690, 55.435], ["M9", 324.690, 58.435], ["M9", 324.690, 61.435],
  ["M9", 324.690, 64.435], ["M9", 324.690, 67.435], ["M9", 318.440, 155.435], ["M9", 318.440, 158.435],
  ["M9", 318.440, 161.435], ["M9", 318.440, 164.435], ["M9", 318.440, 167.435], ["M9", 324.690, 155.435],
  ["M9", 324.690, 158.435], ["M9", 324.690, 161.435], ["M9", 324.690, 164.435], ["M9", 324.690, 167.435],
  ["M9", 318.440, 255.435], ["M9", 318.440, 258.435], ["M9", 318.440, 261.435], ["M9", 318.440, 264.435],
  ["M9", 318.440, 267.435], ["M9", 324.690, 255.435], ["M9", 324.690, 258.435], ["M9", 324.690, 261.435],
  ["M9", 324.690, 264.435], ["M9", 324.690, 267.435], ["M9", 318.440, 355.435], ["M9", 318.440, 358.435],
  ["M9", 318.440, 361.435], ["M9", 318.440, 364.435], ["M9", 318.440, 367.435], ["M9", 324.690, 355.435],
  ["M9", 324.690, 358.435], ["M9", 324.690, 361.435], ["M9", 324.690, 364.435], ["M9", 324.690, 367.435],
  ["M9", 368.440, 5.435], ["M9", 368.440, 8.435], ["M9", 368.440, 11.435], ["M9", 368.440, 14.435],
  ["M9", 368.440, 17.435], ["M9", 374.690, 5.435], ["M9", 374.690, 8.435], ["M9", 374.690, 11.435],
  ["M9", 374.690, 14.435], ["M9", 374.690, 17.435], ["M9", 368.440, 105.435], ["M9", 368.440, 108.435],
  ["M9", 368.440, 111.435], ["M9", 368.440, 114.435], ["M9", 368.440, 117.435], ["M9", 374.690, 105.435],
  ["M9", 374.690, 108.435], ["M9", 374.690, 111.435], ["M9", 374.690, 114.435], ["M9", 374.690, 117.435],
  ["M9", 368.440, 205.435], ["M9", 368.440, 208.435], ["M9", 368.440, 211.435], ["M9", 368.440, 214.435],
  ["M9", 368.440, 217.435], ["M9", 374.690, 205.435], ["M9", 374.690, 208.435], ["M9", 374.690, 211.435],
  ["M9", 374.690, 214.435], ["M9", 374.690, 217.435], ["M9", 368.440, 305.435], ["M9", 368.440, 308.435],
  ["M9", 368.440, 311.435], ["M9", 368.440, 314.435], ["M9", 368.440, 317.435], ["M9", 374.690, 305.435],
  ["M9", 374.690, 308.435], ["M9", 374.690, 311.435], ["M9", 374.690, 314.435], ["M9", 374.690, 317.435],
  ["M9", 418.440, 55.435], ["M9", 418.440, 58.435], ["M9", 418.440, 61.435], ["M9", 418.440, 64.435],
  ["M9", 418.440, 67.435], ["M9", 424.690, 55.435], ["M9", 424.690, 58.435], ["M9", 424.690, 61.435],
  ["M9", 424.690, 64.435], ["M9", 424.690, 67.435], ["M9", 418.440, 155.435], ["M9", 418.440, 158.435],
  ["M9", 418.440, 161.435], ["M9", 418.440, 164.435], ["M9", 418.440, 167.435], ["M9", 424.690, 155.435],
  ["M9", 424.690, 158.435], ["M9", 424.690, 161.435], ["M9", 424.690, 164.435], ["M9", 424.690, 167.435],
  ["M9", 418.440, 255.435], ["M9", 418.440, 258.435], ["M9", 418.440, 261.435], ["M9", 418.440, 264.435],
  ["M9", 418.440, 267.435], ["M9", 424.690, 255.435], ["M9", 424.690, 258.435], ["M9", 424.690, 261.435],
  ["M9", 424.690, 264.435], ["M9", 424.690, 267.435], ["M9", 418.440, 355.435], ["M9", 418.440, 358.435],
  ["M9", 418.440, 361.435], ["M9", 418.440, 364.435], ["M9", 418.440, 367.435], ["M9", 424.690, 355.435],
  ["M9", 424.690, 358.435], ["M9", 424.690, 361.435], ["M9", 424.690, 364.435], ["M9", 424.690, 367.435],
  ["M9", 468.440, 5.435], ["M9", 468.440, 8.435], ["M9", 468.440, 11.435], ["M9", 468.440, 14.435],
  ["M9", 468.440, 17.435], ["M9", 474.690, 5.435], ["M9", 474.690, 8.435], ["M9", 474.690, 11.435],
  ["M9", 474.690, 14.435], ["M9", 474.690, 17.435], ["M9", 468.440, 105.435], ["M9", 468.440, 108.435],
  ["M9", 468.440, 111.435], ["M9", 468.440, 114.435], ["M9", 468.440, 117.435], ["M9", 474.690, 105.435],
  ["M9", 474.690, 108.435], ["M9", 474.690, 111.435], ["M9", 474.690, 114.435], ["M9", 474.690, 117.435],
  ["M9", 468.440, 205.435], ["M9", 468.440, 208.435], ["M9", 468.440, 211.435], ["M9", 468.440, 214.435],
  ["M9", 468.440, 217.435], ["M9", 474.690, 205.435], ["M9", 474.690, 208.435], ["M9", 474.690, 211.435],
  ["M9", 474.690, 214.435], ["M9", 474.690, 217.435], ["M9", 468.440, 305.435], ["M9", 468.440, 308.435],
  ["M9", 468.440, 311.435], ["M9", 468.440, 314.435], ["M9", 468.440, 317.435], ["M9", 474.690, 305.435],
  ["M9", 474.690, 308.435], ["M9", 474.690, 311.435], ["M9", 474.690, 314.435], ["M9", 474.690, 317.435],
  ["M9", 518.440, 55.435], ["M9", 518.440, 58.435], ["M9", 518.440, 61.435], ["M9", 518.440, 64.435],
  ["M9", 518.440, 67.435], ["M9", 524.690, 55.435], ["M9", 524.690, 58.435], ["M9", 524.690, 61.435],
  ["M9", 524.690, 64.435], ["M9", 524.690, 67.435], ["M9", 518.440, 155.435], ["M9", 518.440, 158.435],
  ["M9", 518.440, 161.435], ["M9", 518.440, 164.435], ["M9", 518.440, 167.435], ["M9", 524.690, 155.435],
  ["M9", 524.690, 158.435], ["M9", 524.690, 161.435], ["M9", 524.690, 164.435], ["M9", 524.690, 167.435],
  ["M9", 518.440, 255.435], ["M9", 518.440, 258.435], ["M9", 518.440, 261.435], ["M9", 518.440, 264.435],
  ["M9", 518.440, 267.435], ["M9", 524.690, 255.435], ["M9", 524.690, 258.435], ["M9", 524.690, 261.435],
  ["M9", 524.690, 264.435], ["M9", 524.690, 267.435], ["M9", 518.440, 355.435], ["M9", 518.440, 358.435],
  ["M9", 518.440, 361.435], ["M9", 518.440, 364.435], ["M9", 518.440, 367.435], ["M9", 524.690, 355.435],
  ["M9", 524.690, 358.435], ["M9", 524.690, 361.435], ["M9", 524.690, 364.435], ["M9", 524.690, 367.435],
  ["M9", 568.440, 5.435], ["M9", 568.440, 8.435], ["M9", 568.440, 11.435], ["M9", 568.440, 14.435],
  ["M9", 568.440, 17.435], ["M9", 574.690, 5.435], ["M9", 574.690, 8.435], ["M9", 574.690, 11.435],
  ["M9", 574.690, 14.435], ["M9", 574.690, 17.435], ["M9", 568.440, 105.435], ["M9", 568.440, 108.435],
  ["M9", 568.440, 111.435], ["M9", 568.440, 114.435], ["M9", 568.440, 117.435], ["M9", 574.690, 105.435],
  ["M9", 574.690, 108.435], ["M9", 574.690, 111.435], ["M9", 574.690, 114.435], ["M9", 574.690, 117.435],
  ["M9", 568.440, 205.435], ["M9", 568.440, 208.435], ["M9", 568.440, 211.435], ["M9", 568.440, 214.435],
  ["M9", 568.440, 217.435], ["M9", 574.690, 205.435], ["M9", 574.690, 208.435], ["M9", 574.690, 211.435],
  ["M9", 574.690, 214.435], ["M9", 574.690, 217.435], ["M9", 568.440, 305.435], ["M9", 568.440, 308.435],
  ["M9", 568.440, 311.435], ["M9", 568.440, 314.435], ["M9", 568.440, 317.435], ["M9", 574.690, 305.435],
  ["M9", 574.690, 308.435], ["M9", 574.690, 311.435], ["M9", 574.690, 314.435], ["M9", 574.690, 317.435],
  ["M9", 618.440, 55.435], ["M9", 618.440, 58.435], ["M9", 618.440, 61.435], ["M9", 618.440, 64.435],
  ["M9", 618.440, 67.435], ["M9", 624.690, 55.435], ["M9", 624.690, 58.435], ["M9", 624.690, 61.435],
  ["M9", 624.690, 64.435], ["M9", 624.690, 67.435], ["M9", 618.440, 155.435], ["M9", 618.440, 158.435],
  ["M9", 618.440, 161.435], ["M9", 618.440, 164.435], ["M9", 618.440, 167.435], ["M9", 624.690, 155.435],
  ["M9", 624.690, 158.435], ["M9", 624.690, 161.435], ["M9", 624.690, 164.435], ["M9", 624.690, 167.435],
  ["M9", 618.440, 255.435], ["M9", 618.440, 258.435], ["M9", 618.440, 261.435], ["M9", 618.440, 264.435],
  ["M9", 618.440, 267.435], ["M9", 624.690, 255.435], ["M9", 624.690, 258.435], ["M9", 624.690, 261.435],
  ["M9", 624.690, 264.435], ["M9", 624.690, 267.435], ["M9", 618.440, 355.435], ["M9", 618.440, 358.435],
  ["M9", 618.440, 361.435], ["M9", 618.440, 364.435], ["M9", 618.440, 367.435], ["M9", 624.690, 355.435],
  ["M9", 624.690, 358.435], ["M9", 624.690, 361.435], ["M9", 624.690, 364.435], ["M9", 624.690, 367.435],
  ["M9", 668.440, 5.435], ["M9", 668.440, 8.435], ["M9", 668.440, 11.435], ["M9", 668.440, 14.435],
  ["M9", 668.440, 17.435], ["M9", 674.690, 5.435], ["M9", 674.690, 8.435], ["M9", 674.690, 11.435],
  ["M9", 674.690, 14.435], ["M9", 674.690, 17.435], ["M9", 668.440, 105.435], ["M9", 668.440, 108.435],
  ["M9", 668.440, 111.435], ["M9", 668.440, 114.435], ["M9", 668.440, 117.435], ["M9", 674.690, 105.435],
  ["M9", 674.690, 108.435], ["M9", 674.690, 111.435], ["M9", 674.690, 114.435], ["M9", 674.690, 117.435],
  ["M9", 668.440, 205.435], ["M9", 668.440, 208.435], ["M9", 668.440, 211.435], ["M9", 668.440, 214.435],
  ["M9", 668.440, 217.435], ["M9", 674.690, 205.435], ["M9", 674.690, 208.435], ["M9", 674.690, 211.435],
  ["M9", 674.690, 214.435], ["M9", 674.690, 217.435], ["M9", 668.440, 305.435], ["M9", 668.440, 308.435],
  ["M9", 668.440, 311.435], ["M9", 668.440, 314.435], ["M9", 668.440, 317.435], ["M9", 674.690, 305.435],
  ["M9", 674.690, 308.435], ["M9", 674.690, 311.435], ["M9", 674.690, 314.435], ["M9", 674.690, 317.435],
  ["M9", 718.440, 55.435], ["M9", 718.440, 58.435], ["M9", 718.440, 61.435], ["M9", 718.440, 64.435],
  ["M9", 718.440, 67.435], ["M9", 724.690, 55.435], ["M9", 724.690, 58.435], ["M9", 724.690, 61.435],
  ["M9", 724.690, 64.435], ["M9", 724.690, 67.435], ["M9", 718.440, 155.435], ["M9", 718.440, 158.435],
  ["M9", 718.440, 161.435], ["M9", 718.440, 164.435], ["M9", 718.440, 167.435], ["M9", 724.690, 155.435],
  ["M9", 724.690, 158.435], ["M9", 724.690, 161.435], ["M9", 724.690, 164.435], ["M9", 724.690, 167.435],
  ["M9", 718.440, 255.435], ["M9", 718.440, 258.435], ["M9", 718.440, 261.435], ["M9", 718.440, 264.435],
  ["M9", 718.440, 267.435], ["M9", 724.690, 255.435], ["M9", 724.690, 258.435], ["M9", 724.690, 261.435],
  ["M9", 724.690, 264.435], ["M9", 724.690, 267.435], ["M9", 718.440, 355.435], ["M9", 718.440, 358.435],
  ["M9", 718.440, 361.435], ["M9", 718.440, 364.435], ["M9", 718.440, 367.435], ["M9", 724.690, 355.435],
  ["M9", 724.690, 358.435], ["M9", 724.690, 361.435], ["M9", 724.690, 364.435], ["M9", 724.690, 367.435],
  ["M9", 768.440, 5.435], ["M9", 768.440, 8.435], ["M9", 768.440, 11.435], ["M9", 768.440, 14.435],
  ["M9", 768.440, 17.435], ["M9", 774.690, 5.435], ["M9", 774.690, 8.435], ["M9", 774.690, 11.435],
  ["M9", 774.690, 14.435], ["M9", 774.690, 17.435], ["M9", 768.440, 105.435], ["M9", 768.440, 108.435],
  ["M9", 768.440, 111.435], ["M9", 768.440, 114.435], ["M9", 768.440, 117.435], ["M9", 774.690, 105.435],
  ["M9", 774.690, 108.435], ["M9", 774.690, 111.435], ["M9", 774.690, 114.435], ["M9", 774.690, 117.435],
  ["M9", 768.440, 205.435], ["M9", 768.440, 208.435], ["M9", 768.440, 211.435], ["M9", 768.440, 214.435],
  ["M9", 768.440, 217.435], ["M9", 774.690, 205.435], ["M9", 774.690, 208.435], ["M9", 774.690, 211.435],
  ["M9", 774.690, 214.435], ["M9", 774.690, 217.435], ["M9", 768.440, 305.435], ["M9", 768.440, 308.435],
  ["M9", 768.440, 311.435], ["M9", 768.440, 314.435], ["M9", 768.440, 317.435], ["M9", 774.690, 305.435],
  ["M9", 774.690, 308.435], ["M9", 774.690, 311.435], ["M9", 774.690, 314.435], ["M9", 774.690, 317.435],
  ["M9", 818.440, 55.435], ["M9", 818.440, 58.435], ["M9", 818.440, 61.435], ["M9", 818.440, 64.435],
  ["M9", 818.440, 67.435], ["M9", 824.690, 55.435], ["M9", 824.690, 58.435], ["M9", 824.690, 61.435],
  ["M9", 824.690, 64.435], ["M9", 824.690, 67.435], ["M9", 818.440, 155.435], ["M9", 818.440, 158.435],
  ["M9", 818.440, 161.435], ["M9", 818.440, 164.435], ["M9", 818.440, 167.435], ["M9", 824.690, 155.435],
  ["M9", 824.690, 158.435], ["M9", 824.690, 161.435], ["M9", 824.690, 164.435], ["M9", 824.690, 167.435],
  ["M9", 818.440, 255.435], ["M9", 818.440, 258.435], ["M9", 818.440, 261.435], ["M9", 818.440, 264.435],
  ["M9", 818.440, 267.435], ["M9", 824.690, 255.435], ["M9", 824.690, 258.435], ["M9", 824.690, 261.435],
  ["M9", 824.690, 264.435], ["M9", 824.690, 267.435], ["M9", 818.440, 355.435], ["M9", 818.440, 358.435],
  ["M9", 818.440, 361.435], ["M9", 818.440, 364.435], ["M9", 818.440, 367.435], ["M9", 824.690, 355.435],
  ["M9", 824.690, 358.435], ["M9", 824.690, 361.435], ["M9", 824.690, 364.435], ["M9", 824.690, 367.435],
  ["M9", 868.440, 5.435], ["M9", 868.440, 8.435], ["M9", 868.440, 11.435], ["M9", 868.440, 14.435],
  ["M9", 868.440, 17.435], ["M9", 874.690, 5.435], ["M9", 874.690, 8.435], ["M9", 874.690, 11.435],
  ["M9", 874.690, 14.435], ["M9", 874.690, 17.435], ["M9", 868.440, 105.435], ["M9", 868.440, 108.435],
  ["M9", 868.440, 111.435], ["M9", 868.440, 114.435], ["M9", 868.440, 117.435], ["M9", 874.690, 105.435],
  ["M9", 874.690, 108.435], ["M9", 874.690, 111.435], ["M9", 874.690, 114.435], ["M9", 874.690, 117.435],
  ["M9", 868.440, 205.435], ["M9", 868.440, 208.435], ["M9", 868.440, 211.435], ["M9", 868.440, 214.435],
  ["M9", 868.440, 217.435], ["M9", 874.690, 205.435], ["M9", 874.690, 208.435], ["M9", 874.690, 211.435],
  ["M9", 874.690, 214.435], ["M9", 874.690, 217.435], ["M9", 868.440, 305.435], ["M9", 868.440, 308.435],
  ["M9", 868.440, 311.435], ["M9", 868.440, 314.435], ["M9", 868.440, 317.435], ["M9", 874.690, 305.435],
  ["M9", 874.690, 308.435], ["M9", 874.690, 311.435], ["M9", 874.690, 314.435], ["M9", 874.690, 317.435],
]