# -----------------------------------------------------------------------------
# docs.mk : generated tables of the documents
# -----------------------------------------------------------------------------
include flow/platform.mk

PYTHON               ?= /usr/bin/python3
PIN_TABLE_DIR        ?= doc
PIN_TABLE_STAGE      ?= 6_final
PIN_TABLE_CASES_DIR  ?= $(BUILD_DIR)/pin_table_cases
PIN_TABLE_DEFS        = $(foreach level,$(LEVELS),$(level)=$(BUILD_DIR)/$(level)/$(PIN_TABLE_STAGE).def)

.PHONY: pin-tables pin-tables-broken

# -----------------------------------------------------------------------------
# Pin order of every level
# -----------------------------------------------------------------------------
# No DEF is a prerequisite, since make would rebuild a missing or older one.
# A missing DEF fails the script instead, and no table is written.
pin-tables:
	$(PYTHON) flow/pin_table.py --out-dir $(PIN_TABLE_DIR) $(PIN_TABLE_DEFS)

# -----------------------------------------------------------------------------
# Broken cases
# -----------------------------------------------------------------------------
# Each case must fail with exactly the message in its .expected file: a pin
# placed off the die edge, and a DEF that does not exist.
pin-tables-broken:
	@mkdir -p $(PIN_TABLE_CASES_DIR)
	@for name in pin_table_broken pin_table_missing; do \
	  if $(PYTHON) flow/pin_table.py --out-dir $(PIN_TABLE_CASES_DIR)/$$name gab_slice=tests/cases/$$name.def \
	       > $(PIN_TABLE_CASES_DIR)/$$name.out 2>&1; then \
	    echo "$$name: the script passed a broken case"; exit 1; \
	  fi; \
	  grep '^PIN-TABLE-ERROR' $(PIN_TABLE_CASES_DIR)/$$name.out | diff tests/cases/$$name.expected - \
	    || { echo "$$name: errors differ from tests/cases/$$name.expected"; exit 1; }; \
	  [ ! -e $(PIN_TABLE_CASES_DIR)/$$name/pins_gab_slice.rst ] \
	    || { echo "$$name: a table was written for a broken case"; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done
