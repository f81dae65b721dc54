# -----------------------------------------------------------------------------
# flat_budget_no_data_budget.mk : slice budgets without the data inputs
# -----------------------------------------------------------------------------
FLAT_BUDGET_BROKEN_CASES                   += no_data_budget
FLAT_BUDGET_BROKEN_no_data_budget_LEVEL    := gab_slice
FLAT_BUDGET_BROKEN_no_data_budget_SED      := /get_ports in_data/d
FLAT_BUDGET_BROKEN_no_data_budget_EXPECT   := has no budget line
