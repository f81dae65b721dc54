# -----------------------------------------------------------------------------
# flat_budget_tight_data_budget.mk : slice data inputs budgeted past the slice
# -----------------------------------------------------------------------------
FLAT_BUDGET_BROKEN_CASES                      += tight_data_budget
FLAT_BUDGET_BROKEN_tight_data_budget_LEVEL    := gab_slice
FLAT_BUDGET_BROKEN_tight_data_budget_SED      := /get_ports in_data/s/-max 980 /-max 1150 /
FLAT_BUDGET_BROKEN_tight_data_budget_EXPECT   := in_data.: SS inside setup
