# ===========================================================================
# checks.mk : layout measurements that sign-off leaves out
# ===========================================================================

.PHONY: measure utilization slvt clock-report flat-timing port-picks

# The timing steps and the exports run on 8 threads each, so they run one
# at a time
.NOTPARALLEL: utilization slvt clock-report flat-timing port-picks

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

MEASURE_DIR     ?= build/measure
MEASURE_RESULTS ?= build
MEASURE_SDC_DIR ?= constraints
MEASURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# MEASURE_FROM=final takes the routed views. Any other value names a layout
# database of each level (MEASURE_FROM=5_place for build/LEVEL/5_place.odb),
# whose netlist, DEF and estimated SPEF are written first, for trying the
# measurements before routing.
MEASURE_FROM ?= final

ifeq ($(MEASURE_FROM),final)
MEASURE_SLICE_DEF     ?= $(MEASURE_RESULTS)/pfn_slice/final.def
MEASURE_SLICE_NETLIST ?= $(MEASURE_RESULTS)/pfn_slice/final.v
MEASURE_SLICE_SPEF    ?= $(MEASURE_RESULTS)/pfn_slice/final.spef
MEASURE_TOP_NETLIST   ?= $(MEASURE_RESULTS)/jacana_pfn/final.v
MEASURE_TOP_SPEF      ?= $(MEASURE_RESULTS)/jacana_pfn/final.spef
MEASURE_EXPORTS       :=
else
MEASURE_VIEWS         := $(MEASURE_DIR)/$(MEASURE_FROM)
MEASURE_SLICE_DEF     ?= $(MEASURE_VIEWS)/pfn_slice.def
MEASURE_SLICE_NETLIST ?= $(MEASURE_VIEWS)/pfn_slice.v
MEASURE_SLICE_SPEF    ?= $(MEASURE_VIEWS)/pfn_slice.spef
MEASURE_TOP_NETLIST   ?= $(MEASURE_VIEWS)/jacana_pfn.v
MEASURE_TOP_SPEF      ?= $(MEASURE_VIEWS)/jacana_pfn.spef
MEASURE_EXPORTS       := $(MEASURE_VIEWS)/pfn_slice.spef $(MEASURE_VIEWS)/jacana_pfn.spef
endif

# Estimated views are timed with ideal clocks unless MEASURE_CLOCK_TREE=1
measure_env = MEASURE_DIR=$(MEASURE_DIR) MEASURE_STAGE=$(MEASURE_FROM) MEASURE_SDC_DIR=$(MEASURE_SDC_DIR) \
  MEASURE_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) MEASURE_SLICE_SPEF=$(MEASURE_SLICE_SPEF) \
  MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
  $(if $(MEASURE_CLOCK_TREE),MEASURE_CLOCK_TREE=$(MEASURE_CLOCK_TREE))

# $(call measure_run,LOG,COMMAND): the verdict lines on success, the end of
# the log on failure
measure_run = ( mkdir -p $(MEASURE_DIR)/logs && \
  { $(2) > $(MEASURE_DIR)/logs/$(1).log 2>&1 || { tail -25 $(MEASURE_DIR)/logs/$(1).log; exit 1; }; } && \
  { grep -E '^(PASS|INFO) ' $(MEASURE_DIR)/logs/$(1).log || true; } )

# ---------------------------------------------------------------------------
# Estimated views of a placed level
# ---------------------------------------------------------------------------

ifneq ($(MEASURE_FROM),final)
$(MEASURE_VIEWS)/%.spef $(MEASURE_VIEWS)/%.v $(MEASURE_VIEWS)/%.def: $(MEASURE_RESULTS)/%/$(MEASURE_FROM).odb
	$(call measure_run,export_$*,MEASURE_EXPORT=$* MEASURE_EXPORT_DIR=$(MEASURE_VIEWS) MEASURE_DB=$< \
	  laypnr -exit scripts/flat_timing.tcl)
endif

# ---------------------------------------------------------------------------
# Measurements
# ---------------------------------------------------------------------------

# All four run, and the target fails if any of them did
measure:
	@status=0; \
	for check in utilization slvt clock-report flat-timing port-picks; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

utilization: $(MEASURE_EXPORTS)
	$(call measure_run,utilization,MEASURE_DIR=$(MEASURE_DIR) MEASURE_DEF=$(MEASURE_SLICE_DEF) \
	  openroad -no_init -exit scripts/check_utilization.tcl)

slvt: $(MEASURE_EXPORTS)
	$(call measure_run,slvt,python3 scripts/check_slvt.py \
	  $(foreach vt,L R SL,--lef $(MEASURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(MEASURE_LEF_DIR)/fakeram7_64x256.lef --lef $(MEASURE_LEF_DIR)/fakeram_256x64.lef \
	  --slice $(MEASURE_SLICE_NETLIST) --top $(MEASURE_TOP_NETLIST) --out $(MEASURE_DIR))

# Both levels are reported even when the slice fails
clock-report: $(MEASURE_EXPORTS)
	@status=0; \
	$(call measure_run,clock_pfn_slice,$(measure_env) MEASURE_LEVEL=pfn_slice laypnr -exit scripts/clock_report.tcl) || status=1; \
	$(call measure_run,clock_jacana_pfn,$(measure_env) MEASURE_LEVEL=jacana_pfn laypnr -exit scripts/clock_report.tcl) || status=1; \
	exit $$status

# One corner a session, then the worst of both
flat-timing: $(MEASURE_EXPORTS)
	@status=0; \
	for corner in SS FF; do \
	  $(call measure_run,flat_timing_$$corner,$(measure_env) MEASURE_CORNER=$$corner laypnr -exit scripts/flat_timing.tcl) || status=1; \
	done; \
	python3 scripts/flat_summary.py $(MEASURE_DIR) || status=1; \
	exit $$status

# Port slack against every register near the mean clock arrival, on the
# flow's extraction and on sign-off's, which needs a whole sign-off run of
# the top. One mode and corner a session, four sessions side by side on
# three threads each, then the worst over both.
PICKS_SIGNOFF ?= build/signoff/jacana_pfn
PICKS_TOP     ?= $(MEASURE_RESULTS)/jacana_pfn
PICKS_SLICE   ?= $(MEASURE_RESULTS)/pfn_slice

picks_spef = $(if $(filter flow,$(1)),$(PICKS_TOP)/final.spef,$(PICKS_SIGNOFF)/parasitics/$(2).spef)
picks_run  = MEASURE_DIR=$(MEASURE_DIR) MEASURE_SDC_DIR=$(MEASURE_SDC_DIR) PICKS_EXTRACTION=$(1) PICKS_MODE=$(2) \
  PICKS_CORNER=$(3) PICKS_DB=$(PICKS_TOP)/final.odb PICKS_SPEF=$(call picks_spef,$(1),$(3)) \
  PICKS_SLICE_LIB=$(PICKS_SLICE)/pfn_slice_$(if $(filter SS,$(3)),ss,ff).lib laypnr -exit scripts/port_picks.tcl

port-picks:
	@status=0; \
	$(foreach extraction,flow signoff,\
	pids=; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	{ $(call measure_run,port_picks_$(extraction)_$(mode)_$(corner),$(call picks_run,$(extraction),$(mode),$(corner))); } & \
	pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; ) \
	python3 scripts/port_picks_summary.py $(MEASURE_DIR) || status=1; \
	exit $$status
