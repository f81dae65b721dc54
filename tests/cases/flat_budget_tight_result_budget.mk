# -----------------------------------------------------------------------------
# flat_budget_tight_result_budget.mk : slice results budgeted past the slice
# -----------------------------------------------------------------------------
# An output's margins follow its budget directly, where an input's driver
# delay is read from the partition's own session and takes its budget with it.
FLAT_BUDGET_BROKEN_CASES                        += tight_result_budget
FLAT_BUDGET_BROKEN_tight_result_budget_LEVEL    := gab_slice
FLAT_BUDGET_BROKEN_tight_result_budget_SED      := /set_output_delay.*-max 600 .result_outputs/s/-max 600/-max 1200/
FLAT_BUDGET_BROKEN_tight_result_budget_EXPECT   := cmt_addr.: SS inside setup
