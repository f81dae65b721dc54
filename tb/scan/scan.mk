# -----------------------------------------------------------------------------
# scan.mk : scan shift simulation of every level's routed netlist
# -----------------------------------------------------------------------------
.PHONY: scan-sim scan-sim-gab_slice scan-sim-gab_drain scan-sim-gab_tile scan-sim-broken

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
SCAN_DIR        := $(BUILD)/scan_sim
SCAN_JOBS       ?= 2
SCAN_MACROS     := tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv
SCAN_SIM         = $(PYTHON) tb/scan/scan_sim.py --flow-home $(FLOW_HOME) --jobs $(SCAN_JOBS) \
                     $(addprefix --macro ,$(SCAN_MACROS))
SCAN_PARTITION  := --chains 4 --clocks clk --resets rst_n
SCAN_TILE       := --chains 24 --clocks core_clk,axi_clk --resets core_rst_n,axi_rst_n
SCAN_CUTS       := tests/cases/scan_gab_slice_open_link.txt tests/cases/scan_gab_slice_open_enable.txt
SCAN_DEPENDS    := tb/scan/scan_sim.py tb/scan/scan_tb.sv $(SCAN_MACROS)

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# One level at a time, so that the runs stay within SCAN_JOBS cores, and
# every level runs even when one fails.
scan-sim:
	@status=0; \
	for level in gab_slice gab_drain gab_tile; do \
	  $(MAKE) --no-print-directory scan-sim-$$level || status=1; \
	done; \
	exit $$status

scan-sim-gab_slice: $(BUILD)/gab_slice/6_final.v $(SCAN_DEPENDS)
	$(SCAN_SIM) --level gab_slice --netlist $< $(SCAN_PARTITION) --out $(SCAN_DIR)/gab_slice

scan-sim-gab_drain: $(BUILD)/gab_drain/6_final.v $(SCAN_DEPENDS)
	$(SCAN_SIM) --level gab_drain --netlist $< $(SCAN_PARTITION) --out $(SCAN_DIR)/gab_drain

scan-sim-gab_tile: $(BUILD)/gab_tile/6_final.v $(BUILD)/gab_slice/6_final.v $(BUILD)/gab_drain/6_final.v \
                   $(SCAN_DEPENDS)
	$(SCAN_SIM) --level gab_tile --netlist $< $(SCAN_TILE) \
	  --partition gab_slice=$(BUILD)/gab_slice/6_final.v \
	  --partition gab_drain=$(BUILD)/gab_drain/6_final.v --out $(SCAN_DIR)/gab_tile

# -----------------------------------------------------------------------------
# Broken chains
# -----------------------------------------------------------------------------
# Each case opens one pin on a chain in a copy of the slice netlist. A case
# passes only when the simulation fails on that chain and on no other.
scan-sim-broken: $(BUILD)/gab_slice/6_final.v $(SCAN_CUTS) $(SCAN_DEPENDS)
	@status=0; \
	for cut in $(SCAN_CUTS); do \
	  name=$$(basename $$cut .txt); \
	  echo "$(SCAN_SIM) --level gab_slice --netlist $< $(SCAN_PARTITION) --cut $$cut --out $(SCAN_DIR)/$$name"; \
	  $(SCAN_SIM) --level gab_slice --netlist $< $(SCAN_PARTITION) --cut $$cut --out $(SCAN_DIR)/$$name || status=1; \
	done; \
	exit $$status
