# ===========================================================================
# handoff.mk : views for chip integration in build/handoff
# ===========================================================================

HANDOFF          ?= build/handoff
HANDOFF_WORK     ?= build/handoff_work
HANDOFF_SIGNOFF  ?= build/signoff
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)

HANDOFF_LEVELS   := pfn_slice jacana_pfn
HANDOFF_MODES    := func shift bist
HANDOFF_CORNERS  := SS FF
HANDOFF_NETS     := VDD VSS

# Levels whose whole sign-off run may have judged another layout than the
# one handed off. power.txt then says so, and the figures are that run's.
HANDOFF_OTHER_LAYOUT ?=

# The kit's SRAMs are abstract views with no layout of their own
HANDOFF_ABSTRACT := fakeram7_64x256 fakeram_256x64
HANDOFF_SLICES   := $(shell awk '$$1 == "set" && $$2 == "slice_count" {print $$3}' flow/jacana_pfn/settings.tcl)

# One thread a session. With two or four, the worst slack of one layout
# moved by up to 3 ps from run to run, and the check compares two runs.
HANDOFF_STA := sta -no_init -threads 1 -exit

lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

.PHONY: handoff ir-images

# ---------------------------------------------------------------------------
# Contents
# ---------------------------------------------------------------------------

HANDOFF_VIEWS := \
  jacana_pfn.gds jacana_pfn.lef jacana_pfn_ss.lib jacana_pfn_tt.lib jacana_pfn_ff.lib \
  pfn_slice.lef pfn_slice_ss.lib pfn_slice_tt.lib pfn_slice_ff.lib \
  jacana_pfn.v jacana_pfn.spef pfn_slice.v pfn_slice.spef

HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  constraints/$(level)/$(mode)_$(call lower,$(corner)).sdc)))

HANDOFF_IR := $(foreach level,$(HANDOFF_LEVELS),$(foreach net,$(HANDOFF_NETS),\
  ir/$(level)_$(net).png ir/$(level)/$(net).voltage.csv ir/$(level)/$(net).current.csv))

# The sign-off figures come first, since they take seconds and the
# constraints take minutes
HANDOFF_FILES := $(addprefix $(HANDOFF)/,power.txt $(HANDOFF_IR) $(HANDOFF_VIEWS) $(HANDOFF_SDC) \
  constraints/slack_check.txt)

# The last step drops files that no rule makes and lists the rest with
# their checksums
handoff: $(HANDOFF_FILES)
	@expected="$(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))"; \
	cd $(HANDOFF) && for file in $$(find . -type f -printf '%P\n' | sort); do \
	  case " $$expected SHA256SUMS " in \
	    *" $$file "*) ;; \
	    *) echo "handoff: removed $$file, which no rule makes"; rm -f "$$file" ;; \
	  esac; \
	done; \
	find . -mindepth 1 -type d -empty -delete; \
	sha256sum $$expected > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in SHA256SUMS"

# $(call handoff_nonempty,FILES)
handoff_nonempty = for file in $(1); do \
  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# $(call handoff_copy,SOURCE)
handoff_copy = $(call handoff_nonempty,$(1)) && mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@

# ---------------------------------------------------------------------------
# Layout, abstracts, timing models, netlists and parasitics
# ---------------------------------------------------------------------------

# Typical view of the top
$(TOP)/jacana_pfn_tt.lib: $(call stamps,flow/jacana_pfn/timing_view.tcl $(TOP)/final.odb $(TOP)/final.spef $(TOP_FLOW) \
    $(TOP_VIEWS) $(SLICE)/pfn_slice_tt.lib)
	$(call timing_view,jacana_pfn,TT)

$(HANDOFF)/jacana_pfn.gds: $(TOP)/final.gds $(SLICE)/pfn_slice.lef scripts/check_gds.py
	$(call handoff_nonempty,$<) && mkdir -p $(@D) && cp $< $@.part
	$(HANDOFF_PYTHON) scripts/check_gds.py $@.part --top jacana_pfn --block pfn_slice --count $(HANDOFF_SLICES) \
	  --size $$(awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE)/pfn_slice.lef) \
	  $(foreach macro,$(HANDOFF_ABSTRACT),--abstract $(macro))
	mv $@.part $@

