# -----------------------------------------------------------------------------
# gab_slice.func.sdc : slice partition constraints in functional mode
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Scan enable is held low, as in mission mode. The flow sets ::scan_en_free to
# leave it free, so that repair also sees the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Views of the slice are written with ::views_without_drivers set, because the
# timing model would add the clock driver to every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Budgets hold for the farthest of the four placements: slice 0 at the west
# end, about 180 um of wire from the port registers at the north centre and
# 260 um from the return registers beside the drain engine. Estimates at SS,
# out of 1210 (period less setup uncertainty):
#
#   Ports                    Tile part  Slice part  Budget  Tile margin  Slice margin
#   in_valid in_op in_addr         680         200     780          100           230
#   in_data                        680          90     980          300           140
#   ready ret_* cmt_*              230         140     600          370           470
#   rst_n                          260          50     625          365           535
#   scan_en scan_in                913         242     940           27            28
#   scan_out                       922         196     960           38            54
#
# Tile part of in_*: port register 60, same-word bar 80, port choice 100,
# drain choice 100, grant 40, select fanout 60, AND-OR 50, wire 100, and 90
# for wire detours around the keep-out. Slice part: bank decode and buffers to
# eight memories 150, memory setup 50. The forward match compare into its
# register takes about as long. Outputs leave registers: clock to output
# 60 and up to 140 um to the south edge 80 in the slice, wire 145, AND-OR 50,
# setup 10 and buffering 25 at the tile. Test ports carry the tile's own 625
# plus up to 250 um of wire to its west edge.
#
# The operation budget was 900 and moved to 780 from flat timing of all four
# placements (Port budgets against flat timing, section 4): the tile used at
# most 666.0 ps (slice 0) and the slice needed at most 311.0 ps (slice 1,
# driven with a 592 ps transition), so 900 left the slice -1.0 ps and 780
# leaves the tile 114 ps and the slice 119 ps.
#
# The test budgets were 825 ps both ways, from the estimate. Flat timing of
# the rebuilt tile (Port budgets against flat timing, section 2) showed the
# tile taking up to 912.6 ps to slice 3's scan inputs and 922.3 ps from its
# scan outputs, where the slice needs 242 and 196 ps of the 1,210: the inputs
# take 940 ps and the outputs 960 ps. The minimum stays 0 ps, because the
# tile delivers slice 0's scan inputs only 20.7 ps after it at FF.
#
# The data budget was 950 and moved to 980 from the budget table of a tile
# rebuilt with hold repair against the minimum budgets (Port budgets against
# flat timing, section 8): the tile took 969.1 ps to slice 0's in_data[64] at
# SS, 19.1 ps over, where slice 0 kept 49.1 ps inside. 980 leaves the tile
# about 11 ps there and the slice about 19 ps, which its own repair against
# the new budget can widen.
#
# Minimum input delay of in_* is the nearest path at FF (register 20, AND-OR
# 15, one buffer 15), so the tile must keep at least 50 there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Operation from the arbiter
set operation_inputs [get_ports {in_valid in_op in_addr*}]
set_input_delay {*}$outside -max 780 $operation_inputs
set_input_delay {*}$outside -min 50  $operation_inputs
set_input_delay {*}$outside -max 980 [get_ports in_data*]
set_input_delay {*}$outside -min 50  [get_ports in_data*]

# Returns, commits and ready
set result_outputs [get_ports {ready ret_valid ret_data* cmt_valid cmt_addr*}]
set_output_delay {*}$outside -max 600 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Reset
set_input_delay {*}$outside -max 625 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Test
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 940 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 960 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
