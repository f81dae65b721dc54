# -----------------------------------------------------------------------------
# flat_timing_short_period.sdc : core_clk setup checks 400 ps tighter
# -----------------------------------------------------------------------------
# The extra uncertainty takes from every core_clk setup check what a period
# of 850 ps would, and leaves the port budgets where they are.
set_clock_uncertainty -setup 440 [get_clocks core_clk]
