# -----------------------------------------------------------------------------
# gab_drain.func.sdc : drain engine constraints in functional mode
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
# Views of the drain engine are written with ::views_without_drivers set,
# because the timing model would add the clock driver to every arc.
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

# The staging memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The drain engine sits at the east end of the partition row. Budgets hold for
# the farthest slice: its drain request register in the north band is about
# 290 um away, and the tile's commit registers may sit beside the slices.
# Estimates at SS, out of 1210 (period less setup uncertainty):
#
#   Ports                         Tile part  Drain part  Budget  Tile margin  Drain margin
#   drq*_ready                          220         100     600          380           510
#   ret_valid ret_slice ret_data        150         150     600          450           460
#   cmt*_valid cmt*_addr                205          60     600          395           550
#   reg_req reg_write reg_addr          110         150     600          490           460
#   reg_wdata reg_wstrb                 110         150     600          490           460
#   drn_ready                           540         200     580           40           430
#   drq*_valid drq*_addr                215         110     600          385           500
#   reg_ack reg_err reg_rdata           110         110     600          490           500
#   drn_valid drn_header drn_data       540         100     600           60           510
#   rst_n                               260          50     625          365           535
#   scan_en scan_in                    1021         100    1050           29            60
#   scan_out                           1001         211    1000           -1            -1
#
# Inputs from tile registers count clock to output 60 and their wire; request
# ready 290 um, returns 90 um, commits 260 um, register bus 50 um. Inside, the
# returns and the register bus feed clock gate enables, whose clocks arrive
# about 100 earlier than the flops'. The drn_* ports carry the tile's own 500
# plus its port buffer and about 10 um to the east edge. Test ports carry the
# tile's own 625 plus up to 350 um of wire to its west edge.
#
# The test budgets were 850 ps both ways with a minimum of 0 ps, from that
# estimate. Flat timing of the routed tile (Port budgets against flat timing,
# sections 2 and 3.2) showed the tile taking 1,020.7 ps to scan_in[2] and
# delivering the scan inputs no earlier than 120.4 ps at FF, while the
# minimum of 0 ps made the drain engine put about 95 ps of hold buffers on
# each scan input. The inputs therefore take 1,050 ps with a minimum of
# 100 ps. From scan_out the rebuilt tile takes 1,000.8 ps to its own scan_out
# port and its 625 ps budget there, and the drain engine 211 ps from its
# clock, 2 ps more than the cycle in all: the outputs take 1,000 ps, and the
# drain engine's flow must find the 1 ps. The test paths
# are timed in the functional mode because the scan flops' data and scan
# inputs share one clock and the Liberty gives their checks no condition on
# the scan enable.
#
# The drn_* budgets were 560 ps with a minimum of 0 ps and moved from the
# budget table of a tile rebuilt with hold repair against the minimum budgets
# (Port budgets against flat timing, section 8). The tile took 580.3 ps at SS
# after the drn_* outputs, where the drain engine kept 400.0 ps inside: the
# outputs take 600 ps. drn_ready reached the drain engine 41.7 ps at SS and
# 33.9 ps at FF before the minimum of 0 ps, with 12.7 ps of setup left: the
# budgets of both levels count from their own mean clock arrival, the drain
# engine's registers are clocked later than the tile's port registers, and
# the window between the tile's port budget and the drain engine's was 22.9 ps
# short in the release run's table, so no delay in the tile closes it. The
# input takes 580 ps with a minimum of -50 ps: the drain engine, which kept
# 176.0 ps of setup and 36.9 ps of hold at FF on it, repairs the rest of the
# hold inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Drain requests to the crossbar
set request_outputs [get_ports {drq*_valid drq*_addr*}]
set_input_delay  {*}$outside -max 600 [get_ports drq*_ready]
set_input_delay  {*}$outside -min 0   [get_ports drq*_ready]
set_output_delay {*}$outside -max 600 $request_outputs
set_output_delay {*}$outside -min 0   $request_outputs

# Returns and commits
set result_inputs [get_ports {ret_valid ret_slice* ret_data* cmt*_valid cmt*_addr*}]
set_input_delay {*}$outside -max 600 $result_inputs
set_input_delay {*}$outside -min 0   $result_inputs

# Register bus
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_wstrb*}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay  {*}$outside -max 600 $register_inputs
set_input_delay  {*}$outside -min 0   $register_inputs
set_output_delay {*}$outside -max 600 $register_outputs
set_output_delay {*}$outside -min 0   $register_outputs

# Flit output to the tile's east edge
set flit_outputs [get_ports {drn_valid drn_header* drn_data*}]
set_input_delay  {*}$outside -max 580 [get_ports drn_ready]
set_input_delay  {*}$outside -min -50 [get_ports drn_ready]
set_output_delay {*}$outside -max 600 $flit_outputs
set_output_delay {*}$outside -min 0   $flit_outputs

# Reset
set_input_delay {*}$outside -max 625 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Test
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 1050 $test_inputs
set_input_delay  {*}$outside -min 100  $test_inputs
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
