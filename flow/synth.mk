# -----------------------------------------------------------------------------
# synth.mk : synthesis and scan flop swap for every level
# -----------------------------------------------------------------------------
include flow/platform.mk

SYNTH_THREADS             := 4
CLOCK_PERIOD_PS           := 1250
ABC_DRIVER_CELL           := BUFx2_ASAP7_75t_$(VT_PRIMARY)
ABC_LOAD_FF               := 3.9
VT_MARGIN_PS              := 150
RTL_FILES                 := rtl/gab_pkg.sv $(filter-out rtl/gab_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_BLACKBOXES_gab_tile := $(PARTITIONS)
# Rounds of delay mapping in ABC (flow/1_synth.tcl). The drain engine takes a
# third: its overrun flags' paths from the register write decode missed setup
# by 32.6 ps after routing, and at synthesis the third round gave them
# +377.4 ps against +295.7 ps for 0.4% more cell area, and the clock tree
# stage -14.7 ps before repair against -47.7 ps (runs/route_gab_drain.rst
# section 10).
ABC_ROUNDS                := 2
ABC_ROUNDS_gab_drain      := 3

synth_env = DESIGN_NAME=$(1) \
            OUT_DIR=$(BUILD_DIR)/$(1) \
            RTL_FILES="$(RTL_FILES)" \
            SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
            LIB_SS="$(LIB_SS)" \
            SEQ_LIB_SS="$(SEQ_LIB_SS)" \
            MACRO_LIBS="$(MACRO_LIBS)" \
            VT_TAGS="$(VT_TAGS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            TIEHI_CELL=$(TIEHI_CELL) \
            TIELO_CELL=$(TIELO_CELL) \
            BUF_CELL=$(BUF_CELL) \
            ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) \
            ABC_LOAD_FF=$(ABC_LOAD_FF) \
            ABC_ROUNDS=$(or $(ABC_ROUNDS_$(1)),$(ABC_ROUNDS)) \
            CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
            SYNTH_THREADS=$(SYNTH_THREADS) \
            YOSYS_MAX_THREADS=$(SYNTH_THREADS) \
            TMPDIR=/tmp

cell_report = python3 flow/cell_report.py $(2) \
                --macros "$(MACRO_CELLS)" \
                --blocks "$(PARTITIONS)" \
                --slvt-max $(SLVT_MAX_PCT) \
                --out $(3)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: synth $(addprefix synth-,$(LEVELS))
.PRECIOUS: $(BUILD_DIR)/%/1_yosys.v $(BUILD_DIR)/%/1_synth.v $(BUILD_DIR)/%/1_synth_scan.v

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_DIR)/%/1_synth_scan.v

$(BUILD_DIR)/%/1_yosys.v: flow/1_synth.tcl flow/synth.mk flow/platform.mk $(RTL_FILES)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call synth_env,$*) yosys -q -l $(@D)/logs/1_synth.log -c flow/1_synth.tcl

$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/1_yosys.v flow/1_vt.tcl flow/cell_report.py constraints/%.func.sdc
	$(call synth_env,$*) SDC_FILE=constraints/$*.func.sdc VT_MARGIN_PS=$(VT_MARGIN_PS) \
	  sta -no_init -no_splash -threads $(SYNTH_THREADS) -exit flow/1_vt.tcl > $(@D)/logs/1_vt.log
	$(call cell_report,$*,$@,$(@D)/reports/synth_cells.txt) || { rm -f $@; exit 1; }

$(BUILD_DIR)/%/1_synth_scan.v: $(BUILD_DIR)/%/1_synth.v flow/1_scan.tcl
	$(call synth_env,$*) yosys -q -l $(@D)/logs/1_scan.log -c flow/1_scan.tcl
	$(call cell_report,$*,$@,$(@D)/reports/synth_scan_cells.txt) || { rm -f $@; exit 1; }
