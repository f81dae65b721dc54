# -----------------------------------------------------------------------------
# route.mk : clock tree, routing, final layout and views
# -----------------------------------------------------------------------------
include flow/platform.mk

# Four threads while other runs share the machine, eight when it is free.
# ROUTE_THREADS_<level> pins another count for one level's stages, so that
# the tile, which runs alone once both partitions are done, can take more
# cores than the two partitions built side by side.
ROUTE_THREADS        ?= 4
# ROUTE_THREADS_<level>_<stage> pins one stage's: the drain engine's ECO
# stage and later ones run when the tile, built beside it up to its detailed
# route, only waits for the drain engine's final views, so they can take the
# cores that the tile leaves idle.
route_threads         = $(or $(ROUTE_THREADS_$(1)_$(2)),$(ROUTE_THREADS_$(1)),$(ROUTE_THREADS))
OPENROAD             ?= openroad
PYTHON_EXE           ?= python3
SDC_DIR              ?= constraints
RC_TCL               := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES            := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH         := $(PLATFORM_DIR)/KLayout/asap7.lyt
MEMORY_CELLS         := $(MACRO_CELLS)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
CTS_ROOT_BUFFER      := BUFx12f_ASAP7_75t_$(VT_PRIMARY)
CTS_LEAF_BUFFER      := BUFx6f_ASAP7_75t_$(VT_PRIMARY)
CTS_CLUSTER_SIZE     := 16
CTS_CLUSTER_DIAMETER := 15
MEMORY_CLOCK_BUFFER  := BUFx12f_ASAP7_75t_$(VT_PRIMARY)
CTS_DELAY_BUFFER     := BUFx2_ASAP7_75t_$(VT_PRIMARY)
CLOCK_VT             := $(VT_PRIMARY)
SETUP_MARGIN_PS      := 10
GRT_SETUP_MARGIN_PS  := 30
HOLD_MARGIN_PS       := 15

# The top's hold repair keeps 25 ps: flat timing of both levels read the
# paths from slice 0 and the drain engine to top registers 7.3 and 3.0 ps
# short at FF, where the partitions' timing views gave them slack.
HOLD_MARGIN_PS_gab_tile := 25

# The ECO stage repairs hold on the extracted wires where it is below this
# figure. The tile times its partitions by their views, whose clock to output
# arcs are the partitions' latest paths and whose input checks carry no
# derate, so hold there reads 8 to 16 ps better than in flat timing at FF.
HOLD_ECO_BELOW_PS          := 0
HOLD_ECO_BELOW_PS_gab_tile := 20

# The tile's clock tree, global route and ECO stages time the checks at the
# partitions' inputs with this much more setup uncertainty (the tile's SDC
# reads it; sign-off and the final stage time without it). The partitions'
# timing views give those checks no derate and an ideal input edge: on the
# rebuilt tile flat timing read u_slice0/in_data[240] 54.0 ps and the drain
# engine's scan_in[2] 64.5 ps worse than the tile with the views at SS.
PARTITION_SETUP_MARGIN_PS_gab_tile := 60

