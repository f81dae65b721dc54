# -----------------------------------------------------------------------------
# flat.mk : flat timing of the tile with its partitions
# -----------------------------------------------------------------------------
include flow/platform.mk

PYTHON            ?= python3
FLAT_STA          ?= sta
FLAT_THREADS      ?= 2
FLAT_DIR          := $(BUILD_DIR)/flat
FLAT_SDC_DIR      ?= constraints
FLAT_MODES        := func shift
FLAT_CORNERS      := ss ff
FLAT_SESSIONS     := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SLICES       := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_DRAIN        := u_drain

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
FLAT_NETLIST_gab_tile  ?= $(BUILD_DIR)/gab_tile/6_final.v
FLAT_NETLIST_gab_slice ?= $(BUILD_DIR)/gab_slice/6_final.v
FLAT_NETLIST_gab_drain ?= $(BUILD_DIR)/gab_drain/6_final.v
FLAT_SPEF_gab_tile     ?= $(BUILD_DIR)/gab_tile/6_final.spef
FLAT_SPEF_gab_slice    ?= $(BUILD_DIR)/gab_slice/6_final.spef
FLAT_SPEF_gab_drain    ?= $(BUILD_DIR)/gab_drain/6_final.spef

FLAT_NETLISTS     := $(foreach level,$(LEVELS),$(FLAT_NETLIST_$(level)))
FLAT_SPEFS        := $(foreach level,$(LEVELS),$(FLAT_SPEF_$(level)))

# Each SPEF is read at the instance path that it describes. An entry left
# without a file is dropped, so that its nets show as unannotated.
FLAT_PARASITICS   := $(filter-out %=,gab_tile=$(FLAT_SPEF_gab_tile) \
                       $(foreach slice,$(FLAT_SLICES),$(slice)=$(FLAT_SPEF_gab_slice)) \
                       $(FLAT_DRAIN)=$(FLAT_SPEF_gab_drain))

# The memories have a typical view only, which serves both corners.
FLAT_LIBS_ss      := $(LIB_SS) $(MACRO_LIB_REGFILE) $(MACRO_LIB_STAGE)
FLAT_LIBS_ff      := $(LIB_FF) $(MACRO_LIB_REGFILE) $(MACRO_LIB_STAGE)

# -----------------------------------------------------------------------------
# One session: folder, mode, corner, parasitics, extra constraints, whether a
# failed session may go on to be judged, the partition timed alone (none for
# the tile with its partitions) and the script (flat_timing.tcl if none)
# -----------------------------------------------------------------------------
# A session writes its figures to its log and ends normally whatever they
# are. flat_summary.py judges the logs, so a crash or a stray line fails too.
define flat_session
	@mkdir -p $(1)
	@rm -f $(1)/flat.log $(1)/flat.failed.log
	@echo "flat timing $(or $(7),gab_tile) $(2) $(3): log in $(1)/flat.log"
	@start=$$(date +%s); \
	FLAT_TOP=$(or $(7),gab_tile) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1) \
	FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_NETLISTS="$(if $(7),$(FLAT_NETLIST_$(7)),$(FLAT_NETLISTS))" \
	FLAT_PARASITICS="$(4)" FLAT_SDC=$(FLAT_SDC_DIR)/$(or $(7),gab_tile).$(2).sdc FLAT_EXTRA_SDC="$(5)" \
	FLAT_SLICES="$(if $(7),,$(FLAT_SLICES))" FLAT_DRAIN="$(if $(7),,$(FLAT_DRAIN))" FLAT_MEMORIES="$(MACRO_CELLS)" \
	$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(or $(8),flow/flat_timing.tcl) \
	  > $(1)/flat.session.log 2>&1; \
	status=$$?; \
	echo "flat timing $(or $(7),gab_tile) $(2) $(3): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ]; then mv $(1)/flat.session.log $(1)/flat.log; \
	else mv $(1)/flat.session.log $(1)/flat.failed.log; tail -n 5 $(1)/flat.failed.log; fi; \
	$(if $(6),true,exit $$status)
endef

# -----------------------------------------------------------------------------
# Flat timing at both corners in both modes
# -----------------------------------------------------------------------------
.PHONY: flat-timing flat-timing-broken

FLAT_LOGS         := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/flat.log)

$(FLAT_DIR)/%/flat.log: flow/flat_timing.tcl $(FLAT_NETLISTS) $(FLAT_SPEFS) \
                        $(FLAT_SDC_DIR)/gab_tile.func.sdc $(FLAT_SDC_DIR)/gab_tile.shift.sdc
	$(call flat_session,$(FLAT_DIR)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_PARASITICS),)

