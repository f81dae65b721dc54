# -----------------------------------------------------------------------------
# floorplan_gab_drain.tcl : drain engine outline, staging memories and pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The drain engine has the height of the slice, so that the partitions form
# one row at the top, and its width follows from its area.
set utilization_target 52.0
set macro_gap          1.08
set macro_halo         1.0
set core_margin        1.08
set core_height        137.70
set die_height         [expr {$core_height + 2 * $core_margin}]
set die_width          126.144

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y0 $core_margin

# -----------------------------------------------------------------------------
# Staging memories
# -----------------------------------------------------------------------------
# Both banks are stacked at the south-east corner with their pins facing the
# logic to the west, next to the return bus that enters from the south. Each
# sits on a multiple of the M4 pitch so that its pins lie on tracks.
set pin_track 0.048
set stage_rams [instances_of fakeram7_64x256]
if {[llength $stage_rams] != 2} {
  fail "expected 2 fakeram7_64x256, found [llength $stage_rams]"
}
foreach inst $stage_rams {
  if {![regexp {bank\D*([01])\D} [$inst getName] -> bank]} {
    fail "cannot tell the bank of [$inst getName]"
  }
  set width  [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set y      [snap_up [expr {$core_y0 + (1 - $bank) * ($height + $macro_gap)}] $pin_track]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] $y] -orientation R0
  set stack_top [expr {$y + $height}]
  if {$bank == 1} {
    set stack_bottom $y
  }
}
set logic_x1 [expr {$core_x1 - $width - $macro_halo}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Drain requests leave north to the request registers of the four slices, in
# slice order. The return bus enters from the south next to the memories' write
# pins, and the flit outputs cross the memories on M6 to the east edge.
set north_pins [ports_of \
  drq0_valid drq0_ready drq0_addr drq1_valid drq1_ready drq1_addr \
  drq2_valid drq2_ready drq2_addr drq3_valid drq3_ready drq3_addr \
  clk rst_n scan_en scan_in scan_out]
place_pin_row north M5 $core_x0 $logic_x1 $north_pins

set south_pins [ports_of \
  cmt0_valid cmt0_addr cmt1_valid cmt1_addr cmt2_valid cmt2_addr cmt3_valid cmt3_addr \
  reg_req reg_write reg_addr reg_wdata reg_wstrb reg_ack reg_err reg_rdata \
  ret_valid ret_slice ret_data]
place_pin_row south M5 $core_x0 $logic_x1 $south_pins

set east_pins [ports_of drn_valid drn_ready drn_header drn_data]
place_pin_row east M6 $stack_bottom $stack_top $east_pins
