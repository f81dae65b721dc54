# -----------------------------------------------------------------------------
# floorplan_gab_slice.tcl : slice outline, memory columns and edge pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Four memories of 33.6 um with three 1.08 um gaps fill the core height, and
# the 1.08 um margins above and below hold the halo and the pins.
set utilization_target 54.0
set macro_height       33.6
set macro_gap          1.08
set macro_halo         1.0
set core_margin        1.08
set core_height        [snap_up [expr {4 * $macro_height + 3 * $macro_gap}] $row_height]
set die_height         [expr {$core_height + 2 * $core_margin}]
set die_width          65.664

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# Bank 0 runs down the west edge, mirrored so that its pins face east, and
# bank 1 down the east edge with its pins facing west. Column c holds lanes
# 2c and 2c+1 and sits in row c, counted from the north edge. Each memory
# sits on a multiple of the M4 pitch so that its pins lie on tracks.
set pin_track 0.048
foreach inst [instances_of fakeregfile_128x64] {
  if {![regexp {bank\D*([01])\D.*?(?:col|pair|column)\D*([0-3])\D} [$inst getName] -> bank column]} {
    fail "cannot tell bank and column of [$inst getName]"
  }
  set width [microns [[$inst getMaster] getWidth]]
  set y     [snap_down [expr {$core_y1 - ($column + 1) * $macro_height - $column * $macro_gap}] $pin_track]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] $y] -orientation R0
  }
  set macro_width $width
}
if {[llength [instances_of fakeregfile_128x64]] != 8} {
  fail "expected 8 fakeregfile_128x64, found [llength [instances_of fakeregfile_128x64]]"
}
set column_x0 [expr {$core_x0 + $macro_width + $macro_halo}]
set column_x1 [expr {$core_x1 - $macro_width - $macro_halo}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Grant inputs, clock and reset enter at the middle of the north edge, where
# the read address fans out to both banks. Data buses take the two sides.
set north_pins [concat \
  [lrange [ports_of in_data] 0 127] \
  [ports_of in_valid in_op in_addr clk rst_n scan_en scan_in scan_out ready] \
  [lrange [ports_of in_data] 128 255]]
place_pin_row north M5 $column_x0 $column_x1 $north_pins

set south_pins [concat \
  [lrange [ports_of ret_data] 0 127] \
  [ports_of ret_valid cmt_valid cmt_addr] \
  [lrange [ports_of ret_data] 128 255]]
place_pin_row south M5 $column_x0 $column_x1 $south_pins

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6