# The tile's clock tree, global route and ECO stages repair setup on the
# partitions' slow views with every input's setup check raised to what the
# partition's budget allows (flow/budget_view.py). The views ask only what
# the partitions' own paths need, so the rebuilt tile took 1,081 ps to slice
# 0's data inputs against their 950 ps budget, where flat timing still
# passed; a trial through detailed route took that miss from -103.3 to
# -21.9 ps, and its ECO stage's resizing to +4.5 ps with the margin
# (runs/route_gab_tile.rst section 16). The copies also raise each output's
# clock to output delay to the end of the partition's share of the cycle, so
# that the tile repairs what it takes after an output against the output's
# budget: on a trial the tile's global route then took slice 0's ret_valid
# from 53.0 ps over its budget (flat) to 8.6 ps over, at -13.5 ps of stage
# WNS against -8.1 without (section 16.5). The copies are
# made for the uncertainty that the stage times with: the tile's 40 ps
# (constraints/gab_tile.func.sdc) and the partition margin above. Sign-off,
# the final stage and the hand-off read the partitions' own views.
# The same stages repair hold on copies of the fast views too, with every
# input's hold check raised to its minimum budget and every output's clock to
# output delay lowered to the output's minimum budget (the slow copies raise
# the inputs' hold checks as well). The release run's tile met hold on the
# partitions' real delays and left the outputs' minimum budget of 0 ps short
# by up to 97.4 ps at SS and 75.6 ps at FF, into the south band's registers,
# whose clock came 129 to 155 ps after the partitions' registers at SS
# (runs/release.rst section 3).
TILE_SETUP_UNCERTAINTY_PS := 40
TILE_HOLD_UNCERTAINTY_PS  := 10
# Inputs whose hold check the copies keep as the views give it (flow/
# budget_view.py --keep-hold), for an input whose window in the copies is
# shorter than the tile's arrivals at the pin spread; empty for none.
# drn_ready runs from the tile's port through its input buffer to the drain
# engine, with no logic to trade. The tile's port budget spreads its arrivals
# over 500 ps plus the tile's clock tree derates, and the copies add the
# partition margin above to the drain engine's 580 ps, so their window is
# the shorter: with the check raised to the minimum of -50 ps, the tile's
# clock tree stage read hold -34.1 ps and setup -13.9 ps on that path at SS,
# and its global route ended at hold -29.1 ps there (runs/release_2.rst
# section 2.1). The tile that kept the view's check met the new minimum in
# flat timing (the budget table of runs/flat_budget.rst section 8 gives
# -41.7 ps at SS against the old minimum of 0 ps); make flat-budget judges it.
BUDGET_HOLD_KEPT_gab_drain := drn_ready
# The clock tree stage delays the partitions' outputs on their own nets where
# hold after them is short by the repair's margin plus this much
# (flow/5_cts_top.tcl, repair_partition_output_hold); empty for none.
PARTITION_OUTPUT_HOLD_EXTRA_PS_gab_tile := 30
BUDGET_VIEW_STAGES_gab_tile := 5_cts 6_groute 7_eco

# The tile's stages up to detailed routing read the partitions' early views,
# written from their clock tree databases (flow/9_views.tcl, VIEW_STAGE=cts),
# so that the tile is built while the partitions are routed: in the release
# run the drain engine's global route, detailed route and ECO stages took
# over four hours, with the whole tile after them. The early and the final
# abstracts carry the same obstruction over each partition's die and the same
# pins, and the tile's ECO stage starts only when they are found the same
# line for line (flow/same_abstract.py), so the tile is laid out on the
# abstract that sign-off reads. Its ECO stage, final stage, views, sign-off
# and hand-off read the final views, and the ECO stage repairs on their
# budget copies what the extracted partitions changed.
EARLY_VIEW_STAGES   := 2_floorplan 3_pdn 4_place 5_cts 6_groute 7_droute
# Of those, the clock tree, global route and detailed route stages time the
# partitions by views written from their global route databases
# (VIEW_STAGE=groute, views_groute/), after each partition's own repair on
# its global routes. The clock tree databases' views left the drain engine's
# drn_ready 33 ps beyond its budget, where its legalized hold buffers stood
# before the drain engine's global route repaired it, and the tile's global
# route then missed its gate on that pin (runs/release_2.rst section 2.1);
# their clock insertion is also estimated on placement. The abstracts stay
# those of views_early/.
GROUTE_VIEW_STAGES  := 5_cts 6_groute 7_droute
partition_views      = $(if $(filter $(1),$(GROUTE_VIEW_STAGES)),views_groute,$(if $(filter $(1),$(EARLY_VIEW_STAGES)),views_early,views))
# The budget copies of the partitions' slow views that a tile stage reads.
budget_dir           = $(BUILD_DIR)/gab_tile/$(if $(filter $(1),$(EARLY_VIEW_STAGES)),budget_early,budget)
budget_views         = $(foreach level,$(PARTITIONS),$(call budget_dir,$(1))/$(level)_$(or $(2),slow).lib)

