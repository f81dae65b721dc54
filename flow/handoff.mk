# -----------------------------------------------------------------------------
# handoff.mk : views for chip integration, with their checks
# -----------------------------------------------------------------------------
# Reads route.mk's route_macro_libs, so the Makefile includes it after route.mk.
include flow/platform.mk

HANDOFF_DIR       ?= $(BUILD_DIR)/handoff
HANDOFF_REPORTS   ?= $(HANDOFF_DIR)/reports
HANDOFF_STA       ?= sta
HANDOFF_OPENROAD  ?= openroad
HANDOFF_PYTHON    ?= python3
HANDOFF_THREADS   ?= 1
HANDOFF_SDC_DIR   ?= constraints
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typical fast
HANDOFF_PAIRS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_REPORT_PY := flow/handoff_report.py

HANDOFF_KIT_slow    := $(LIB_SS)
HANDOFF_KIT_typical := $(LIB_TT)
HANDOFF_KIT_fast    := $(LIB_FF)

# Port groups of the boundary table: name=patterns
HANDOFF_GROUPS_gab_tile := acc=acc* drn=drn_* axi=s_axi_* scan=scan_* reset=core_rst_n,axi_rst_n
HANDOFF_BOUNDARY_CORNERS := slow fast

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# No database is a prerequisite, since make would rebuild a missing or older
# one. Each level's list of inputs with their sizes and dates is rewritten
# only when one of them changes, and a missing input fails.
handoff_inputs = $(addprefix $(BUILD_DIR)/$(1)/6_final.,odb gds v spef) \
                 $(if $(filter $(PARTITIONS),$(1)), \
                   $(BUILD_DIR)/$(1)/views/$(1).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib), \
                   $(foreach corner,$(HANDOFF_CORNERS),$(call route_macro_libs,$(1),$(corner))))

# Libraries of the level's netlist at a corner: the kit's, and the memories
# or, for the tile, the partitions' handed-off views.
handoff_build_libs = $(HANDOFF_KIT_$(2)) $(call route_macro_libs,$(1),$(2))
handoff_check_libs = $(HANDOFF_KIT_$(2)) $(if $(filter $(PARTITIONS),$(1)),$(call route_macro_libs,$(1),$(2)), \
                       $(foreach level,$(PARTITIONS),$(HANDOFF_DIR)/$(level)/$(level)_$(2).lib))

# -----------------------------------------------------------------------------
# One session: log, tool, script, variables
# -----------------------------------------------------------------------------
# The session's log is kept as LOG.failed when the session or its judgment
# fails, since OpenSTA can end a script on an error with status 0.
define handoff_session
	@mkdir -p $(dir $(1))
	@rm -f $(1) $(1).failed
	@echo "handoff $(notdir $(1)): log in $(1)"
	@start=$$(date +%s); \
	$(4) $(2) -no_init -no_splash -exit $(3) > $(1).session 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) judge $(1).session > /dev/null; then \
	  mv $(1).session $(1); echo "handoff $(notdir $(1)): $$(( $$(date +%s) - start )) s"; \
	else \
	  mv $(1).session $(1).failed; tail -n 5 $(1).failed; \
	  $(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) judge $(1).failed; exit 1; \
	fi
endef

# Arguments: log, kind, level, mode, corner, libraries, SDC, other variables.
# The resolve session runs in OpenROAD, the others in OpenSTA.
handoff_timing = $(call handoff_session,$(1),$(if $(filter resolve,$(2)),$(HANDOFF_OPENROAD),$(HANDOFF_STA)) -threads $(HANDOFF_THREADS),flow/handoff_timing.tcl, \
	HANDOFF_KIND=$(2) LEVEL=$(3) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) HANDOFF_LIBS="$(strip $(6))" \
	HANDOFF_SDC=$(7) HANDOFF_REPORT=$(1) HANDOFF_GROUPS="$(HANDOFF_GROUPS_$(3))" $(8))

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------
.PHONY: handoff handoff-check handoff-boundary handoff-check-broken handoff-force
.PHONY: $(foreach level,$(LEVELS),handoff-$(level) handoff-check-$(level))
handoff-force:

