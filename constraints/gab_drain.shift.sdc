# -----------------------------------------------------------------------------
# gab_drain.shift.sdc : drain engine constraints in scan shift mode
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tile gives its own ports 2500 in shift. Every drain engine port gets
# 3000, which leaves up to 500 for the tile's wire between its edge and the
# drain engine.
#
# The scan inputs keep the minimum of 100 that they have in the functional
# mode: the tile's wires and buffers to them are the same in both modes, and
# flat timing of the routed tile (Port budgets against flat timing, sections
# 2 and 3.2) delivered them no earlier than 120.4 at FF. With a minimum of 0
# here, the drain engine's sign-off of 24 December 2026 missed hold in this
# mode alone, by up to 34.6 at SS, from scan_in[0..3] to the chains' first
# flops, which the flow's hold repair in the functional mode did not see.
# Flat timing times these inputs in both modes (make flat-timing).
#
# drn_ready keeps its functional minimum of -50 for the same reason: the
# tile's wire to it is the same in both modes (see the functional
# constraints).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 100  $test_inputs
set_input_delay  {*}$outside -min -50  [get_ports drn_ready]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
