# ===========================================================================
# sim.mk : simulator runs of the reset and scan shift checks
# ===========================================================================

SIM_DIR       := build/sim_checks
SIM_THREADS   := 4
SIM_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

# Four states, kit cell models without their timing, one seed
SIM_OPTIONS   := --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

SIM_CELLS     := $(SIM_DIR)/cells/asap7_cells.v
SIM_MACROS    := sim/fakeram7_64x256.v sim/fakeram_256x64.v
SIM_RTL_SLICE  = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/slice/*.v))
SIM_RTL_TOP    = $(SIM_RTL_SLICE) $(sort $(wildcard rtl/top/*.v))

# The routed netlist where it exists, else the placed one
sim_netlist = $(firstword $(wildcard build/$(1)/final.v) build/$(1)/placed.v)

.PHONY: reset-x reset-x-pfn_slice reset-x-jacana_pfn reset-x-bad \
        scan-shift scan-shift-pfn_slice scan-shift-jacana_pfn scan-shift-bad

$(SIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

# ---------------------------------------------------------------------------
# Run and verdict
# ---------------------------------------------------------------------------

# $(call sim_run,LOG,SECONDS,ARGUMENTS): one simulator run into LOG, whose
# last lines are shown. A time-out or a crash fails like a failed check.
sim_run = start=$$(date +%s); status=0; \
  timeout $(2) poppy sim $(3) > $(1) 2>&1 || status=$$?; \
  tail -n 25 $(1); \
  echo "simulator exit $$status after $$(( $$(date +%s) - start )) s ($(1))"; \
  [ $$status -ne 124 ] || echo "time-out after $(2) s"

# $(call sim_verdict,LOG,PASS LINE,FIGURE FILE,FIGURE NAME): passes only
# on exit 0, the PASS line in the log and a figure of 0
sim_verdict = \
  [ $$status -eq 0 ] || exit 1; \
  grep -q '^$(2)' $(1) || { echo "no PASS line in $(1)"; exit 1; }; \
  [ -f $(3) ] || { echo "no figure in $(3)"; exit 1; }; \
  cat $(3); \
  grep -qx '$(4) 0' $(3)

# $(call sim_bad_figure,FIGURE FILE,FIGURE NAME): a run on a bad input must
# have ended with a figure above 0
sim_bad_figure = \
  [ -f $(1) ] || { echo "no figure in $(1)"; exit 1; }; \
  cat $(1); \
  grep -Eqx '$(2) [1-9][0-9]*' $(1) || { echo "the bad input was not caught"; exit 1; }

# ---------------------------------------------------------------------------
# Four-state reset of the RTL
# ---------------------------------------------------------------------------

# RESET_CYCLES=N holds rst_n low over N clk edges, and 0 skips the reset.
# RESET_X_PLUSARGS passes more, such as +tap_reset_periods=0. A run with
# either set writes its figure under $(SIM_DIR)/bad.
RESET_CYCLES     :=
RESET_X_PLUSARGS :=
RESET_X_SECONDS  := 300
RESET_X_FIGURES  := $(SIM_DIR)$(if $(strip $(RESET_CYCLES)$(RESET_X_PLUSARGS)),/bad)

# $(call reset_x,LEVEL,RTL,DEFINES)
define reset_x
	@mkdir -p $(SIM_DIR)/$(1) $(RESET_X_FIGURES)
	@rm -f $(RESET_X_FIGURES)/$(1)_reset_x.txt
	@printf '%s\n' $(SIM_MACROS) $(2) tb/tb_reset_x.sv > $(SIM_DIR)/$(1)/reset_files.f
	@$(call sim_run,$(SIM_DIR)/$(1)/reset_x.log,$(RESET_X_SECONDS), \
	  -f $(SIM_DIR)/$(1)/reset_files.f -v $(SIM_CELLS) $(3) --top tb_reset_x $(SIM_OPTIONS) \
	  +figure=$(RESET_X_FIGURES)/$(1)_reset_x.txt \
	  $(if $(RESET_CYCLES),+reset_cycles=$(RESET_CYCLES)) $(RESET_X_PLUSARGS)); \
	$(call sim_verdict,$(SIM_DIR)/$(1)/reset_x.log,tb_reset_x: PASS $(1):,$(RESET_X_FIGURES)/$(1)_reset_x.txt,$(1)_reset_x_unknown)
endef

reset-x: reset-x-pfn_slice reset-x-jacana_pfn

reset-x-pfn_slice: $(SIM_CELLS)
	$(call reset_x,pfn_slice,$(SIM_RTL_SLICE),)

reset-x-jacana_pfn: $(SIM_CELLS)
	$(call reset_x,jacana_pfn,$(SIM_RTL_TOP),-D RESET_LEVEL_TOP)

# Passes only when both levels fail with the reset skipped
reset-x-bad:
	! $(MAKE) -k -f $(SIM_MAKEFILE) --no-print-directory reset-x RESET_CYCLES=0
	@$(call sim_bad_figure,$(SIM_DIR)/bad/pfn_slice_reset_x.txt,pfn_slice_reset_x_unknown)
	@$(call sim_bad_figure,$(SIM_DIR)/bad/jacana_pfn_reset_x.txt,jacana_pfn_reset_x_unknown)

# ---------------------------------------------------------------------------
# Scan shift of the netlists
# ---------------------------------------------------------------------------

# SCAN_BREAK=invert inverts the last chain of the level at its scan_out,
# and SCAN_BREAK=swap swaps the scan_in bits of its last two chains, both
# in a copy of the netlist. A run with it set writes its figure under
# $(SIM_DIR)/bad.
SCAN_BREAK          :=
SCAN_SHIFT_SECONDS  := 1800
SCAN_SHIFT_FIGURES  := $(SIM_DIR)$(if $(SCAN_BREAK),/bad)

SCAN_PAIR_pfn_slice  := 2 3
SCAN_PAIR_jacana_pfn := 34 35

# $(call scan_break,LEVEL,NETLIST,COPY)
ifeq ($(SCAN_BREAK),invert)
scan_break = perl -pe '$$n += s/^(\s*assign scan_out\[$(word 2,$(SCAN_PAIR_$(1)))\] = )(.+);/$$1~$$2;/; \
  END { exit($$n == 1 ? 0 : 1) }' $(2) > $(3)
else ifeq ($(SCAN_BREAK),swap)
scan_break = perl -pe '$$n += s/\.SI\(scan_in\[($(word 1,$(SCAN_PAIR_$(1)))|$(word 2,$(SCAN_PAIR_$(1))))\]\)/ \
  ".SI(scan_in[" . ($$1 == $(word 1,$(SCAN_PAIR_$(1))) ? $(word 2,$(SCAN_PAIR_$(1))) : $(word 1,$(SCAN_PAIR_$(1)))) . "])"/ge; \
  END { exit($$n == 2 ? 0 : 1) }' $(2) > $(3)
else ifneq ($(SCAN_BREAK),)
$(error SCAN_BREAK is invert or swap)
endif

# $(call scan_shift,LEVEL,CHAIN FILES,OTHER NETLISTS,DEFINES)
define scan_shift
	@mkdir -p $(SIM_DIR)/$(1) $(SCAN_SHIFT_FIGURES)
	@rm -f $(SCAN_SHIFT_FIGURES)/$(1)_scan_shift.txt $(SIM_DIR)/$(1)/broken.v
	python3 scripts/scan_harness.py $(SIM_DIR)/$(1)/chains.txt $(call sim_netlist,$(1)) $(2)
	$(if $(SCAN_BREAK),$(call scan_break,$(1),$(call sim_netlist,$(1)),$(SIM_DIR)/$(1)/broken.v) || { echo "the break found nothing to change"; exit 1; })
	@printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(3) \
	  $(if $(SCAN_BREAK),$(SIM_DIR)/$(1)/broken.v,$(call sim_netlist,$(1))) tb/tb_scan_shift.sv > $(SIM_DIR)/$(1)/scan_files.f
	@$(call sim_run,$(SIM_DIR)/$(1)/scan_shift.log,$(SCAN_SHIFT_SECONDS), \
	  -f $(SIM_DIR)/$(1)/scan_files.f $(4) --top tb_scan_shift $(SIM_OPTIONS) \
	  +chains=$(SIM_DIR)/$(1)/chains.txt +figure=$(SCAN_SHIFT_FIGURES)/$(1)_scan_shift.txt); \
	$(call sim_verdict,$(SIM_DIR)/$(1)/scan_shift.log,tb_scan_shift: PASS $(1):,$(SCAN_SHIFT_FIGURES)/$(1)_scan_shift.txt,$(1)_scan_shift_bad_bits)
endef

scan-shift: scan-shift-pfn_slice scan-shift-jacana_pfn

# At the top every copy of the slice runs on the slice's own netlist
scan-shift-pfn_slice: $(SIM_CELLS)
	$(call scan_shift,pfn_slice,build/pfn_slice/scan_chains.txt,,)

scan-shift-jacana_pfn: $(SIM_CELLS)
	$(call scan_shift,jacana_pfn,build/jacana_pfn/scan_chains.txt $(call sim_netlist,pfn_slice) build/pfn_slice/scan_chains.txt,$(call sim_netlist,pfn_slice),-D SCAN_LEVEL_TOP)

# Passes only when an inverted chain of the slice and two swapped chains
# of the top are caught
scan-shift-bad:
	! $(MAKE) -f $(SIM_MAKEFILE) --no-print-directory scan-shift-pfn_slice SCAN_BREAK=invert
	@$(call sim_bad_figure,$(SIM_DIR)/bad/pfn_slice_scan_shift.txt,pfn_slice_scan_shift_bad_bits)
	! $(MAKE) -f $(SIM_MAKEFILE) --no-print-directory scan-shift-jacana_pfn SCAN_BREAK=swap
	@$(call sim_bad_figure,$(SIM_DIR)/bad/jacana_pfn_scan_shift.txt,jacana_pfn_scan_shift_bad_bits)
