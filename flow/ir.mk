# -----------------------------------------------------------------------------
# ir.mk : split and map of the tile's IR drop from sign-off
# -----------------------------------------------------------------------------
IR_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/full_gab_tile/ir
IR_REPORT_DIR  ?= $(BUILD_DIR)/ir
IR_LIMIT_MV    ?= 14.0
IR_LEFS        := $(BUILD_DIR)/gab_slice/views/gab_slice.lef $(BUILD_DIR)/gab_drain/views/gab_drain.lef

.PHONY: ir-report ir-report-broken

# Worst slice of each rail, split by layer, and a map of each rail
ir-report:
	@mkdir -p $(IR_REPORT_DIR)
	@for net in VDD VSS; do \
	  supply=$$([ $$net = VDD ] && echo 0.7 || echo 0); \
	  worst=$$(grep '^u_slice' $(IR_SIGNOFF_DIR)/$$net.voltage.csv | \
	    awk -F, -v supply=$$supply '{drop = $$6 - supply; if (drop < 0) drop = -drop; print drop, $$1}' | \
	    sort -g | tail -n 1 | cut -d' ' -f2); \
	  [ -n "$$worst" ] || { echo "ir-report: no slice in $(IR_SIGNOFF_DIR)/$$net.voltage.csv"; exit 1; }; \
	  $(PYTHON) flow/ir_split.py --ir-dir $(IR_SIGNOFF_DIR) --def $(BUILD_DIR)/gab_tile/6_final.def \
	    --net $$net --instance $$worst --pin-width 0.288 --lef $(BUILD_DIR)/gab_slice/views/gab_slice.lef \
	    > $(IR_REPORT_DIR)/$$net.split.txt || exit 1; \
	  $(PYTHON) flow/ir_map.py --voltage $(IR_SIGNOFF_DIR)/$$net.voltage.csv --def $(BUILD_DIR)/gab_tile/6_final.def \
	    --lef $(IR_LEFS) --supply $$supply --limit-mv $(IR_LIMIT_MV) --png $(IR_REPORT_DIR)/$$net.png || exit 1; \
	  cat $(IR_REPORT_DIR)/$$net.split.txt; \
	done

# An unparsed current file and a voltage file without its columns must fail.
IR_BROKEN := tests/cases/ir_broken
ir-report-broken:
	@if $(PYTHON) flow/ir_split.py --ir-dir $(IR_BROKEN) --def $(IR_BROKEN)/top.def --net VDD \
	    --instance u_block --pin-width 0.288 --lef $(IR_BROKEN)/block.lef > /dev/null 2>&1; then \
	  echo "ir-report-broken: ir_split.py passed a broken current file"; exit 1; fi
	@if $(PYTHON) flow/ir_map.py --voltage $(IR_BROKEN)/VDD.voltage.csv --def $(IR_BROKEN)/top.def \
	    --lef $(IR_BROKEN)/block.lef --supply 0.7 --limit-mv 14 --png /dev/null > /dev/null 2>&1; then \
	  echo "ir-report-broken: ir_map.py passed a broken voltage file"; exit 1; fi
	@echo "ir-report-broken: both broken inputs failed, as they must"