define handoff_level
$(HANDOFF_REPORTS)/$(1)/inputs.txt: handoff-force | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-$(1))
	@$(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) inputs --out $$@ $(call handoff_inputs,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_REPORTS)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/6_final.gds $$@.part && mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_REPORTS)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/6_final.v $$@.part && mv $$@.part $$@

# One SPEF serves every corner: the kit's extraction rules hold one corner.
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_REPORTS)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/6_final.spef $$@.part && mv $$@.part $$@

# Standalone constraints of each mode and corner
$(foreach pair,$(HANDOFF_PAIRS),$(eval $(call handoff_sdc_rule,$(1),$(word 1,$(subst _, ,$(pair))),$(word 2,$(subst _, ,$(pair))))))

# Read back
$(HANDOFF_REPORTS)/$(1)/lef.log: $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff_lef.tcl
	$$(call handoff_session,$$@,$(HANDOFF_OPENROAD),flow/handoff_lef.tcl, \
	  LEVEL=$(1) HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef HANDOFF_REPORT=$$@ TECH_LEF=$(TECH_LEF))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(1),$(corner),model_$(corner),1)))

HANDOFF_FILES_$(1) := $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
                      $(foreach pair,$(HANDOFF_PAIRS),$(1)_$(pair).sdc)
HANDOFF_LOGS_$(1)  := lef.log $(foreach corner,$(HANDOFF_CORNERS),model_$(corner).log) \
                      $(foreach pair,$(HANDOFF_PAIRS),resolve_$(pair).log netlist_$(pair).log)

# The inputs must not have changed since the views were started.
$(HANDOFF_REPORTS)/$(1)/check.txt: $$(addprefix $(HANDOFF_REPORTS)/$(1)/,$$(HANDOFF_LOGS_$(1))) $(HANDOFF_REPORT_PY)
	$(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) inputs --verify --out $(HANDOFF_REPORTS)/$(1)/inputs.txt $(call handoff_inputs,$(1))
	$(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) check --level $(1) --reports $(HANDOFF_REPORTS)/$(1) \
	  --logs $$(HANDOFF_LOGS_$(1)) $(if $(filter $(PARTITIONS),$(1)),,$(foreach corner,$(HANDOFF_CORNERS),view_$(corner).log)) \
	  --ports $(foreach corner,$(HANDOFF_CORNERS),model_$(corner).ports) $(foreach pair,$(HANDOFF_PAIRS),netlist_$(pair).ports) \
	  --pairs $(HANDOFF_PAIRS) --out $$@.part && mv $$@.part $$@

handoff-check-$(1): $(HANDOFF_REPORTS)/$(1)/check.txt

# Written again on every run, so that it names the current commit
$(HANDOFF_DIR)/$(1)/manifest.txt: handoff-force $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_FILES_$(1))) $(HANDOFF_REPORTS)/$(1)/check.txt
	$(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) manifest --level $(1) --dir $(HANDOFF_DIR)/$(1) --database $(BUILD_DIR)/$(1)/6_final.odb \
	  "$(1).gds|all|$(BUILD_DIR)/$(1)/6_final.gds" \
	  "$(1).lef|all|$(if $(filter $(PARTITIONS),$(1)),$(BUILD_DIR)/$(1)/views/$(1).lef,$(BUILD_DIR)/$(1)/6_final.odb)" \
	  $(foreach corner,$(HANDOFF_CORNERS),"$(1)_$(corner).lib|$(corner)|$(if $(filter $(PARTITIONS),$(1)),$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib,$(BUILD_DIR)/$(1)/6_final.odb$(comma)$(BUILD_DIR)/$(1)/6_final.spef)") \
	  "$(1).v|all|$(BUILD_DIR)/$(1)/6_final.v" \
	  "$(1).spef|slow,typical,fast|$(BUILD_DIR)/$(1)/6_final.spef" \
	  $(foreach pair,$(HANDOFF_PAIRS),"$(1)_$(pair).sdc|$(word 2,$(subst _, ,$(pair)))|$(HANDOFF_SDC_DIR)/$(1).$(word 1,$(subst _, ,$(pair))).sdc$(comma)$(BUILD_DIR)/$(1)/6_final.odb$(comma)$(BUILD_DIR)/$(1)/6_final.spef")

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
endef