# Global route's hold repair counts extra clock uncertainty on a crossing
# whose two trees part in the layout: LAUNCH CAPTURE UNCERTAINTY_PS. The
# AXI4-Lite requests (axi_clk) into the bridge (core_clk) lost 52 ps of hold
# at FF from global route (+14.6 ps) to extraction (-37.7 ps), since the
# south band's core_clk trunk came out slower on its routed wires than the
# axi_clk trunk. The SDC's own hold uncertainty is 10 ps.
CROSSING_HOLD_gab_tile := axi_clk core_clk 70

# The tile's 1,024 accumulate data inputs have a minimum delay of 0 ps and
# need about 75 ps of hold each at SS. Hold repair there may use the kit's
# delay cells (HB*xp67), which the general rule against *xp* cells bars,
# and as many buffers as the tile's cells.
HOLD_DELAY_CELLS_gab_tile    := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# The drain engine's scan links, each a flop's output to the next flop's scan
# input across clock gate branches, took 7,508 BUFx2 hold buffers at its
# clock tree stage (601 of the 618 endpoints that the repair listed were
# scan inputs), a fifth of its cells, and its detailed route then left
# 14,987 violations after the first pass. The hold repair takes its buffer
# from the least leaky flavour (RVT) by delay per area at each buffer's own
# input load, the least over the corners: BUFx2 gives 14.4 ps at FF in
# 0.0729 um2, HB4xp67 38.3 ps in 0.1021 um2 (the kit's Liberty). With the
# RVT delay cells free the repair takes HB4xp67, for the same hold in fewer
# cells and pins.
HOLD_DELAY_CELLS_gab_drain   := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_MAX_BUFFER_PCT          := 20
HOLD_MAX_BUFFER_PCT_gab_tile := 100

# Clock gates of at most this many registers drive them without the tree
# builder's buffers, sized up to CTS_COLLAPSE_GATE (flow/5_cts.tcl): in the
# drain engine the 128 staging header gates and 64 batch count gates, whose
# three BUFx12f each, with the gates moved to their registers' centres, left
# its fullest 10 um square 98.1 % full after the clock tree stage, and five
# over 80 %; driven by the gates, the fullest held 86.8 % and no other passed
# 80 % (make density-gab_drain-5_cts).
CTS_COLLAPSE_SINKS_gab_drain := 16
CTS_COLLAPSE_GATE            := ICGx3_ASAP7_75t_L

# Global route's last electrical round frees scan enable and repairs with at
# least this margin, where the level's scan enable net needs it: the drain
# engine's broke the 320 ps slew limit after detailed routing (373 ps at 29
# pins), which took an ECO and a second detailed route of over two hours.
SCAN_EN_REPAIR_MARGIN_PCT_gab_drain := 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
ROUTE_TOP_gab_slice  := M6
ROUTE_TOP_gab_drain  := M6
ROUTE_TOP_gab_tile   := M7
GRT_ADJUSTMENTS      := M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.1 M7 0.1
GRT_REPAIR_ROUNDS    ?= 2

