# -----------------------------------------------------------------------------
# targets.mk : targets that sign-off does not measure, per level
# -----------------------------------------------------------------------------
include flow/platform.mk

OPENROAD           ?= openroad
PYTHON_EXE         ?= python3
TARGETS_STAGE      ?= 6_final
TARGETS_SIGNOFF    ?= $(BUILD)/signoff

# report.json of each level's whole sign-off run, and the one whose tile bench
# gives the grant figure
TARGETS_REPORT_gab_slice ?= $(TARGETS_SIGNOFF)/full_gab_slice/report.json
TARGETS_REPORT_gab_drain ?= $(TARGETS_SIGNOFF)/full_gab_drain/report.json
TARGETS_REPORT_gab_tile  ?= $(TARGETS_SIGNOFF)/full_gab_tile/report.json
TARGETS_BENCH_REPORT     ?= $(TARGETS_REPORT_gab_tile)

targets_reports = $(foreach level,$(if $(filter gab_tile,$(1)),$(LEVELS),$(1)),--report $(level)=$(TARGETS_REPORT_$(level)))

.PHONY: targets targets-broken $(addprefix targets-,$(LEVELS))

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# No database is a prerequisite, since make would rebuild a missing or older
# one. A missing database fails the check instead.
targets_command = mkdir -p $(BUILD_DIR)/$(1)/reports && \
	$(OPENROAD) -no_init -no_splash -python -exit flow/targets.py --level $(1) \
	  --floorplan-odb $(BUILD_DIR)/$(1)/2_floorplan.odb \
	  --final-odb $(BUILD_DIR)/$(1)/$(TARGETS_STAGE).odb --stage $(TARGETS_STAGE) \
	  $(call targets_reports,$(1)) $(if $(filter gab_tile,$(1)),--bench-report $(TARGETS_BENCH_REPORT)) \
	  --slvt-max-pct $(SLVT_MAX_PCT) \
	  --write-json $(BUILD_DIR)/$(1)/reports/targets.json --write-table $(BUILD_DIR)/$(1)/reports/targets.txt

$(foreach level,$(LEVELS),$(eval targets-$(level): ; $$(call targets_command,$(level))))

# Every level is judged, even after one has failed.
targets:
	@status=0; \
	$(foreach level,$(LEVELS),{ $(call targets_command,$(level)); } || status=1; ) \
	exit $$status

# -----------------------------------------------------------------------------
# Broken cases
# -----------------------------------------------------------------------------
# Each case must fail with exactly the misses that it expects. The report case
# runs without databases, so it also shows that a missing one fails.
targets-broken:
	@mkdir -p $(BUILD)/targets_cases
	@for case in tests/cases/targets_gab_*_broken.json; do \
	  name=$$(basename $$case .json); \
	  if $(PYTHON_EXE) flow/targets.py --facts $$case --slvt-max-pct $(SLVT_MAX_PCT) \
	       > $(BUILD)/targets_cases/$$name.out; then \
	    echo "$$name: the check passed a broken case"; exit 1; \
	  fi; \
	  grep '^MISS' $(BUILD)/targets_cases/$$name.out | diff tests/cases/$$name.expected - \
	    || { echo "$$name: misses differ from tests/cases/$$name.expected"; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done
	@name=targets_report_broken; \
	if $(PYTHON_EXE) flow/targets.py --level gab_slice --floorplan-odb tests/cases/targets_missing.odb \
	     --final-odb tests/cases/targets_missing.odb --report gab_slice=tests/cases/$$name.json \
	     --slvt-max-pct $(SLVT_MAX_PCT) > $(BUILD)/targets_cases/$$name.out; then \
	  echo "$$name: the check passed a broken case"; exit 1; \
	fi; \
	grep '^MISS' $(BUILD)/targets_cases/$$name.out | diff tests/cases/$$name.expected - \
	  || { echo "$$name: misses differ from tests/cases/$$name.expected"; exit 1; }; \
	echo "$$name: fails as expected"