comma := ,

# Arguments: level, mode, corner
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_REPORTS)/$(1)/inputs.txt flow/handoff_timing.tcl $(HANDOFF_SDC_DIR)/$(1).$(2).sdc
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.part
	$$(call handoff_timing,$(HANDOFF_REPORTS)/$(1)/resolve_$(2)_$(3).log,resolve,$(1),$(2),$(3), \
	  $(call handoff_build_libs,$(1),$(3)),$(HANDOFF_SDC_DIR)/$(1).$(2).sdc, \
	  HANDOFF_ODB=$(BUILD_DIR)/$(1)/6_final.odb HANDOFF_SPEF=$(BUILD_DIR)/$(1)/6_final.spef HANDOFF_OUT=$$@.part)
	mv $$@.part $$@

$(HANDOFF_REPORTS)/$(1)/resolve_$(2)_$(3).log: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc

$(HANDOFF_REPORTS)/$(1)/netlist_$(2)_$(3).log: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1).spef flow/handoff_timing.tcl \
    $(if $(filter $(PARTITIONS),$(1)),,$(foreach level,$(PARTITIONS),$(HANDOFF_DIR)/$(level)/$(level)_$(3).lib))
	$$(call handoff_timing,$$@,netlist,$(1),$(2),$(3),$(call handoff_check_libs,$(1),$(3)),$$<, \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef)
endef

# The level's Liberty cell alone in a wrapper, with the functional SDC of the
# corner. Arguments: level, corner, log name, derates (1 or 0)
define handoff_model_rule
$(HANDOFF_REPORTS)/$(1)/$(3).log: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc flow/handoff_timing.tcl
	$$(call handoff_timing,$$@,model,$(1),func,$(2),$(HANDOFF_KIT_$(2)),$(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc, \
	  HANDOFF_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib HANDOFF_DERATES=$(4))
endef

# -----------------------------------------------------------------------------
# Abstract and Liberty: partitions
# -----------------------------------------------------------------------------
# flow/9_views.tcl wrote them with the partition's final database.
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_REPORTS)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/views/$(1).lef $$@.part && mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_partition_lib,$(1),$(corner))))
endef

define handoff_partition_lib
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(HANDOFF_REPORTS)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/views/$(1)_$(2).lib $$@.part && mv $$@.part $$@
endef

# -----------------------------------------------------------------------------
# Abstract and Liberty: tile
# -----------------------------------------------------------------------------
# One OpenROAD session a corner, from the final database and its parasitics
# with the partitions' final views. The slow session also writes the abstract.
define handoff_tile_lib
$(HANDOFF_DIR)/gab_tile/gab_tile_$(1).lib: $(HANDOFF_REPORTS)/gab_tile/inputs.txt flow/handoff_views.tcl $(HANDOFF_SDC_DIR)/gab_tile.func.sdc
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.part $(if $(filter slow,$(1)),$(HANDOFF_DIR)/gab_tile/gab_tile.lef $(HANDOFF_DIR)/gab_tile/gab_tile.lef.part)
	$$(call handoff_session,$(HANDOFF_REPORTS)/gab_tile/view_$(1).log,$(HANDOFF_OPENROAD),flow/handoff_views.tcl, \
	  LEVEL=gab_tile VIEW_CORNER=$(1) VIEW_ODB=$(BUILD_DIR)/gab_tile/6_final.odb VIEW_SPEF=$(BUILD_DIR)/gab_tile/6_final.spef \
	  VIEW_OUT=$(HANDOFF_DIR)/gab_tile VIEW_LIBS="$(strip $(call handoff_build_libs,gab_tile,$(1)))" \
	  SDC_FILES=$(HANDOFF_SDC_DIR)/gab_tile.func.sdc HANDOFF_THREADS=$(HANDOFF_THREADS))
	$(if $(filter slow,$(1)),mv $(HANDOFF_DIR)/gab_tile/gab_tile.lef.part $(HANDOFF_DIR)/gab_tile/gab_tile.lef)
	mv $$@.part $$@

