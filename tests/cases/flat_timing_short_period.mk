# -----------------------------------------------------------------------------
# flat_timing_short_period.mk : the slice timed alone with core_clk too fast
# -----------------------------------------------------------------------------
FLAT_BROKEN_CASES                      += short_period
FLAT_BROKEN_short_period_SESSION       := func_ss
FLAT_BROKEN_short_period_LEVEL         := gab_slice
FLAT_BROKEN_short_period_PARASITICS     = gab_slice=$(FLAT_SPEF_gab_slice)
FLAT_BROKEN_short_period_SDC           := tests/cases/flat_timing_short_period.sdc
FLAT_BROKEN_short_period_EXPECT        := setup slack