# The tile's second round at global route took setup from +2.4 to -66.6 ps:
# its hold repair put delay cells on the shared stem of an acc1_valid path
# (one HB2 driving ten loads). One round leaves hold at FF for the ECO
# stage, which repairs it on extracted wires.
GRT_REPAIR_ROUNDS_gab_tile := 1
# The tile repairs setup once more after the electrical round
# (flow/6_groute.tcl), which took its setup from -30.3 to -64.4 ps.
GRT_LAST_SETUP_ROUND_gab_tile := 1
DROUTE_MAX_WNS_PS    ?= -25
# The moves that the ECO stage's setup round leaves out, by level
# (flow/7_eco.tcl says why).
# The tile's round removed buffers as well, until a trial of the release
# tile's ECO stage (on its detailed route database, with the early views)
# stopped with RSZ-0074 in the removal move (net11964, a 48-pin net); its
# resizing had already taken the worst slack from -41.8 ps to +0.02 ps with
# the partition margin. The tile now takes the partitions' moves.
ECO_SETUP_SKIP              := -skip_gate_cloning -skip_buffering -skip_buffer_removal
DROUTE_MIN_HOLD_PS   ?= 0
# The cells that the ECO stage puts in front of an endpoint that its hold
# repair leaves short (flow/hold_endpoints.tcl), least delay first at a
# partition pin's load, then the level's delay cells (HOLD_DELAY_CELLS_<level>).
ECO_HOLD_CELLS       := BUFx6f_ASAP7_75t_$(VT_PRIMARY) BUFx4f_ASAP7_75t_$(VT_PRIMARY) BUFx2_ASAP7_75t_$(VT_PRIMARY)
# The ECO stage's buffer at the driver of a net that repair_design leaves
# over its slew or capacitance limit (flow/slew_drivers.tcl).
ECO_SLEW_CELL        := BUFx12f_ASAP7_75t_$(VT_PRIMARY)
# The tile's detailed route starts with hold down to -5 ps at FF on its
# global routes: its ECO stage repairs hold below 20 ps on the extracted
# wires with the partitions' final views (HOLD_ECO_BELOW_PS_gab_tile). In the
# release run the tile's global route, timed on the early views, ended at
# -0.1 ps at FF on one partition input (u_drain/drn_ready), which its hold
# repair could not raise, and the gate at 0 ps stopped the run there.
DROUTE_MIN_HOLD_PS_gab_tile := -5
DROUTE_END_ITER      ?=
FINAL_FILL_CELLS     := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# -----------------------------------------------------------------------------
# Libraries by level and corner
# -----------------------------------------------------------------------------
ROUTE_MACRO_LEFS_gab_slice       := $(MACRO_LEF_REGFILE)
ROUTE_MACRO_LEFS_gab_drain       := $(MACRO_LEF_STAGE)
ROUTE_MACRO_LEFS_gab_tile        := $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views/$(level).lef)
EARLY_MACRO_LEFS_gab_tile        := $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views_early/$(level).lef)
ROUTE_MACRO_GDS_gab_tile         := $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/6_final.gds)
# LEVEL CORNER [STAGE]: the tile's stages up to detailed routing read the early views.
route_macro_libs                  = $(if $(filter gab_tile,$(1)), \
                                      $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/$(call partition_views,$(3))/$(level)_$(2).lib), \
                                      $(if $(filter gab_slice,$(1)),$(MACRO_LIB_REGFILE),$(MACRO_LIB_STAGE)))
# The slow libraries of a level's stage: the budget views where listed
route_slow_libs                   = $(if $(filter $(2),$(BUDGET_VIEW_STAGES_$(1))),$(call budget_views,$(2)),$(call route_macro_libs,$(1),slow,$(2)))
route_fast_libs                   = $(if $(filter $(2),$(BUDGET_VIEW_STAGES_$(1))),$(call budget_views,$(2),fast),$(call route_macro_libs,$(1),fast,$(2)))

