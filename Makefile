# ===========================================================================
# Makefile : synthesis, placement, views and checks of both levels
# ===========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
-include signoff/signoff.mk

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_SLICE  := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.v))
RTL_TOP    := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.v)) rtl/slice/pfn_slice.v

SDC_SLICE  := $(sort $(wildcard constraints/pfn_slice/*.sdc))
SDC_TOP    := $(sort $(wildcard constraints/jacana_pfn/*.sdc))

SLICE      := build/pfn_slice
TOP        := build/jacana_pfn

# The slice's views before its ECO, which the top's layout is built against
SLICE_LAYOUT_VIEWS := $(SLICE)/layout/pfn_slice.lef $(SLICE)/layout/pfn_slice_ss.lib $(SLICE)/layout/pfn_slice_ff.lib

LATE_FLOW  := flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/report_paths.tcl flow/common/port_references.tcl \
              tools/hooks/clock_tree.tcl tools/hooks/routed_repair.tcl tools/hooks/write_gds.tcl
SLICE_FLOW := flow/pfn_slice/settings.tcl flow/common/platform.tcl flow/common/libraries.tcl constraints/pfn_slice/flow.sdc $(SDC_SLICE)
TOP_FLOW   := flow/jacana_pfn/settings.tcl flow/common/platform.tcl flow/common/libraries.tcl constraints/jacana_pfn/flow.sdc $(SDC_TOP) \
              $(SLICE)/layout/pfn_slice.lef $(SLICE)/layout/pfn_slice_ss.lib

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A target depends on the md5 stamps of its inputs, and a stamp is rewritten
# only when the content changes. A fresh checkout dates every file anew, so
# dates alone would redo the whole flow.
stamps = $(patsubst %,build/stamps/%.md5,$(1))

build/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

# No file is intermediate, so make deletes none of them. A bare .SECONDARY
# did the same, but made every file secondary, and GNU make 4.4.1 then remade
# a level's synthesis "for unknown reasons" under the phony equivalence
# goal, and with it the whole layout, while every stamp was older.
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# Every step runs on 8 threads, so steps run one at a time
.NOTPARALLEL:

.PHONY: signoff place route slice-synth slice-floorplan slice-place slice-route slice-views top-synth top-place top-route \
        check-floorplan slack picture images equivalence ci clean tool-versions FORCE

# ---------------------------------------------------------------------------
# pfn_slice
# ---------------------------------------------------------------------------

slice-synth:     $(SLICE)/synth.v
slice-floorplan: $(SLICE)/3_2_pins.odb
slice-place:     $(SLICE)/placed.def $(SLICE)/reports/place_func_paths.txt
slice-route:     $(SLICE)/final.def
slice-views:     $(SLICE)/pfn_slice.lef $(SLICE)/pfn_slice_ss.lib $(SLICE)/pfn_slice_tt.lib $(SLICE)/pfn_slice_ff.lib \
                 $(SLICE_LAYOUT_VIEWS)

$(SLICE)/synth.v: $(call stamps,tools/synth.tcl $(RTL_SLICE) $(SDC_SLICE))
	$(call synthesize,pfn_slice)

$(SLICE)/2_1_floorplan.odb: $(call stamps,flow/pfn_slice/floorplan.tcl $(SLICE)/synth.v $(SLICE_FLOW))
	$(call run_stage,pfn_slice,floorplan)

$(SLICE)/2_2_macros.odb: $(call stamps,flow/pfn_slice/macros.tcl $(SLICE)/2_1_floorplan.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,macros)

$(SLICE)/2_3_scan_swap.odb: $(call stamps,flow/pfn_slice/scan_swap.tcl flow/common/scan_swap.tcl flow/common/clock_source.tcl $(SLICE)/2_2_macros.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,scan_swap)

$(SLICE)/2_4_taps.odb: $(call stamps,flow/pfn_slice/taps.tcl $(SLICE)/2_3_scan_swap.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,taps)

$(SLICE)/3_1_pdn.odb: $(call stamps,flow/pfn_slice/pdn.tcl $(SLICE)/2_4_taps.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,pdn)

$(SLICE)/3_2_pins.odb: $(call stamps,flow/pfn_slice/pins.tcl $(SLICE)/3_1_pdn.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,pins)

$(SLICE)/4_1_global.odb: $(call stamps,flow/pfn_slice/global_place.tcl $(SLICE)/3_2_pins.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,global_place)

$(SLICE)/4_2_scan_stitch.odb $(SLICE)/scan_chains.txt &: $(call stamps,flow/pfn_slice/scan_stitch.tcl flow/common/scan_stitch.tcl flow/common/clock_source.tcl $(SLICE)/4_1_global.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,scan_stitch)

$(SLICE)/4_3_spares.odb: $(call stamps,flow/pfn_slice/spares.tcl flow/common/spare_cells.tcl $(SLICE)/4_2_scan_stitch.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,spares)

$(SLICE)/5_place.odb $(SLICE)/placed.def $(SLICE)/placed.v &: $(call stamps,flow/pfn_slice/place.tcl flow/common/report_paths.tcl $(SLICE)/4_3_spares.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,place)

$(SLICE)/reports/place_func_paths.txt: $(call stamps,flow/pfn_slice/report_func.tcl flow/common/report_paths.tcl $(SLICE)/5_place.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,report_func)

$(SLICE)/6_cts.odb: $(call stamps,flow/pfn_slice/cts.tcl $(SLICE)/5_place.odb $(SLICE_FLOW) $(LATE_FLOW))
	$(call run_stage,pfn_slice,cts)

$(SLICE)/7_1_global_route.odb $(SLICE)/7_2_route.odb &: $(call stamps,flow/pfn_slice/route.tcl $(SLICE)/6_cts.odb $(SLICE_FLOW) $(LATE_FLOW))
	$(call run_stage,pfn_slice,route)

$(SLICE)/routed.odb $(SLICE)/routed.spef &: \
    $(call stamps,flow/pfn_slice/finish.tcl $(SLICE)/7_2_route.odb $(SLICE_FLOW) $(LATE_FLOW))
	$(call run_stage,pfn_slice,finish)

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.gds &: \
    $(call stamps,flow/pfn_slice/eco.tcl flow/common/eco.tcl $(SLICE)/routed.odb $(SLICE_FLOW) $(LATE_FLOW))
	$(call run_stage,pfn_slice,eco)

# Views of the routed database before the ECO, which the top's layout is
# built against, and of the final layout, for sign-off and the hand-off
$(SLICE)/layout/%: export VIEW_DB := routed
$(SLICE)/layout/%: export VIEW_DIR := $(SLICE)/layout
$(SLICE)/pfn_slice.lef $(SLICE)/pfn_slice_ss.lib $(SLICE)/pfn_slice_tt.lib $(SLICE)/pfn_slice_ff.lib: export VIEW_DB := final
$(SLICE)/pfn_slice.lef $(SLICE)/pfn_slice_ss.lib $(SLICE)/pfn_slice_tt.lib $(SLICE)/pfn_slice_ff.lib: export VIEW_DIR := $(SLICE)

$(SLICE)/layout/pfn_slice.lef: $(call stamps,flow/pfn_slice/abstract.tcl scripts/abstract_pins.py $(SLICE)/routed.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,abstract)

$(SLICE)/layout/pfn_slice_ss.lib: $(call stamps,flow/pfn_slice/timing_view.tcl $(SLICE)/routed.odb $(SLICE)/routed.spef $(SLICE_FLOW))
	$(call timing_view,pfn_slice,SS)

$(SLICE)/layout/pfn_slice_ff.lib: $(call stamps,flow/pfn_slice/timing_view.tcl $(SLICE)/routed.odb $(SLICE)/routed.spef $(SLICE_FLOW))
	$(call timing_view,pfn_slice,FF)

$(SLICE)/pfn_slice.lef: $(call stamps,flow/pfn_slice/abstract.tcl scripts/abstract_pins.py $(SLICE)/final.odb $(SLICE_FLOW))
	$(call run_stage,pfn_slice,abstract)

$(SLICE)/pfn_slice_ss.lib: $(call stamps,flow/pfn_slice/timing_view.tcl $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_FLOW))
	$(call timing_view,pfn_slice,SS)

$(SLICE)/pfn_slice_tt.lib: $(call stamps,flow/pfn_slice/timing_view.tcl $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_FLOW))
	$(call timing_view,pfn_slice,TT)

$(SLICE)/pfn_slice_ff.lib: $(call stamps,flow/pfn_slice/timing_view.tcl $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_FLOW))
	$(call timing_view,pfn_slice,FF)

# ---------------------------------------------------------------------------
# jacana_pfn
# ---------------------------------------------------------------------------

top-synth: $(TOP)/synth.v
top-place: $(TOP)/placed.def $(TOP)/reports/place_func_paths.txt
top-route: $(TOP)/final.def

$(TOP)/synth.v: $(call stamps,tools/synth.tcl $(RTL_TOP) $(SDC_TOP))
	$(call synthesize,jacana_pfn)

$(TOP)/2_1_floorplan.odb: $(call stamps,flow/jacana_pfn/floorplan.tcl $(TOP)/synth.v $(TOP_FLOW))
	$(call run_stage,jacana_pfn,floorplan)

$(TOP)/2_2_macros.odb: $(call stamps,flow/jacana_pfn/macros.tcl $(TOP)/2_1_floorplan.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,macros)

$(TOP)/2_3_scan_swap.odb: $(call stamps,flow/jacana_pfn/scan_swap.tcl flow/common/scan_swap.tcl flow/common/clock_source.tcl $(TOP)/2_2_macros.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,scan_swap)

$(TOP)/2_4_taps.odb: $(call stamps,flow/jacana_pfn/taps.tcl $(TOP)/2_3_scan_swap.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,taps)

$(TOP)/3_1_pdn.odb: $(call stamps,flow/jacana_pfn/pdn.tcl $(TOP)/2_4_taps.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,pdn)

$(TOP)/3_2_pins.odb: $(call stamps,flow/jacana_pfn/pins.tcl $(TOP)/3_1_pdn.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,pins)

$(TOP)/4_1_global.odb: $(call stamps,flow/jacana_pfn/global_place.tcl $(TOP)/3_2_pins.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,global_place)

$(TOP)/4_2_scan_stitch.odb $(TOP)/scan_chains.txt &: $(call stamps,flow/jacana_pfn/scan_stitch.tcl flow/common/scan_stitch.tcl flow/common/clock_source.tcl $(TOP)/4_1_global.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,scan_stitch)

$(TOP)/4_3_spares.odb: $(call stamps,flow/jacana_pfn/spares.tcl flow/common/spare_cells.tcl $(TOP)/4_2_scan_stitch.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,spares)

$(TOP)/5_place.odb $(TOP)/placed.def $(TOP)/placed.v &: $(call stamps,flow/jacana_pfn/place.tcl flow/common/report_paths.tcl $(TOP)/4_3_spares.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,place)

$(TOP)/reports/place_func_paths.txt $(TOP)/reports/place_func_interfaces.txt &: $(call stamps,flow/jacana_pfn/report_func.tcl flow/common/report_paths.tcl $(TOP)/5_place.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,report_func)

# The layout stages read the slice's views before its ECO, the top's own
# views the final ones
TOP_LAYOUT_VIEWS := $(SLICE)/layout/pfn_slice_ss.lib $(SLICE)/layout/pfn_slice_ff.lib
TOP_VIEWS        := $(SLICE)/pfn_slice_ss.lib $(SLICE)/pfn_slice_ff.lib

$(TOP)/6_cts.odb: $(call stamps,flow/jacana_pfn/cts.tcl $(TOP)/5_place.odb $(TOP_FLOW) $(TOP_LAYOUT_VIEWS) $(LATE_FLOW))
	$(call run_stage,jacana_pfn,cts)

$(TOP)/7_1_global_route.odb $(TOP)/7_2_route.odb &: $(call stamps,flow/jacana_pfn/route.tcl $(TOP)/6_cts.odb $(TOP_FLOW) $(TOP_LAYOUT_VIEWS) $(LATE_FLOW))
	$(call run_stage,jacana_pfn,route)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds &: \
    $(call stamps,flow/jacana_pfn/finish.tcl $(TOP)/7_2_route.odb $(TOP_FLOW) $(TOP_LAYOUT_VIEWS) $(LATE_FLOW) $(SLICE)/final.gds)
	$(call run_stage,jacana_pfn,finish)

$(TOP)/jacana_pfn.lef: $(call stamps,flow/jacana_pfn/abstract.tcl $(TOP)/final.odb $(TOP_FLOW))
	$(call run_stage,jacana_pfn,abstract)

$(TOP)/jacana_pfn_ss.lib: $(call stamps,flow/jacana_pfn/timing_view.tcl $(TOP)/final.odb $(TOP)/final.spef $(TOP_FLOW) $(TOP_VIEWS))
	$(call timing_view,jacana_pfn,SS)

$(TOP)/jacana_pfn_ff.lib: $(call stamps,flow/jacana_pfn/timing_view.tcl $(TOP)/final.odb $(TOP)/final.spef $(TOP_FLOW) $(TOP_VIEWS))
	$(call timing_view,jacana_pfn,FF)

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# The views that the SoC takes, in build/handoff, with the IR maps and power
# figures of the whole sign-off runs that make signoff makes
include handoff.mk

# ---------------------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------------------

place: slice-place top-place

route: slice-route slice-views top-route

# Pictures are drawn from the routed DEF, since the viewer cannot read the
# layout database of the flow.
picture: $(SLICE)/final.png $(TOP)/final.png

$(SLICE)/final.png: $(call stamps,flow/pfn_slice/picture.tcl $(SLICE)/final.def)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pfn_slice/picture.tcl \
	  > $(SLICE)/logs/picture.log 2>&1 || $(call log_tail,$(SLICE)/logs/picture.log)

$(TOP)/final.png: $(call stamps,flow/jacana_pfn/picture.tcl $(TOP)/final.def $(SLICE)/pfn_slice.lef)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/jacana_pfn/picture.tcl \
	  > $(TOP)/logs/picture.log 2>&1 || $(call log_tail,$(TOP)/logs/picture.log)

# Small copies for the README, committed as doc/images/LEVEL_routed.png
images: $(SLICE)/final.def $(TOP)/final.def
	mkdir -p doc/images
	PICTURE_WIDTH=1000 PICTURE_FILE=doc/images/pfn_slice_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/pfn_slice/picture.tcl > $(SLICE)/logs/images.log 2>&1 || $(call log_tail,$(SLICE)/logs/images.log)
	PICTURE_WIDTH=1000 PICTURE_FILE=doc/images/jacana_pfn_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/jacana_pfn/picture.tcl > $(TOP)/logs/images.log 2>&1 || $(call log_tail,$(TOP)/logs/images.log)

check-floorplan: $(SLICE)/placed.def $(SLICE)/scan_chains.txt $(TOP)/placed.def $(TOP)/scan_chains.txt $(SLICE)/pfn_slice.lef \
                 $(TOP)/3_1_pdn.odb
	CHECK_LEVEL=pfn_slice  CHECK_DEF=$(SLICE)/placed.def openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=jacana_pfn CHECK_DEF=$(TOP)/placed.def   openroad -no_init -exit scripts/check_floorplan.tcl
	python3 scripts/check_bumps.py signoff/jacana_pfn.toml $(TOP)/bump_sources.toml

# Negative routed slack and router markers pass only while signoff/pending
# lists them
slack: $(SLICE)/final.def $(TOP)/final.def
	python3 scripts/check_routed.py pfn_slice  $(SLICE)/reports/final_summary.txt signoff/pending
	python3 scripts/check_routed.py jacana_pfn $(TOP)/reports/final_summary.txt   signoff/pending

equivalence: $(SLICE)/equivalence/pass $(TOP)/equivalence/pass

$(SLICE)/equivalence/pass: $(call stamps,$(SLICE)/final.v $(SLICE)/synth.v $(RTL_SLICE) tools/tools.mk)
	$(call equivalence,pfn_slice,$(RTL_SLICE),,'clk',)
	touch $@

$(TOP)/equivalence/pass: $(call stamps,$(TOP)/final.v $(TOP)/synth.v $(RTL_TOP) tools/tools.mk)
	$(call equivalence,jacana_pfn,$(RTL_TOP),--blackbox pfn_slice,'clk'$(comma) 'tap_tck',echo "control_rule: off";)
	touch $@

# The lock, bench, mutant, coverage and early checks come from the sign-off
# rules. The checks of the sources run beside the flow, which goes through
# detailed routing at both levels, and the target waits for both.
ci:
	mkdir -p build
	$(MAKE) sources > build/ci_sources.log 2>&1 & sources=$$!; \
	status=0; \
	for step in route check-floorplan slack early equivalence reset-x scan-shift; do \
	  $(MAKE) $$step || { status=1; break; }; \
	done; \
	wait $$sources || status=1; \
	cat build/ci_sources.log; \
	exit $$status

# From a clean checkout: both levels to GDS, the whole sign-off of each
# level, then the project's own checks. Every step runs, and the target
# fails if any did.
signoff:
	$(MAKE) route
	status=0; \
	for step in whole reset-x scan-shift measure; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(SLICE) $(TOP) build/stamps