$(HANDOFF_REPORTS)/gab_tile/view_$(1).log: $(HANDOFF_DIR)/gab_tile/gab_tile_$(1).lib
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition,$(level))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tile_lib,$(corner))))

$(HANDOFF_DIR)/gab_tile/gab_tile.lef: $(HANDOFF_DIR)/gab_tile/gab_tile_slow.lib
	@test -s $@ || { echo "handoff: the slow view session wrote no $@"; exit 1; }

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
handoff: $(addprefix handoff-,$(LEVELS)) handoff-check
handoff-check: $(addprefix handoff-check-,$(LEVELS))
	@cat $(foreach level,$(LEVELS),$(HANDOFF_REPORTS)/$(level)/check.txt)

# -----------------------------------------------------------------------------
# Boundary of the tile
# -----------------------------------------------------------------------------
# The tile's Liberty cell alone against its netlist with parasitics, at the
# same ports, with the standalone SDC and again without its derates, which
# write_timing_model leaves out of the views.
$(foreach corner,$(HANDOFF_BOUNDARY_CORNERS),$(eval $(call handoff_model_rule,gab_tile,$(corner),nominal_model_$(corner),0)))

define handoff_nominal_netlist
$(HANDOFF_REPORTS)/gab_tile/nominal_netlist_$(1).log: $(HANDOFF_REPORTS)/gab_tile/netlist_func_$(1).log
	$$(call handoff_timing,$$@,netlist,gab_tile,func,$(1),$(call handoff_check_libs,gab_tile,$(1)),$(HANDOFF_DIR)/gab_tile/gab_tile_func_$(1).sdc, \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/gab_tile/gab_tile.v HANDOFF_SPEF=$(HANDOFF_DIR)/gab_tile/gab_tile.spef HANDOFF_DERATES=0)
endef
$(foreach corner,$(HANDOFF_BOUNDARY_CORNERS),$(eval $(call handoff_nominal_netlist,$(corner))))

HANDOFF_BOUNDARY_LOGS := $(foreach corner,$(HANDOFF_BOUNDARY_CORNERS), \
                           $(addprefix $(HANDOFF_REPORTS)/gab_tile/,netlist_func_$(corner).log model_$(corner).log \
                             nominal_netlist_$(corner).log nominal_model_$(corner).log))

handoff-boundary: $(HANDOFF_BOUNDARY_LOGS) $(HANDOFF_REPORT_PY)
	$(HANDOFF_PYTHON) $(HANDOFF_REPORT_PY) boundary --level gab_tile --reports $(HANDOFF_REPORTS)/gab_tile \
	  --corners $(HANDOFF_BOUNDARY_CORNERS) --groups $(foreach group,$(HANDOFF_GROUPS_gab_tile),$(firstword $(subst =, ,$(group)))) \
	  --out $(HANDOFF_REPORTS)/gab_tile/boundary.txt

# -----------------------------------------------------------------------------
# Broken cases
# -----------------------------------------------------------------------------
# Each case reads one broken input of the slice in its own session, which
# must fail with the case's message.
HANDOFF_BROKEN_DIR   := $(HANDOFF_REPORTS)/broken
HANDOFF_BROKEN_CASES := lef_without_macro liberty_truncated sdc_sourcing spef_missing