# -----------------------------------------------------------------------------
# One OpenROAD stage: level, script, extra variables
# -----------------------------------------------------------------------------
define route_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	@echo "$(2) $(1): log in $(BUILD_DIR)/$(1)/logs/$(2)$(4).log"
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) FLOW_DIR=flow ROUTE_THREADS=$(call route_threads,$(1),$(2)) \
	TECH_LEF="$(TECH_LEF)" SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(if $(and $(filter gab_tile,$(1)),$(filter $(2),$(EARLY_VIEW_STAGES))),$(EARLY_MACRO_LEFS_gab_tile),$(ROUTE_MACRO_LEFS_$(1)))" \
	LIBS_SLOW="$(LIB_SS) $(call route_slow_libs,$(1),$(2))" \
	LIBS_TYPICAL="$(LIB_TT) $(call route_macro_libs,$(1),typical,$(2))" \
	LIBS_FAST="$(LIB_FF) $(call route_fast_libs,$(1),$(2))" \
	SDC_FILES="$(SDC_DIR)/$(1).func.sdc" RC_TCL="$(RC_TCL)" RCX_RULES="$(RCX_RULES)" \
	DONT_USE="$(DONT_USE_CELLS)" MEMORY_CELLS="$(MEMORY_CELLS)" ROUTE_TOP_LAYER=$(ROUTE_TOP_$(1)) \
	CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) \
	CTS_COLLAPSE_SINKS=$(or $(CTS_COLLAPSE_SINKS_$(1)),0) CTS_COLLAPSE_GATE=$(CTS_COLLAPSE_GATE) \
	CLOCK_VT=$(CLOCK_VT) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	MEMORY_CLOCK_BUFFER=$(MEMORY_CLOCK_BUFFER) CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) \
	HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS_$(1))" PARTITION_OUTPUT_HOLD_EXTRA_PS="$(PARTITION_OUTPUT_HOLD_EXTRA_PS_$(1))" HOLD_MAX_BUFFER_PCT=$(or $(HOLD_MAX_BUFFER_PCT_$(1)),$(HOLD_MAX_BUFFER_PCT)) \
	PARTITION_SETUP_MARGIN_PS=$(if $(filter 5_cts 6_groute 7_eco,$(2)),$(or $(PARTITION_SETUP_MARGIN_PS_$(1)),0),0) \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) GRT_SETUP_MARGIN_PS=$(GRT_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(or $(HOLD_MARGIN_PS_$(1)),$(HOLD_MARGIN_PS)) HOLD_ECO_BELOW_PS=$(or $(HOLD_ECO_BELOW_PS_$(1)),$(HOLD_ECO_BELOW_PS)) CROSSING_HOLD="$(CROSSING_HOLD_$(1))" REPAIR_MARGIN_PCT=$(call repair_margin_pct,$(1)) PLACE_PAD_SITES=$(call place_pad_sites,$(1),$(2)) SCAN_EN_REPAIR_MARGIN_PCT="$(SCAN_EN_REPAIR_MARGIN_PCT_$(1))" GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)" GRT_REPAIR_ROUNDS=$(or $(GRT_REPAIR_ROUNDS_$(1)),$(GRT_REPAIR_ROUNDS)) GRT_LAST_SETUP_ROUND=$(or $(GRT_LAST_SETUP_ROUND_$(1)),0) DROUTE_MAX_WNS_PS=$(DROUTE_MAX_WNS_PS) ECO_SETUP_SKIP="$(or $(ECO_SETUP_SKIP_$(1)),$(ECO_SETUP_SKIP))" DROUTE_MIN_HOLD_PS=$(or $(DROUTE_MIN_HOLD_PS_$(1)),$(DROUTE_MIN_HOLD_PS)) ECO_HOLD_CELLS="$(ECO_HOLD_CELLS) $(HOLD_DELAY_CELLS_$(1))" ECO_SLEW_CELL=$(ECO_SLEW_CELL) DROUTE_END_ITER="$(DROUTE_END_ITER)" \
	FILL_CELLS="$(FINAL_FILL_CELLS)" KLAYOUT_TECH="$(KLAYOUT_TECH)" PYTHON_EXE=$(PYTHON_EXE) \
	SC_GDS="$(SC_GDS)" MACRO_GDS="$(ROUTE_MACRO_GDS_$(1))" OPENROAD=$(OPENROAD) $(3) \
	$(OPENROAD) -no_init -no_splash -exit flow/$(or $(STAGE_SCRIPT_$(1)_$(2)),$(2)).tcl > $(BUILD_DIR)/$(1)/logs/$(2)$(4).log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/$(1)/logs/$(2)$(4).log; exit 1; }; \
	echo "$(2)$(4) $(1): $$(( $$(date +%s) - start )) s"
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) final-$(level) views-$(level) handoff-$(level))
.PHONY: handoff
.PRECIOUS: $(BUILD_DIR)/%/5_cts.odb $(BUILD_DIR)/%/6_groute.odb $(BUILD_DIR)/%/7_droute.odb $(BUILD_DIR)/%/7_eco.odb $(BUILD_DIR)/%/6_final.odb \
            $(BUILD_DIR)/%/6_final.v $(BUILD_DIR)/%/6_final.spef $(BUILD_DIR)/%/6_final.gds

