# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points of the tile
# -----------------------------------------------------------------------------
SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      := build
PYTHON     ?= /usr/bin/python3
SIGNOFF_J  ?= 8

.PHONY: all test test-model ci ci-bench ci-early signoff clean $(addprefix signoff-,gab_slice gab_drain gab_tile)

all: place-gab_tile

include flow/platform.mk
include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include tb/tb.mk
include tb/scan/scan.mk
include model/murphi/model.mk
include tb/xcheck/xcheck.mk
include flow/targets.mk
include flow/flat.mk

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
test: test-model test-units xcheck xcheck-broken targets-broken

test-model:
	$(PYTHON) -m pytest -q model/test_model.py

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Bench and mutants of the tile, then every level's constraints on its
# synthesized netlist, and the slice's placement with its floorplan check.
ci: test ci-bench synth ci-place ci-early

ci-bench:
	signoff run signoff/gab_tile.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_gab_tile -j $(SIGNOFF_J)

ci-early: synth ci-place
	signoff run signoff/gab_slice.toml --early $(BUILD)/gab_slice/4_place.odb \
	  --out $(BUILD)/signoff/early_gab_slice -j $(SIGNOFF_J)
	signoff run signoff/gab_drain.toml --early $(BUILD)/gab_drain/1_synth_scan.v \
	  --out $(BUILD)/signoff/early_gab_drain -j $(SIGNOFF_J)
	signoff run signoff/gab_tile.toml --early $(BUILD)/gab_tile/1_synth_scan.v \
	  --out $(BUILD)/signoff/early_gab_tile -j $(SIGNOFF_J)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from its sources to GDS and views, the whole sign-off run of
# each, partitions first, then the project's own checks of the layouts.
SIGNOFF_LEVELS := gab_slice gab_drain gab_tile

$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff-$(level): views-$(level) ; \
	signoff run signoff/$(level).toml --out $(BUILD)/signoff/full_$(level) -j $(SIGNOFF_J)))

signoff-gab_tile: signoff-gab_slice signoff-gab_drain

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS)) handoff
	$(MAKE) targets
	$(MAKE) flat-timing
	$(MAKE) flat-timing-broken
	$(MAKE) scan-sim
	$(MAKE) scan-sim-broken

clean:
	rm -rf $(BUILD)/*