handoff_broken_lef_without_macro = $(call handoff_session,$(HANDOFF_BROKEN_DIR)/lef_without_macro.log,$(HANDOFF_OPENROAD),flow/handoff_lef.tcl, \
	LEVEL=gab_slice HANDOFF_LEF=tests/cases/handoff_lef_without_macro.lef HANDOFF_REPORT=$(HANDOFF_BROKEN_DIR)/lef_without_macro.log TECH_LEF=$(TECH_LEF))
HANDOFF_EXPECT_lef_without_macro := no macro gab_slice

handoff_broken_liberty_truncated = $(call handoff_timing,$(HANDOFF_BROKEN_DIR)/liberty_truncated.log,model,gab_slice,func,slow, \
	$(HANDOFF_KIT_slow),$(HANDOFF_DIR)/gab_slice/gab_slice_func_slow.sdc,HANDOFF_MODEL=tests/cases/handoff_liberty_truncated.lib)
handoff-case-liberty_truncated: $(HANDOFF_DIR)/gab_slice/gab_slice_func_slow.sdc
HANDOFF_EXPECT_liberty_truncated := syntax error

handoff_broken_sdc_sourcing = $(call handoff_timing,$(HANDOFF_BROKEN_DIR)/sdc_sourcing.log,netlist,gab_slice,func,slow, \
	$(call handoff_build_libs,gab_slice,slow),tests/cases/handoff_sdc_sourcing.sdc, \
	HANDOFF_NETLIST=$(BUILD_DIR)/gab_slice/6_final.v HANDOFF_SPEF=$(BUILD_DIR)/gab_slice/6_final.spef)
HANDOFF_EXPECT_sdc_sourcing := sources a file

handoff_broken_spef_missing = $(call handoff_timing,$(HANDOFF_BROKEN_DIR)/spef_missing.log,netlist,gab_slice,func,slow, \
	$(call handoff_build_libs,gab_slice,slow),$(HANDOFF_SDC_DIR)/gab_slice.func.sdc, \
	HANDOFF_NETLIST=$(BUILD_DIR)/gab_slice/6_final.v HANDOFF_SPEF=$(BUILD_DIR)/gab_slice/6_final_absent.spef)
HANDOFF_EXPECT_spef_missing := missing file

# The case's session runs in a make of its own, which must fail.
define handoff_broken_rule
.PHONY: handoff-case-$(1) handoff-check-broken-$(1)
handoff-case-$(1):
	$$(call handoff_broken_$(1))

handoff-check-broken-$(1):
	@mkdir -p $(HANDOFF_BROKEN_DIR)
	@if $(MAKE) --no-print-directory handoff-case-$(1) > $(HANDOFF_BROKEN_DIR)/$(1).out 2>&1; then \
	  echo "handoff case $(1): passed, but it must fail"; exit 1; \
	elif grep -q -- "$(HANDOFF_EXPECT_$(1))" $(HANDOFF_BROKEN_DIR)/$(1).out; then \
	  echo "handoff case $(1): failed as expected: $$$$(grep -m 1 -- 'HANDOFF-FAIL' $(HANDOFF_BROKEN_DIR)/$(1).out)"; \
	else \
	  echo "handoff case $(1): failed without '$(HANDOFF_EXPECT_$(1))'"; cat $(HANDOFF_BROKEN_DIR)/$(1).out; exit 1; \
	fi
endef
$(foreach case,$(HANDOFF_BROKEN_CASES),$(eval $(call handoff_broken_rule,$(case))))

handoff-check-broken: $(addprefix handoff-check-broken-,$(HANDOFF_BROKEN_CASES))
	@echo "handoff: $(words $(HANDOFF_BROKEN_CASES)) broken cases failed as expected"
