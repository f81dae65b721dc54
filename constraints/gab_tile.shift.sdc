# -----------------------------------------------------------------------------
# gab_tile.shift.sdc : tile constraints in scan shift mode
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives both clock ports with the same 100 MHz shift clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk  -period 10000 [get_ports axi_clk]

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

# Every port but the clocks has 2.5 ns outside, against the clock of the
# logic behind it. Chain 3 holds the axi_clk flops.
set core_inputs  [get_ports {acc*_valid acc*_addr* acc*_data* drn_ready core_rst_n scan_en scan_in[2:0] scan_in[23:4]}]
set core_outputs [get_ports {acc*_ready drn_valid drn_header* drn_data* scan_out[2:0] scan_out[23:4]}]
set axi_inputs   [get_ports {axi_rst_n scan_in[3]}]
set axi_outputs  [get_ports {scan_out[3]}]
lappend axi_inputs  {*}[get_ports -filter "direction == input" s_axi_*]
lappend axi_outputs {*}[get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$core_outside -max 2500 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$axi_outside  -max 2500 $axi_inputs
set_input_delay  {*}$axi_outside  -min 0    $axi_inputs
set_output_delay {*}$axi_outside  -max 2500 $axi_outputs
set_output_delay {*}$axi_outside  -min 0    $axi_outputs
