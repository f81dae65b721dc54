# -----------------------------------------------------------------------------
# tb.mk : build and run the slice and crossbar unit testbenches
# -----------------------------------------------------------------------------
.PHONY: test-units test-slice test-xbar

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------
FLOW_HOME          ?= /opt/orfs/flow
UNIT_DIR           := $(BUILD)/tb_units
UNIT_VERILATOR     := verilator --binary --timing -Wno-fatal -j 3
UNIT_PERIOD_NS     := 1.25

# The kit's clock gate is read from its own Verilog, whose primitives
# Verilator accepts. Modules below rtl/ are found by name.
UNIT_CELLS         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_SOURCES        = rtl/gab_pkg.sv -y rtl $(wildcard tb/macros/*.sv) -v $(UNIT_CELLS)
UNIT_DEPENDS        = $(wildcard rtl/*.sv) $(wildcard tb/macros/*.sv) tb/tb.mk

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# One word per run, with ':' between plusargs. The slice list is the one in
# the slice's sign-off configuration.
SLICE_RUNS         := +test=timing +test=forward +test=fp32 +test=vectors \
                      +test=random:+seed=1 +test=random:+seed=2 +test=reset +test=workload
XBAR_RUNS          := +test=open +test=starve +test=hold +test=drains +test=full +test=trace \
                      +test=random:+seed=1 +test=random:+seed=2

# Register and memory start states: zeros, random, all ones
UNIT_STARTS        := zero:+verilator+rand+reset+0 random:+verilator+rand+reset+2:+verilator+seed+7 \
                      ones:+verilator+rand+reset+1

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
$(UNIT_DIR)/slice/obj/Vgab_slice_tb: tb/gab_slice_tb.sv $(UNIT_DEPENDS)
	@mkdir -p $(UNIT_DIR)/slice
	$(UNIT_VERILATOR) --top-module gab_slice_tb --Mdir $(UNIT_DIR)/slice/obj \
	  $(UNIT_SOURCES) tb/gab_slice_tb.sv > $(UNIT_DIR)/slice/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/slice/build.log; exit 1; }

$(UNIT_DIR)/xbar/obj/Vgab_xbar_tb: tb/gab_xbar_tb.sv $(UNIT_DEPENDS)
	@mkdir -p $(UNIT_DIR)/xbar
	$(UNIT_VERILATOR) --top-module gab_xbar_tb --Mdir $(UNIT_DIR)/xbar/obj \
	  $(UNIT_SOURCES) tb/gab_xbar_tb.sv > $(UNIT_DIR)/xbar/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/xbar/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Run every entry from every start
# -----------------------------------------------------------------------------
# A run passes when it exits cleanly, its last line other than Verilator's
# own report and figures is BENCH PASS, and it prints no BENCH FAIL, error,
# failed assertion or missing $readmem file.
# $(1) bench name, $(2) program, $(3) runs
define unit_runs
	@failed=0; \
	for run in $(3); do \
	  for start in $(UNIT_STARTS); do \
	    name="$$(echo $$run | tr -d '+' | tr ':' ',').$${start%%:*}"; \
	    log=$(UNIT_DIR)/$(1)/run.$$name.log; \
	    begin=$$(date +%s%N); \
	    $(2) $$(echo $$run | tr ':' ' ') $$(echo $${start#*:} | tr ':' ' ') +period_ns=$(UNIT_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	       || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' -e 'readmem file not found' $$log; then \
	      failed=$$((failed + 1)); \
	      printf 'FAIL  %-5s %-36s %6d ms  %s\n' $(1) $$name $$seconds "$$(grep -m1 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' $$log | cut -c1-160)"; \
	    else \
	      printf 'PASS  %-5s %-36s %6d ms\n' $(1) $$name $$seconds; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1) bench: $$failed runs failed, logs in $(UNIT_DIR)/$(1)"; exit 1; fi
endef

test-slice: $(UNIT_DIR)/slice/obj/Vgab_slice_tb
	$(call unit_runs,slice,$<,$(SLICE_RUNS))

test-xbar: $(UNIT_DIR)/xbar/obj/Vgab_xbar_tb
	$(call unit_runs,xbar,$<,$(XBAR_RUNS))

test-units:
	@status=0; \
	$(MAKE) --no-print-directory test-slice || status=1; \
	$(MAKE) --no-print-directory test-xbar || status=1; \
	exit $$status
