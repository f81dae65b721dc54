# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points of the tile
# -----------------------------------------------------------------------------
SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      := build
PYTHON     ?= /usr/bin/python3
SIGNOFF_J  ?= 8
# SIGNOFF_J_<level> gives one level's whole sign-off run another core count.

.PHONY: all test test-model test-stamps test-budget-view test-flat-budget ci ci-lanes ci-lane-slice ci-lane-others ci-bench ci-early \
        $(addprefix ci-early-,gab_slice gab_drain gab_tile) signoff clean $(addprefix signoff-,gab_slice gab_drain gab_tile)

all: place-gab_tile

# Every tracked source is dated by its content before make reads a date
# (flow/content_stamps.py), so that a build folder kept from an earlier
# checkout is rebuilt only where an input's content changed.
ifeq ($(MAKELEVEL),0)
CONTENT_STAMPS := $(shell $(PYTHON) flow/content_stamps.py --quiet --manifest $(BUILD)/.content_stamps.json 2>&1; echo "rc=$$?")
ifneq ($(lastword $(CONTENT_STAMPS)),rc=0)
$(error content stamps failed: $(CONTENT_STAMPS))
endif
endif

include flow/platform.mk
include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include flow/handoff.mk
include tb/tb.mk
include tb/scan/scan.mk
include model/murphi/model.mk
include tb/xcheck/xcheck.mk
include flow/targets.mk
include flow/flat.mk
include flow/ir.mk
include flow/docs.mk

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
test: test-model test-stamps test-budget-view test-flat-budget same-abstract-broken test-units xcheck xcheck-broken targets-broken ir-report-broken pin-tables-broken

test-model:
	$(PYTHON) -m pytest -q model/test_model.py

test-stamps:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_content_stamps.py

test-budget-view:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_budget_view.py

test-flat-budget:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_flat_budget.py

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Bench and mutants of the tile, then every level's constraints on its
# synthesized netlist, and the slice's placement with its floorplan check.
# Three lanes run side by side, each on one make job: the slice's synthesis,
# placement and early run, which form the longest chain, the bench with its
# mutants, and the other levels with the tests. A lane takes a second job
# only when another lane has ended, so the slice never waits for one.
# Sign-off runs take CI_SIGNOFF_J processes, which keeps CI near 15 threads
# while the mutants and the slice's placement overlap. Each step's output is
# printed in one piece when it ends.
CI_SIGNOFF_J ?= 6

ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-lanes SIGNOFF_J=$(CI_SIGNOFF_J)

ci-lanes: ci-lane-slice ci-bench ci-lane-others

ci-lane-slice:
	$(MAKE) --no-print-directory ci-place ci-early-gab_slice

ci-lane-others:
	$(MAKE) --no-print-directory synth-gab_drain synth-gab_tile test ci-early-gab_drain ci-early-gab_tile

ci-bench:
	signoff run signoff/gab_tile.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_gab_tile -j $(SIGNOFF_J)

# Each level's early run starts when its own database is ready.
CI_EARLY_INPUT_gab_slice := $(BUILD_DIR)/gab_slice/4_place.odb
CI_EARLY_INPUT_gab_drain := $(BUILD_DIR)/gab_drain/1_synth_scan.v
CI_EARLY_INPUT_gab_tile  := $(BUILD_DIR)/gab_tile/1_synth_scan.v

ci-early: $(addprefix ci-early-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval ci-early-$(level): $(CI_EARLY_INPUT_$(level)) ; \
	signoff run signoff/$(level).toml --early $(CI_EARLY_INPUT_$(level)) \
	  --out $(BUILD)/signoff/early_$(level) -j $(SIGNOFF_J)))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from its sources to GDS and views, the whole sign-off run of
# each, partitions first, then the project's own checks of the layouts.
SIGNOFF_LEVELS := gab_slice gab_drain gab_tile

# A level's whole run is remade when its layout or views, or any tracked file
# but the records and documents, changed since its last run that ended with a
# verdict of PASS or OPEN; the run writes its figures to runs/signoff.csv.
SIGNOFF_SOURCES      := $(shell git ls-files 2>/dev/null | grep -v -e '^runs/' -e '^doc/' -e '^README.md$$')
SIGNOFF_INPUTS_gab_slice := $(BUILD_DIR)/gab_slice/views/gab_slice_fast.lib $(BUILD_DIR)/gab_slice/6_final.gds
SIGNOFF_INPUTS_gab_drain := $(BUILD_DIR)/gab_drain/views/gab_drain_fast.lib $(BUILD_DIR)/gab_drain/6_final.gds
SIGNOFF_INPUTS_gab_tile  := $(BUILD_DIR)/gab_tile/6_final.gds $(BUILD)/signoff/full_gab_slice.done $(BUILD)/signoff/full_gab_drain.done

$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff-$(level): $(BUILD)/signoff/full_$(level).done))
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(BUILD)/signoff/full_$(level).done: $(SIGNOFF_INPUTS_$(level)) $(SIGNOFF_SOURCES) ; \
	rm -f $$@ && signoff run signoff/$(level).toml --out $(BUILD)/signoff/full_$(level) -j $(or $(SIGNOFF_J_$(level)),$(SIGNOFF_J)) --record \
	  && $(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	       $(BUILD)/signoff/full_$(level)/report.json > $$@))

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS)) handoff
	$(MAKE) targets
	$(MAKE) flat-timing
	$(MAKE) flat-timing-broken
	$(MAKE) flat-budget
	$(MAKE) flat-budget-broken
	$(MAKE) ir-report
	$(MAKE) handoff-boundary
	$(MAKE) handoff-check-broken
	$(MAKE) scan-sim
	$(MAKE) scan-sim-broken

clean:
	rm -rf $(BUILD)/*
