# -----------------------------------------------------------------------------
# flat_budget_unknown_port.mk : drain reset budget on a port it lacks
# -----------------------------------------------------------------------------
FLAT_BUDGET_BROKEN_CASES                   += unknown_port
FLAT_BUDGET_BROKEN_unknown_port_LEVEL      := gab_drain
FLAT_BUDGET_BROKEN_unknown_port_SED        := /_delay.*get_ports rst_n/s/rst_n/rst_spare_n/
FLAT_BUDGET_BROKEN_unknown_port_EXPECT     := selects no pin
