# ===========================================================================
# tools.mk : command lines of synthesis, layout and equivalence tools
# ===========================================================================

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner Liberty of every flavour, then the SRAM views
EQUIVALENCE_LIBS := \
  $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(foreach group,SEQ AO INVBUF OA SIMPLE,$(PLATFORM_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(PLATFORM_LIBS)/fakeram7_64x256.lib \
  $(PLATFORM_LIBS)/fakeram_256x64.lib

# On failure the last lines of the log are shown and make stops
log_tail = { tail -30 $(1); exit 1; }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,LEVEL)
synthesize = mkdir -p build/$(1)/logs && rm -rf build/$(1)/synth_stages && \
  gatesyn tools/synth.tcl $(1) constraints/$(1)/flow.sdc build/$(1) \
  > build/$(1)/logs/synth.log 2>&1 || $(call log_tail,build/$(1)/logs/synth.log)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# $(call run_stage,LEVEL,STAGE): flow/LEVEL/STAGE.tcl in one session
run_stage = mkdir -p build/$(1)/logs && \
  FLOW_SDC=constraints/$(1)/flow.sdc laypnr -exit flow/$(1)/$(2).tcl \
  > build/$(1)/logs/$(2).log 2>&1 || $(call log_tail,build/$(1)/logs/$(2).log)

# $(call timing_view,LEVEL,CORNER): one corner a session
timing_view = mkdir -p build/$(1)/logs && \
  VIEW_CORNER=$(2) FLOW_SDC=constraints/$(1)/flow.sdc laypnr -exit flow/$(1)/timing_view.tcl \
  > build/$(1)/logs/timing_view_$(2).log 2>&1 || $(call log_tail,build/$(1)/logs/timing_view_$(2).log)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equivalence,LEVEL,RTL,REFERENCE OPTIONS,CLOCKS,JOB LINES)
#
# The routed netlist against the RTL, with scan_en held at 0 and
# scan_out taken off both sides, since the chains exist only in the layout.
# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below. An x that
# the reference names (findings x, undriven, full_case) may take any value.
define equivalence
	rm -rf $$(readlink -f build/$(1))/equivalence
	mkdir -p $$(readlink -f build/$(1))/equivalence/in
	gatesyn ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(3) --remove-port scan_out \
	  -o build/$(1)/equivalence/in/ref.v --findings build/$(1)/equivalence/in/ref.findings $(2) \
	  > build/$(1)/logs/equivalence_ref.log 2>&1 || $(call log_tail,build/$(1)/logs/equivalence_ref.log)
	! grep -q '^stop' build/$(1)/equivalence/in/ref.findings
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' \
	  build/$(1)/final.v > build/$(1)/equivalence/in/net.v
	! grep -q '^ *output.*scan_out' build/$(1)/equivalence/in/net.v
	cp -r build/$(1)/synth_stages build/$(1)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' build/$(1)/equivalence/in/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(4)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(5) \
	} > build/$(1)/equivalence/job.yaml
	cd $$(readlink -f build/$(1))/equivalence && eqcheck --config job.yaml > run.log 2>&1 || $(call log_tail,run.log)
	grep 'Verdict' build/$(1)/equivalence/run.log
endef

# ---------------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------------

tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@eqcheck --version | head -1
	@poppy --version | head -1