# Each partition is also timed alone, as the reference for the paths inside
# it. Those sessions are compared, not judged: the partition's own sign-off
# judges them.
FLAT_ALONE_LOGS   := $(foreach level,$(PARTITIONS),$(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(level)/$(session)/flat.log))

define flat_alone_rule
$(FLAT_DIR)/$(1)/%/flat.log: flow/flat_timing.tcl $(FLAT_NETLIST_$(1)) $(FLAT_SPEF_$(1)) \
                             $(FLAT_SDC_DIR)/$(1).func.sdc $(FLAT_SDC_DIR)/$(1).shift.sdc
	$$(call flat_session,$(FLAT_DIR)/$(1)/$$*,$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$(1)=$(FLAT_SPEF_$(1)),,,$(1))
endef
$(foreach level,$(PARTITIONS),$(eval $(call flat_alone_rule,$(level))))

flat-timing: $(FLAT_LOGS) $(FLAT_ALONE_LOGS) flow/flat_summary.py
	$(PYTHON) flow/flat_summary.py --table $(FLAT_DIR)/summary.txt $(FLAT_LOGS) --reference $(FLAT_ALONE_LOGS)

# -----------------------------------------------------------------------------
# Port budgets against the flat timing
# -----------------------------------------------------------------------------
# The functional mode's budgets, at both corners, from sessions that load the
# design as flat timing does and then time every partition pin. Each
# partition is also timed alone, for the delay of its SDC's input driver.
.PHONY: flat-budget flat-budget-broken

FLAT_BUDGET_DIR      ?= $(FLAT_DIR)/budget
FLAT_BUDGET_SESSIONS := $(foreach corner,$(FLAT_CORNERS),func_$(corner))
FLAT_BUDGET_LOGS     := $(foreach session,$(FLAT_BUDGET_SESSIONS),$(FLAT_BUDGET_DIR)/$(session)/flat.log) \
                        $(foreach level,$(PARTITIONS),$(foreach session,$(FLAT_BUDGET_SESSIONS),$(FLAT_BUDGET_DIR)/$(level)/$(session)/flat.log))
FLAT_BUDGET_SDC      := $(foreach level,$(PARTITIONS),$(level)=$(FLAT_SDC_DIR)/$(level).func.sdc)

$(FLAT_BUDGET_DIR)/%/flat.log: flow/flat_budget.tcl flow/flat_timing.tcl $(FLAT_NETLISTS) $(FLAT_SPEFS) \
                               $(FLAT_SDC_DIR)/gab_tile.func.sdc
	$(call flat_session,$(FLAT_BUDGET_DIR)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_PARASITICS),,,,flow/flat_budget.tcl)

define flat_budget_alone_rule
$(FLAT_BUDGET_DIR)/$(1)/%/flat.log: flow/flat_budget.tcl flow/flat_timing.tcl $(FLAT_NETLIST_$(1)) $(FLAT_SPEF_$(1)) \
                                    $(FLAT_SDC_DIR)/$(1).func.sdc
	$$(call flat_session,$(FLAT_BUDGET_DIR)/$(1)/$$*,$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$(1)=$(FLAT_SPEF_$(1)),,,$(1),flow/flat_budget.tcl)
endef
$(foreach level,$(PARTITIONS),$(eval $(call flat_budget_alone_rule,$(level))))

flat-budget: $(FLAT_BUDGET_LOGS) flow/flat_budget.py $(foreach level,$(PARTITIONS),$(FLAT_SDC_DIR)/$(level).func.sdc)
	$(PYTHON) flow/flat_budget.py --table $(FLAT_BUDGET_DIR)/budget.txt --sdc $(FLAT_BUDGET_SDC) --logs $(FLAT_BUDGET_LOGS)

# -----------------------------------------------------------------------------
# Broken inputs
# -----------------------------------------------------------------------------
# Each case in tests/cases/flat_timing_*.mk names its session, its inputs, the
# partition that it times alone if any, and the failure that it must give. The target passes only when every case
# fails with its own message.
include $(wildcard tests/cases/flat_timing_*.mk)