$(addprefix $(HANDOFF)/,pfn_slice.lef pfn_slice_ss.lib pfn_slice_tt.lib pfn_slice_ff.lib): $(HANDOFF)/%: $(SLICE)/%
	$(call handoff_copy,$<)

$(addprefix $(HANDOFF)/,jacana_pfn.lef jacana_pfn_ss.lib jacana_pfn_tt.lib jacana_pfn_ff.lib): $(HANDOFF)/%: $(TOP)/%
	$(call handoff_copy,$<)

$(HANDOFF)/pfn_slice.v: $(SLICE)/final.v
	$(call handoff_copy,$<)

$(HANDOFF)/pfn_slice.spef: $(SLICE)/final.spef
	$(call handoff_copy,$<)

$(HANDOFF)/jacana_pfn.v: $(TOP)/final.v
	$(call handoff_copy,$<)

$(HANDOFF)/jacana_pfn.spef: $(TOP)/final.spef
	$(call handoff_copy,$<)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The project's SDC finds the port budgets' reference register through the
# sign-off helper, which an integrator does not have. Each mode and corner
# is therefore written out on the final layout with that register named,
# and read back alone in a new session, which must give the same worst
# setup and hold slack within 0.1 ps. The reference register differs from
# corner to corner, so there is one file for each.

handoff_block_lib = $(if $(filter jacana_pfn,$(1)),$(SLICE)/pfn_slice_$(call lower,$(2)).lib)

# $(call handoff_sdc_env,LEVEL,MODE,CORNER)
handoff_sdc_env = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_NETLIST=build/$(1)/final.v HANDOFF_SPEF=build/$(1)/final.spef \
  HANDOFF_BLOCK_LIB=$(call handoff_block_lib,$(1),$(3)) HANDOFF_PROJECT_SDC=constraints/$(1)/$(2).sdc \
  HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(1)/$(2)_$(call lower,$(3)).sdc \
  HANDOFF_SLACK=$(HANDOFF_WORK)/sdc/$(1)/$(2)_$(call lower,$(3)).slack

# $(call handoff_sdc_corner,LEVEL,MODE,CORNER): write, then check
handoff_sdc_corner = { $(call handoff_sdc_env,$(1),$(2),$(3)) HANDOFF_STEP=write $(HANDOFF_STA) scripts/handoff_sdc.tcl && \
  $(call handoff_sdc_env,$(1),$(2),$(3)) HANDOFF_STEP=check $(HANDOFF_STA) scripts/handoff_sdc.tcl; } \
  > $(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log 2>&1

# $(call handoff_sdc,LEVEL,MODE): the corners side by side, one thread each
define handoff_sdc
	rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(1)/$(2)_$(call lower,$(corner)).*)
	mkdir -p $(HANDOFF_WORK)/sdc/$(1) $(HANDOFF_WORK)/logs $(HANDOFF)/constraints/$(1)
	status=0; pids=""; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_corner,$(1),$(2),$(corner)) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$$corner.log; \
	  grep -E '^(INFO|PASS|FAIL) handoff sdc' $$log || tail -20 $$log; \
	done; \
	exit $$status
	$(foreach corner,$(HANDOFF_CORNERS),grep -h '^PASS handoff sdc' $(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(corner).log \
	  > $(HANDOFF_WORK)/sdc/$(1)/$(2)_$(call lower,$(corner)).result && \
	  cp $(HANDOFF_WORK)/sdc/$(1)/$(2)_$(call lower,$(corner)).sdc $(HANDOFF)/constraints/$(1)/ &&) true
endef

# $(call handoff_sdc_rule,LEVEL,MODE)
define handoff_sdc_rule
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/constraints/$(1)/$(2)_$(call lower,$(corner)).sdc) &: \
    $(call stamps,scripts/handoff_sdc.tcl flow/common/libraries.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) \
    build/$(1)/final.v build/$(1)/final.spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_lib,$(1),$(corner))))
	$$(call handoff_sdc,$(1),$(2))
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

