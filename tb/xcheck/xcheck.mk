# -----------------------------------------------------------------------------
# xcheck.mk : four-state check of tile control outputs after reset
# -----------------------------------------------------------------------------
.PHONY: xcheck xcheck-broken

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------
XCHECK_DIR         := $(BUILD)/xcheck
XCHECK_BENCH       := tb/xcheck/gab_xcheck_tb.sv
XCHECK_CASE        := tests/cases/xcheck_drain_valid_no_reset.patch
XCHECK_EXPECT      := XCHECK FAIL: drn_valid unknown .* phase clear
XCHECK_CELLS        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MACROS      := $(wildcard tb/macros/*.sv)
XCHECK_SECONDS     := 300

# Icarus has no concurrent assertions, so they are left out of this run.
# Immediate assertions still run and fail it.
XCHECK_IVERILOG    := iverilog -g2012 -gsupported-assertions

# -----------------------------------------------------------------------------
# Build and run one RTL folder
# -----------------------------------------------------------------------------
# $(1) RTL folder, $(2) output folder. Sets code to the simulator's exit code.
# Every output port of gab_tile must be judged by the bench, so that a new
# port cannot pass unchecked.
define xcheck_build_run
	for tool in iverilog vvp timeout; do \
	  command -v $$tool > /dev/null || { echo "xcheck: $$tool not found"; exit 1; }; \
	done; \
	for file in $(XCHECK_CELLS) $(XCHECK_BENCH) $(XCHECK_MACROS) $(1)/gab_pkg.sv $(1)/gab_tile.sv; do \
	  test -f $$file || { echo "xcheck: missing $$file"; exit 1; }; \
	done; \
	ports=$$(sed -n 's/^ *output *logic *\(\[[^]]*\] *\)\{0,1\}\([A-Za-z0-9_]*\).*/\2/p' $(1)/gab_tile.sv); \
	test -n "$$ports" || { echo "xcheck: no output ports read from $(1)/gab_tile.sv"; exit 1; }; \
	for port in $$ports; do \
	  grep -q "check_known($$port," $(XCHECK_BENCH) \
	    || { echo "xcheck: output $$port is not checked by $(XCHECK_BENCH)"; exit 1; }; \
	done; \
	rm -rf $(2); \
	mkdir -p $(2); \
	$(XCHECK_IVERILOG) -s gab_xcheck_tb -o $(2)/gab_xcheck_tb.vvp \
	  $(1)/gab_pkg.sv $$(ls $(1)/*.sv | grep -v '/gab_pkg\.sv$$') $(XCHECK_MACROS) $(XCHECK_BENCH) \
	  -v $(XCHECK_CELLS) > $(2)/build.log 2>&1 \
	  || { grep -i -m20 -e 'error' -e 'missing' -e 'sorry: concurrent' $(2)/build.log; \
	       echo "xcheck: build failed, log $(2)/build.log"; exit 1; }; \
	begin=$$(date +%s); \
	timeout $(XCHECK_SECONDS) vvp -n $(2)/gab_xcheck_tb.vvp > $(2)/run.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - begin ))
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The run passes when it ends by itself, its last line before the simulator's
# own is XCHECK PASS, and it prints no failure or assertion error.
xcheck:
	@$(call xcheck_build_run,rtl,$(XCHECK_DIR)/rtl); \
	last=$$(grep -v -e '\$$finish called' -e '^[[:space:]]*$$' $(XCHECK_DIR)/rtl/run.log | tail -1); \
	grep '^XCHECK [a-z]' $(XCHECK_DIR)/rtl/run.log; \
	if [ $$code -ne 0 ] || [ "$$last" != "XCHECK PASS" ] \
	   || grep -q -e 'XCHECK FAIL' -e 'ERROR' -e 'Assertion' $(XCHECK_DIR)/rtl/run.log; then \
	  grep -m5 -e 'XCHECK FAIL' -e 'ERROR' -e 'Assertion' $(XCHECK_DIR)/rtl/run.log; \
	  echo "FAIL  xcheck  exit $$code after $$seconds s, log $(XCHECK_DIR)/rtl/run.log"; \
	  exit 1; \
	fi; \
	echo "PASS  xcheck  $$seconds s"

# The same bench on a copy of the RTL with one reset removed must fail on
# that output, after a run that completes.
xcheck-broken:
	@command -v patch > /dev/null || { echo "xcheck-broken: patch not found"; exit 1; }; \
	test -f $(XCHECK_CASE) || { echo "xcheck-broken: missing $(XCHECK_CASE)"; exit 1; }; \
	rm -rf $(XCHECK_DIR)/broken_copy; \
	mkdir -p $(XCHECK_DIR)/broken_copy; \
	cp -r rtl $(XCHECK_DIR)/broken_copy/rtl; \
	patch -d $(XCHECK_DIR)/broken_copy -p1 -F0 --no-backup-if-mismatch < $(XCHECK_CASE) \
	  || { echo "xcheck-broken: $(XCHECK_CASE) does not apply"; exit 1; }; \
	$(call xcheck_build_run,$(XCHECK_DIR)/broken_copy/rtl,$(XCHECK_DIR)/broken); \
	grep -m3 'XCHECK FAIL' $(XCHECK_DIR)/broken/run.log; \
	if [ $$code -ne 0 ] || ! grep -q '$(XCHECK_EXPECT)' $(XCHECK_DIR)/broken/run.log \
	   || grep -q 'XCHECK PASS' $(XCHECK_DIR)/broken/run.log; then \
	  echo "FAIL  xcheck-broken  the check did not catch $(XCHECK_CASE), exit $$code, log $(XCHECK_DIR)/broken/run.log"; \
	  exit 1; \
	fi; \
	echo "PASS  xcheck-broken  $$seconds s, the check failed on $(XCHECK_CASE) as it must"
