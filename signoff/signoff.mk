# ===========================================================================
# signoff.mk : sign-off runs for both levels
# ===========================================================================

SIGNOFF_LEVELS  := pfn_slice jacana_pfn
SIGNOFF_THREADS := 8

.PHONY: bench mutants coverage sources early lock whole

# ---------------------------------------------------------------------------
# Source checks
# ---------------------------------------------------------------------------

# One level after the other, each into its own folder, so a whole run's
# report under build/signoff/LEVEL stays as it was. Every level runs, and
# the target fails if any did.
bench:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench \
	    --out build/signoff/$$level.bench -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	exit $$status

mutants:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants \
	    --out build/signoff/$$level.mutants -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	exit $$status

coverage:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage \
	    --out build/signoff/$$level.coverage -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	exit $$status

# The checks of the sources in one run for each level, both levels side by
# side, so that the bench is built once a level and the runs share the
# cores. Each level writes build/signoff/LEVEL.sources and its log there.
SOURCE_THREADS := 4

sources:
	status=0; \
	pids=; \
	mkdir -p build/signoff; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage \
	    --out build/signoff/$$level.sources -j $(SOURCE_THREADS) > build/signoff/$$level.sources.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  cat build/signoff/$$level.sources.log; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Constraints before routing
# ---------------------------------------------------------------------------

# The placed DEF where the flow has written one, else the synthesized
# netlist. The report goes to build/signoff/LEVEL.early.
early:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  layout=build/$$level/placed.def; \
	  [ -f $$layout ] || layout=build/$$level/synth.v; \
	  signoff run signoff/$$level.toml --early $$layout -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Whole runs
# ---------------------------------------------------------------------------

# Every check of each level, slice first, into build/signoff/LEVEL. A level
# with a failure that signoff/pending does not list fails the target, and
# the next level still runs. SIGNOFF_FLAGS passes more options to every
# level: --record writes the figures to runs/signoff.csv, and --release
# applies the release bars and compares the figures with that record, so
# the two take runs of their own.
SIGNOFF_FLAGS :=

whole:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Locked limits
# ---------------------------------------------------------------------------

lock:
	signoff lock
