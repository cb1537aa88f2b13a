# ===========================================================================
# pdn.tcl : slice power grid, rails with M5 and M6 straps
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/2_4_taps.odb
read_sdc $::env(FLOW_SDC)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top's M7 straps cross.
#
# Straps run in VDD/VSS pairs every 10.8 um (40 rows), evenly spread.
#   M5  0.120 um wide: 4 of the 225 tracks per strap, 3.6% of the layer
#   M6  0.288 um wide: 6 of the 169 tracks per strap, 7.1% of the layer
# The 256-bit weight word needs 12.3 um of M5 or 16.4 um of M6, and the
# 512-bit readout twice that, so both buses keep over 90% of their layers.
# Along an M6 strap fed by the top's M7 every 10.8 um, a 10.8 um run (about
# 14 ohm) carries 0.4 mA of the slice's estimated 100 mA and drops about
# 0.7 mV, against the slice's share of 4.2 mV (0.6% of 0.7 V).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAMs' supply stripes run east-west on M4 over their whole width. Each
# SRAM counts at 4 mW, 5.7 mA at 0.7 V, so over the SRAMs the M5 straps come
# twice as often: a 64x256 SRAM then feeds through six VDD straps, and each
# 10.8 um run between M6 crossings (42 ohm at 0.12 um) carries 0.22 mA, which
# drops about 1.2 mV (I R / 8). At the core pitch it would be twice that.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x64} -halo {0.048 0.048}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build_dir/3_1_pdn.odb
