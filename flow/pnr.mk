# -----------------------------------------------------------------------------
# pnr.mk : floorplan, power grid and placement of every level
# -----------------------------------------------------------------------------
include flow/platform.mk

PNR_THREADS     := 8
OPENROAD        ?= openroad
PYTHON_EXE      ?= python3
SDC_DIR         ?= constraints
TRACKS_TCL      := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL          := $(PLATFORM_DIR)/setRC.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
SCAN_CHAINS     := 4

# -----------------------------------------------------------------------------
# Inputs by level
# -----------------------------------------------------------------------------
PNR_NETLIST               = $(BUILD_DIR)/$(1)/1_synth_scan.v
PNR_SDC                   = $(SDC_DIR)/$(1).func.sdc
PNR_MACRO_LEFS_gab_slice := $(MACRO_LEF_REGFILE)
PNR_MACRO_LEFS_gab_drain := $(MACRO_LEF_STAGE)
PNR_MACRO_LEFS_gab_tile  := $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views_early/$(level).lef)
PNR_MACRO_LIBS_gab_slice := $(MACRO_LIB_REGFILE)
PNR_MACRO_LIBS_gab_drain := $(MACRO_LIB_STAGE)
PNR_MACRO_LIBS_gab_tile  := $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views_early/$(level)_slow.lib)

# PLACE_PAD_SITES_<level> keeps that many free sites on each side of every
# standard cell through placement and the clock tree stage (flow/4_place.tcl),
# and PLACE_PAD_SITES_<level>_<stage> sets one stage's. No level uses it. A
# trial on the drain engine with one site, against its slow detailed route,
# ended at -35.7 ps of setup after the clock tree stage (+11.4 ps without)
# and -90.1 ps on the first global routes (-35.8 ps without); global route's
# legalization with the padding failed on 33 cells among the staging
# headers, and without it the first repair round fell to -66.6 ps of setup
# and -106.8 ps of hold at FF before the incremental route stopped with
# GRT-0183 on a header clock net.
place_pad_sites = $(or $(PLACE_PAD_SITES_$(1)_$(2)),$(PLACE_PAD_SITES_$(1)),0)

# -----------------------------------------------------------------------------
# One OpenROAD stage: level, script
# -----------------------------------------------------------------------------
define pnr_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "$(2) $(1): log in $(BUILD_DIR)/$(1)/logs/$(2).log"
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) FLOW_DIR=flow PNR_THREADS=$(PNR_THREADS) \
	TECH_LEF="$(TECH_LEF)" SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(PNR_MACRO_LEFS_$(1))" \
	LIBS="$(LIB_SS) $(PNR_MACRO_LIBS_$(1))" NETLIST="$(call PNR_NETLIST,$(1))" SDC_FILES="$(call PNR_SDC,$(1))" \
	TRACKS_TCL="$(TRACKS_TCL)" RC_TCL="$(RC_TCL)" PLACE_SITE="$(PLACE_SITE)" TAP_CELL="$(TAP_CELL)" \
	TIEHI_CELL="$(TIEHI_CELL)" TIELO_CELL="$(TIELO_CELL)" DONT_USE="$(DONT_USE_CELLS)" \
	SCAN_STITCH_TCL="$(SCAN_STITCH_TCL)" SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUFFER=$(BUF_CELL) OPENROAD=$(OPENROAD) \
	SLVT_MAX_PCT=$(SLVT_MAX_PCT) REPAIR_MARGIN_PCT=$(call repair_margin_pct,$(1)) PLACE_PAD_SITES=$(call place_pad_sites,$(1),$(2)) \
	$(OPENROAD) -no_init -no_splash -exit flow/$(2).tcl > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $(1): $$(( $$(date +%s) - start )) s"
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) pdn-$(level) place-$(level) check-floorplan-$(level) picture-$(level))
.PHONY: place check-floorplan-cases ci-place

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD_DIR)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD_DIR)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD_DIR)/$(level)/4_place.odb))

place: $(addprefix place-,$(LEVELS))

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/1_synth_scan.v $(SDC_DIR)/%.func.sdc flow/2_floorplan.tcl flow/floorplan_%.tcl
	$(call pnr_stage,$*,2_floorplan)

$(BUILD_DIR)/%/3_pdn.odb: $(BUILD_DIR)/%/2_floorplan.odb flow/3_pdn.tcl
	$(call pnr_stage,$*,3_pdn)

$(BUILD_DIR)/%/4_place.odb: $(BUILD_DIR)/%/3_pdn.odb flow/4_place.tcl $(SCAN_STITCH_TCL)
	$(call pnr_stage,$*,4_place)

# The top reads each partition as a block with its early abstract, which is
# the same as the final one (flow/route.mk, EARLY_VIEW_STAGES), and its early
# slow-corner model.
$(BUILD_DIR)/gab_tile/2_floorplan.odb: $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views_early/$(level)_fast.lib)
$(BUILD_DIR)/gab_tile/3_pdn.odb: flow/3_pdn_top.tcl flow/pdn_vias.tcl

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------
$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): $(BUILD_DIR)/$(level)/4_place.odb ; \
	$(OPENROAD) -no_init -no_splash -python -exit flow/check_floorplan.py --level $(level) \
	  --floorplan-odb $(BUILD_DIR)/$(level)/2_floorplan.odb --placed-odb $(BUILD_DIR)/$(level)/4_place.odb \
	  --write-facts $(BUILD_DIR)/$(level)/reports/floorplan_facts.json))

$(foreach level,$(LEVELS),$(eval picture-$(level): $(BUILD_DIR)/$(level)/4_place.odb ; \
	$(PYTHON_EXE) flow/picture.py --def $(BUILD_DIR)/$(level)/4_place.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(PNR_MACRO_LEFS_$(level)) --png runs/$(level)_placed.png \
	  $(if $(filter $(level),$(PARTITIONS)),,--no-grid --width 640)))

# Each broken case must fail with exactly the misses that it expects.
check-floorplan-cases:
	@mkdir -p $(BUILD_DIR)/floorplan_cases
	@for case in tests/cases/floorplan_*.json; do \
	  name=$$(basename $$case .json); \
	  if $(PYTHON_EXE) flow/check_floorplan.py --facts $$case > $(BUILD_DIR)/floorplan_cases/$$name.out; then \
	    echo "$$name: the check passed a broken case"; exit 1; \
	  fi; \
	  grep '^MISS' $(BUILD_DIR)/floorplan_cases/$$name.out | diff tests/cases/$$name.expected - \
	    || { echo "$$name: misses differ from tests/cases/$$name.expected"; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done

ci-place: check-floorplan-gab_slice check-floorplan-cases
