# -----------------------------------------------------------------------------
# handoff_sdc_sourcing.sdc : slice constraints that still source a file
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 900 [get_ports in_valid]