$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD_DIR)/$(level)/5_cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD_DIR)/$(level)/7_droute.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD_DIR)/$(level)/6_final.gds))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD_DIR)/$(level)/views/$(level)_fast.lib))

$(BUILD_DIR)/%/5_cts.odb: $(BUILD_DIR)/%/4_place.odb flow/5_cts.tcl $(SDC_DIR)/%.func.sdc
	$(call route_stage,$*,5_cts)

# The partitions' SDCs drive every input with PORT_DRIVER_CELL. Copies of the
# global route views (budget_early/) serve the tile's clock tree and global route
# stages, copies of the final views (budget/) its ECO stage.
# LEVEL VIEWS COPIES CORNER KIT_LIBS
define budget_view_rule
$(BUILD_DIR)/gab_tile/$(3)/$(1)_$(4).lib: $(BUILD_DIR)/$(1)/$(2)/$(1)_fast.lib flow/budget_view.py flow/flat_budget.py $(SDC_DIR)/$(1).func.sdc
	@mkdir -p $(BUILD_DIR)/gab_tile/$(3)
	$(PYTHON) flow/budget_view.py --view $(BUILD_DIR)/$(1)/$(2)/$(1)_$(4).lib --sdc $(SDC_DIR)/$(1).func.sdc --corner $(4) \
	  --uncertainty $$$$(( $(TILE_SETUP_UNCERTAINTY_PS) + $(or $(PARTITION_SETUP_MARGIN_PS_gab_tile),0) )) \
	  --hold-uncertainty $(TILE_HOLD_UNCERTAINTY_PS) $(if $(BUDGET_HOLD_KEPT_$(1)),--keep-hold $(BUDGET_HOLD_KEPT_$(1))) \
	  --driver $(PORT_DRIVER_CELL) --driver-libs $(5) --out $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call budget_view_rule,$(level),views_groute,budget_early,slow,$(LIB_SS))))
$(foreach level,$(PARTITIONS),$(eval $(call budget_view_rule,$(level),views_groute,budget_early,fast,$(LIB_FF))))
$(foreach level,$(PARTITIONS),$(eval $(call budget_view_rule,$(level),views,budget,slow,$(LIB_SS))))
$(foreach level,$(PARTITIONS),$(eval $(call budget_view_rule,$(level),views,budget,fast,$(LIB_FF))))

$(foreach stage,$(BUDGET_VIEW_STAGES_gab_tile),$(eval $(BUILD_DIR)/gab_tile/$(stage).odb: $(call budget_views,$(stage)) $(call budget_views,$(stage),fast)))

$(BUILD_DIR)/%/6_groute.odb: $(BUILD_DIR)/%/5_cts.odb flow/6_groute.tcl
	$(call route_stage,$*,6_groute)

$(BUILD_DIR)/%/7_droute.odb: $(BUILD_DIR)/%/6_groute.odb flow/7_droute.tcl
	$(call route_stage,$*,7_droute)

