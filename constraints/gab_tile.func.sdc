# -----------------------------------------------------------------------------
# gab_tile.func.sdc : tile constraints in functional mode
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports core_clk]

# The chip's divider makes axi_clk from the core source, in phase, so the two
# clocks are timed together as synchronous.
create_clock -name axi_clk  -period 2500 -waveform {0 1250} [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Flow margin, which sign-off does not read: the flow's clock tree, global
# route and ECO stages set PARTITION_SETUP_MARGIN_PS, and the checks at the
# partitions' inputs then carry that much more setup uncertainty, for what
# the partitions' timing views leave out of those checks (their derates and
# the input transition). A pin's uncertainty replaces the clock's.
if {[info exists ::env(PARTITION_SETUP_MARGIN_PS)] && $::env(PARTITION_SETUP_MARGIN_PS) > 0} {
  set_clock_uncertainty -setup [expr {40 + $::env(PARTITION_SETUP_MARGIN_PS)}] \
    [get_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk u_drain/clk}]
}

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
# Views of the tile are written with ::views_without_drivers set, because the
# timing model would add the clock driver to every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports acc*_ready]
set_load 5  [get_ports {drn_valid drn_header* drn_data* scan_out*}]
set_load 5  [get_ports -filter "direction == output" s_axi_*]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories sit inside the partitions. Their typical-only views get the
# wider derate whenever the tile is timed flat with them loaded.
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# Accumulate ports (core_clk)
set acc_inputs  [get_ports {acc*_valid acc*_addr* acc*_data*}]
set acc_outputs [get_ports acc*_ready]
set_input_delay  {*}$core_outside -max 650 $acc_inputs
set_input_delay  {*}$core_outside -min 0   $acc_inputs
set_output_delay {*}$core_outside -max 650 $acc_outputs
set_output_delay {*}$core_outside -min 0   $acc_outputs

# Drain port (core_clk)
set drain_outputs [get_ports {drn_valid drn_header* drn_data*}]
set_input_delay  {*}$core_outside -max 500 [get_ports drn_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports drn_ready]
set_output_delay {*}$core_outside -max 500 $drain_outputs
set_output_delay {*}$core_outside -min 0   $drain_outputs

# AXI4-Lite slave (axi_clk)
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -max 1100 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# Resets and test (chain 3 holds the axi_clk flops)
set core_control [get_ports {core_rst_n scan_en scan_in[2:0] scan_in[23:4]}]
set core_scan    [get_ports {scan_out[2:0] scan_out[23:4]}]
set axi_control  [get_ports {axi_rst_n scan_in[3]}]
set axi_scan     [get_ports {scan_out[3]}]
set_input_delay  {*}$core_outside -max 625 $core_control
set_input_delay  {*}$core_outside -min 0   $core_control
set_output_delay {*}$core_outside -max 625 $core_scan
set_output_delay {*}$core_outside -min 0   $core_scan
set_input_delay  {*}$axi_outside  -max 625 $axi_control
set_input_delay  {*}$axi_outside  -min 0   $axi_control
set_output_delay {*}$axi_outside  -max 625 $axi_scan
set_output_delay {*}$axi_outside  -min 0   $axi_scan