define flat_broken_rule
.PHONY: flat-timing-broken-$(1)
flat-timing-broken-$(1): flow/flat_timing.tcl flow/flat_summary.py $(FLAT_NETLISTS) $(FLAT_SPEFS)
	$$(call flat_session,$(FLAT_DIR)/broken_$(1),$(word 1,$(subst _, ,$(FLAT_BROKEN_$(1)_SESSION))),$(word 2,$(subst _, ,$(FLAT_BROKEN_$(1)_SESSION))),$(FLAT_BROKEN_$(1)_PARASITICS),$(FLAT_BROKEN_$(1)_SDC),judged,$(FLAT_BROKEN_$(1)_LEVEL))
	@log=$(FLAT_DIR)/broken_$(1)/flat.log; [ -f $$$$log ] || log=$(FLAT_DIR)/broken_$(1)/flat.failed.log; \
	if $(PYTHON) flow/flat_summary.py $$$$log > $(FLAT_DIR)/broken_$(1)/verdict.txt 2>&1; then \
	  echo "flat timing case $(1): passed, but it must fail"; exit 1; \
	elif grep -q -- "$(FLAT_BROKEN_$(1)_EXPECT)" $(FLAT_DIR)/broken_$(1)/verdict.txt; then \
	  echo "flat timing case $(1): failed as expected: $$$$(grep -m 1 -- '$(FLAT_BROKEN_$(1)_EXPECT)' $(FLAT_DIR)/broken_$(1)/verdict.txt)"; \
	else \
	  echo "flat timing case $(1): failed without '$(FLAT_BROKEN_$(1)_EXPECT)'"; cat $(FLAT_DIR)/broken_$(1)/verdict.txt; exit 1; \
	fi
endef
$(foreach case,$(FLAT_BROKEN_CASES),$(eval $(call flat_broken_rule,$(case))))

flat-timing-broken: $(foreach case,$(FLAT_BROKEN_CASES),flat-timing-broken-$(case))
	@[ -n "$(FLAT_BROKEN_CASES)" ] || { echo "no flat timing cases in tests/cases"; exit 1; }
	@echo "flat timing: $(words $(FLAT_BROKEN_CASES)) broken cases failed as expected"

# Each case in tests/cases/flat_budget_*.mk names a partition, a sed script
# that spoils its budgets, and the failure that it must give. The cases reuse
# the budget sessions' logs.
include $(wildcard tests/cases/flat_budget_*.mk)

define flat_budget_broken_rule
.PHONY: flat-budget-broken-$(1)
flat-budget-broken-$(1): $(FLAT_BUDGET_LOGS) flow/flat_budget.py
	@mkdir -p $(FLAT_BUDGET_DIR)/broken_$(1)
	@sed -e '$(FLAT_BUDGET_BROKEN_$(1)_SED)' $(FLAT_SDC_DIR)/$(FLAT_BUDGET_BROKEN_$(1)_LEVEL).func.sdc \
	  > $(FLAT_BUDGET_DIR)/broken_$(1)/$(FLAT_BUDGET_BROKEN_$(1)_LEVEL).func.sdc
	@if $(PYTHON) flow/flat_budget.py --logs $(FLAT_BUDGET_LOGS) \
	    --sdc $(foreach level,$(PARTITIONS),$(level)=$(if $(filter $(level),$(FLAT_BUDGET_BROKEN_$(1)_LEVEL)),$(FLAT_BUDGET_DIR)/broken_$(1)/$(level).func.sdc,$(FLAT_SDC_DIR)/$(level).func.sdc)) \
	    > $(FLAT_BUDGET_DIR)/broken_$(1)/verdict.txt 2>&1; then \
	  echo "flat budget case $(1): passed, but it must fail"; exit 1; \
	elif grep -q -- "$(FLAT_BUDGET_BROKEN_$(1)_EXPECT)" $(FLAT_BUDGET_DIR)/broken_$(1)/verdict.txt; then \
	  echo "flat budget case $(1): failed as expected: $$$$(grep -m 1 -- '$(FLAT_BUDGET_BROKEN_$(1)_EXPECT)' $(FLAT_BUDGET_DIR)/broken_$(1)/verdict.txt)"; \
	else \
	  echo "flat budget case $(1): failed without '$(FLAT_BUDGET_BROKEN_$(1)_EXPECT)'"; cat $(FLAT_BUDGET_DIR)/broken_$(1)/verdict.txt; exit 1; \
	fi
endef
$(foreach case,$(FLAT_BUDGET_BROKEN_CASES),$(eval $(call flat_budget_broken_rule,$(case))))

flat-budget-broken: $(foreach case,$(FLAT_BUDGET_BROKEN_CASES),flat-budget-broken-$(case))
	@[ -n "$(FLAT_BUDGET_BROKEN_CASES)" ] || { echo "no flat budget cases in tests/cases"; exit 1; }
	@echo "flat budget: $(words $(FLAT_BUDGET_BROKEN_CASES)) broken cases failed as expected"