$(BUILD_DIR)/%/7_eco.odb: $(BUILD_DIR)/%/7_droute.odb flow/7_eco.tcl flow/hold_endpoints.tcl flow/slew_drivers.tcl
	$(call route_stage,$*,7_eco)

$(BUILD_DIR)/%/6_final.odb $(BUILD_DIR)/%/6_final.gds $(BUILD_DIR)/%/6_final.v $(BUILD_DIR)/%/6_final.spef: $(BUILD_DIR)/%/7_eco.odb flow/8_final.tcl
	$(call route_stage,$*,8_final)

# Each corner's view comes from a session of its own, because with several
# corners loaded every view gets the slow corner's clock to output.
define views_rule
$(BUILD_DIR)/$(1)/views/$(1)_fast.lib: $(BUILD_DIR)/$(1)/6_final.odb flow/9_views.tcl $(SDC_DIR)/$(1).func.sdc
	$$(call route_stage,$(1),9_views,VIEW_CORNER=slow,_slow)
	$$(call route_stage,$(1),9_views,VIEW_CORNER=typical,_typical)
	$$(call route_stage,$(1),9_views,VIEW_CORNER=fast,_fast)
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

# Early views of a partition from its clock tree database, in views_early/,
# on which the tile is built up to its detailed route (EARLY_VIEW_STAGES).
define views_early_rule
views-early-$(1): $(BUILD_DIR)/$(1)/views_early/$(1)_fast.lib
$(BUILD_DIR)/$(1)/views_early/$(1)_fast.lib: $(BUILD_DIR)/$(1)/5_cts.odb flow/9_views.tcl $(SDC_DIR)/$(1).func.sdc
	$$(call route_stage,$(1),9_views,VIEW_STAGE=cts VIEW_CORNER=slow,_early_slow)
	$$(call route_stage,$(1),9_views,VIEW_STAGE=cts VIEW_CORNER=typical,_early_typical)
	$$(call route_stage,$(1),9_views,VIEW_STAGE=cts VIEW_CORNER=fast,_early_fast)
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_early_rule,$(level))))
.PHONY: $(foreach level,$(PARTITIONS),views-early-$(level))

# Timing views of a partition from its global route database, in
# views_groute/, for the tile's stages in GROUTE_VIEW_STAGES.
define views_groute_rule
$(BUILD_DIR)/$(1)/views_groute/$(1)_fast.lib: $(BUILD_DIR)/$(1)/6_groute.odb flow/9_views.tcl $(SDC_DIR)/$(1).func.sdc
	$$(call route_stage,$(1),9_views,VIEW_STAGE=groute VIEW_CORNER=slow,_groute_slow)
	$$(call route_stage,$(1),9_views,VIEW_STAGE=groute VIEW_CORNER=typical,_groute_typical)
	$$(call route_stage,$(1),9_views,VIEW_STAGE=groute VIEW_CORNER=fast,_groute_fast)
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_groute_rule,$(level))))

# The top routes over hardened partitions: up to its detailed route on their
# early views, from its ECO stage on with their final views, once the two
# abstracts of each partition are found the same.
$(BUILD_DIR)/gab_tile/5_cts.odb: $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views_groute/$(level)_fast.lib) flow/5_cts_top.tcl
# The tile's global route stage runs flow/6_groute.tcl through
# flow/6_groute_top.tcl, which changes its timing repair (see there).
STAGE_SCRIPT_gab_tile_6_groute := 6_groute_top
$(BUILD_DIR)/gab_tile/6_groute.odb: flow/6_groute_top.tcl
$(BUILD_DIR)/gab_tile/7_eco.odb: $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views/$(level)_fast.lib) \
                                 $(BUILD_DIR)/gab_tile/reports/same_abstracts.txt