$(HANDOFF)/constraints/slack_check.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_SDC))
	{ echo "Worst slack in ps on the final layout, of the project's SDC and of the hand-off SDC"; \
	  echo ""; \
	  printf '%-10s %-5s %-6s  %9s %9s %6s  %9s %9s %6s  %s\n' Level Mode Corner \
	    "setup" "hand-off" diff "hold" "hand-off" diff Result; \
	  cat $(patsubst $(HANDOFF)/constraints/%.sdc,$(HANDOFF_WORK)/sdc/%.result,$^) | awk '{ \
	    printf "%-10s %-5s %-6s  %9.2f %9.2f %6.2f  %9.2f %9.2f %6.2f  %s\n", \
	      $$4, $$5, $$6, $$8, $$9, $$10, $$12, $$13, $$14, $$1 }'; } > $@.part
	test $$(grep -c ' PASS$$' $@.part) -eq $(words $^)
	mv $@.part $@

# ---------------------------------------------------------------------------
# IR maps and power
# ---------------------------------------------------------------------------

# A sign-off report that is absent is never remade here
$(HANDOFF_SIGNOFF)/%:
	@echo "handoff: $@ is missing; the whole sign-off run of its level writes it"
	@exit 1

HANDOFF_MACRO_LEFS_pfn_slice  := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
HANDOFF_MACRO_LEFS_jacana_pfn := $(SLICE)/pfn_slice.lef

# The top's feed points stand on its 16 um bumps
HANDOFF_PAD_jacana_pfn := --pad 16

handoff_ir_inputs = $(addprefix $(HANDOFF_SIGNOFF)/$(1)/,report.json ir/$(2).voltage.csv ir/VDD.log layout/final.def) \
  signoff/$(1).toml $(HANDOFF_MACRO_LEFS_$(1))

# $(call handoff_ir,LEVEL,NET,PNG,RUN)
handoff_ir = $(call handoff_nonempty,$(call handoff_ir_inputs,$(1),$(2))) && mkdir -p $(dir $(3)) && \
  $(HANDOFF_PYTHON) scripts/ir_map.py --signoff $(HANDOFF_SIGNOFF)/$(1) --config signoff/$(1).toml --net $(2) \
  $(foreach lef,$(HANDOFF_MACRO_LEFS_$(1)),--macro-lef $(lef)) $(HANDOFF_PAD_$(1)) $(if $(4),--run $(4)) --out $(3)

# The layout check of power.txt comes before the maps
define handoff_ir_rule
$(HANDOFF)/ir/$(1)_$(2).png: scripts/ir_map.py $(call handoff_ir_inputs,$(1),$(2)) | $(HANDOFF)/power.txt
	$$(call handoff_ir,$(1),$(2),$$@)

$(HANDOFF)/ir/$(1)/$(2).voltage.csv: $(HANDOFF_SIGNOFF)/$(1)/ir/$(2).voltage.csv | $(HANDOFF)/power.txt
	$$(call handoff_copy,$$<)

$(HANDOFF)/ir/$(1)/$(2).current.csv: $(HANDOFF_SIGNOFF)/$(1)/ir/$(2).current.csv | $(HANDOFF)/power.txt
	$$(call handoff_copy,$$<)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach net,$(HANDOFF_NETS),$(eval $(call handoff_ir_rule,$(level),$(net)))))

HANDOFF_POWER_INPUTS := $(foreach level,$(HANDOFF_LEVELS),signoff/$(level).toml build/$(level)/final.def build/$(level)/final.gds \
  $(addprefix $(HANDOFF_SIGNOFF)/$(level)/,report.json power/power.log power/instances.tsv))

# unannotated.txt is empty when every pin has its activity
$(HANDOFF)/power.txt: scripts/power_figures.py $(HANDOFF_POWER_INPUTS) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/power/unannotated.txt)
	$(call handoff_nonempty,$(HANDOFF_POWER_INPUTS))
	mkdir -p $(@D)
	python3 scripts/power_figures.py --signoff $(HANDOFF_SIGNOFF) $(foreach level,$(HANDOFF_LEVELS),--level $(level)) \
	  $(foreach level,$(HANDOFF_OTHER_LAYOUT),--allow-other-layout $(level)) --out $@

# Pictures for the documents, from the runs that they quote
IR_IMAGE_RUNS ?= pfn_slice:s09 jacana_pfn:t15

ir-images:
	$(foreach entry,$(IR_IMAGE_RUNS),$(foreach net,$(HANDOFF_NETS),\
	  $(call handoff_ir,$(word 1,$(subst :, ,$(entry))),$(net),doc/images/ir_$(word 1,$(subst :, ,$(entry)))_$(net).png,$(word 2,$(subst :, ,$(entry)))) &&)) true
