# ===========================================================================
# abstract.tcl : top abstract LEF for the SoC
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/final.odb

# The SoC routes over the block only above M9, so every layer the block uses
# is closed, apart from its pins and the M9 bump straps.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