$(BUILD_DIR)/gab_tile/reports/same_abstracts.txt: $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/views/$(level)_fast.lib \
                                                    $(BUILD_DIR)/$(level)/views_early/$(level)_fast.lib) flow/same_abstract.py
	@mkdir -p $(@D)
	@for level in $(PARTITIONS); do \
	  $(PYTHON) flow/same_abstract.py --early $(BUILD_DIR)/$$level/views_early/$$level.lef \
	    --final $(BUILD_DIR)/$$level/views/$$level.lef || exit 1; \
	done > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@

# The check fails on an abstract whose pin moved.
.PHONY: same-abstract-broken
same-abstract-broken:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) flow/same_abstract.py --early tests/cases/same_abstract/early.lef \
	    --final tests/cases/same_abstract/final_moved_pin.lef > $(BUILD_DIR)/same_abstract_broken.out; then \
	  echo "same_abstract.py passed a moved pin"; exit 1; fi
	@grep -q '^ABSTRACT-MISMATCH .*1 lines differ' $(BUILD_DIR)/same_abstract_broken.out \
	  || { cat $(BUILD_DIR)/same_abstract_broken.out; echo "same_abstract.py: unexpected report"; exit 1; }
	@echo "same_abstract.py fails on a moved pin as expected"

# -----------------------------------------------------------------------------
# Pictures of the routed levels
# -----------------------------------------------------------------------------
.PHONY: $(foreach level,$(LEVELS),picture-routed-$(level))
$(foreach level,$(LEVELS),$(eval picture-routed-$(level): $(BUILD_DIR)/$(level)/6_final.odb ; \
	$(PYTHON_EXE) flow/picture.py --def $(BUILD_DIR)/$(level)/6_final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(PNR_MACRO_LEFS_$(level)) --png runs/$(level)_routed.png \
	  $(if $(filter $(level),$(PARTITIONS)),,--no-grid --width 640)))

# The README's picture of the tile: partitions with their memories, keep-out,
# rows, top-level cell density and pin sides. It is committed, so it is
# written to runs/. No database is a prerequisite, since make would rebuild
# an older one, and the script fails on a missing DEF instead.
README_PICTURE ?= runs/gab_tile_readme.png

.PHONY: picture-readme
picture-readme:
	$(PYTHON_EXE) flow/picture_tile.py --def $(BUILD_DIR)/gab_tile/6_final.def \
	  --partition-def $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/6_final.def) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(ROUTE_MACRO_LEFS_gab_tile) $(MACRO_LEF_REGFILE) $(MACRO_LEF_STAGE) \
	  --png $(README_PICTURE)

# -----------------------------------------------------------------------------
# Cell density of a stage's database
# -----------------------------------------------------------------------------
# make density-<level>-<stage> writes build/<level>/reports/<stage>_density.txt:
# the fullest 10 um squares and the cells in them (flow/cell_density.tcl).
# No database is a prerequisite, since make would rebuild an older one, and
# the script fails on a missing database instead.
DENSITY_STAGES := 4_place 5_cts 6_groute 7_droute 7_eco 6_final
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(DENSITY_STAGES),density-$(level)-$(stage)))
$(foreach level,$(LEVELS),$(foreach stage,$(DENSITY_STAGES),$(eval density-$(level)-$(stage): ; \
	@mkdir -p $(BUILD_DIR)/$(level)/reports $(BUILD_DIR)/$(level)/logs && \
	DENSITY_ODB=$(BUILD_DIR)/$(level)/$(stage).odb DENSITY_OUT=$(BUILD_DIR)/$(level)/reports/$(stage)_density.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/cell_density.tcl > $(BUILD_DIR)/$(level)/logs/$(stage)_density.log 2>&1 \
	  || { tail -n 5 $(BUILD_DIR)/$(level)/logs/$(stage)_density.log; exit 1; }; \
	cat $(BUILD_DIR)/$(level)/reports/$(stage)_density.txt)))
