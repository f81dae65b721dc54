# -----------------------------------------------------------------------------
# floorplan_gab_tile.tcl : tile outline, partition row, keep-out and pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Partition origins sit on multiples of 1.728 um in x and 8.64 um in y, the
# least common multiples of the site, row and track pitches, so that the
# partitions' tracks and rows continue those of the top. Rows stop 2 um above
# and below the partitions, and so do the top's M5 and M6 straps
# (flow/3_pdn.tcl): the first detailed route had 92 lasting violations where
# top straps ended 0.1 um from partition pins on the north and east edges.
# The channels between partitions have no rows and carry wires only. With
# rows there, commit registers of the return merge were placed in them, the
# tree builder legalized their clock buffers into another channel 150 um
# away (422 ps of clock slew), and placement strung the scan inputs through
# them.
set utilization_target 0.0
set macro_halo         2.0
set core_margin        1.08
set x_grid             1.728
set y_grid             8.64
set channel            [snap_up 10.0 $x_grid]
set side_margin        [snap_up 10.0 $x_grid]
set macro_halo_x       [expr {$channel / 2.0 + 0.1}]
set north_band         55.0
set aspect_ratio       1.6

set slices {}
foreach inst [instances_of gab_slice] {
  if {![regexp {([0-3])$} [$inst getName] -> index]} {
    fail "cannot tell the slice number of [$inst getName]"
  }
  lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
set drain  [lindex [instances_of gab_drain] 0]
if {[llength $slices] != 4 || $drain eq ""} {
  fail "expected four gab_slice and one gab_drain"
}
set slice_width  [microns [[[lindex $slices 0 1] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0 1] getMaster] getHeight]]
set drain_width  [microns [[$drain getMaster] getWidth]]
set drain_height [microns [[$drain getMaster] getHeight]]
set row_height_partitions [expr {max($slice_height, $drain_height)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The width follows from the partition row. The height gives the outline its
# aspect ratio, with the north band at no more than its planned height, since
# the grant paths cross it, and the rest below the partitions for the return
# merge and the AXI4-Lite slave.
set die_width  [expr {2 * $side_margin + 4 * $slice_width + 4 * $channel + $drain_width}]
set die_height [expr {[snap_up [expr {$die_width / $aspect_ratio - 2 * $core_margin}] $row_height] + 2 * $core_margin}]
set partition_y [snap_up [expr {$die_height - $north_band - $row_height_partitions}] $y_grid]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

set x $side_margin
foreach slice $slices {
  place_macro -macro_name [[lindex $slice 1] getName] -location [list $x $partition_y] -orientation R0 -exact
  set x [expr {$x + $slice_width + $channel}]
}
place_macro -macro_name [$drain getName] -location [list $x $partition_y] -orientation R0 -exact
set drain_x $x

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# The thermal sensor and process monitor take 25 x 25 um a third of the way in
# from the west edge, 10 um below the north edge. It holds no cells and no M1
# to M4, and the top crosses it on M5 to M7.
set keepout_x0 [expr {$die_width / 3.0 - 12.5}]
set keepout_y1 [expr {$die_height - 10.0}]
add_keepout $keepout_x0 [expr {$keepout_y1 - 25.0}] [expr {$keepout_x0 + 25.0}] $keepout_y1 {M1 M2 M3 M4}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Accumulate ports are grouped at the north centre in quadrant order, above
# the port registers and arbiters.
set accumulate_pins {}
foreach port {0 1 2 3} {
  lappend accumulate_pins {*}[ports_of acc${port}_valid acc${port}_ready acc${port}_addr acc${port}_data]
}
set accumulate_span [expr {3.0 * 0.048 * [llength $accumulate_pins]}]
place_pin_row north M5 \
  [expr {($die_width - $accumulate_span) / 2}] [expr {($die_width + $accumulate_span) / 2}] $accumulate_pins

# Drain pins face the drain engine's own drain pins, in the same order.
set drain_master [$drain getMaster]
set drain_pin_y0 1e9
set drain_pin_y1 -1e9
foreach mterm [$drain_master getMTerms] {
  if {[string match drn_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set drain_pin_y0 [expr {min($drain_pin_y0, [microns [$box yMin]])}]
    set drain_pin_y1 [expr {max($drain_pin_y1, [microns [$box yMax]])}]
  }
}
place_pin_row east M6 [expr {$partition_y + $drain_pin_y0}] [expr {$partition_y + $drain_pin_y1}] \
  [ports_of drn_valid drn_ready drn_header drn_data]

# AXI4-Lite enters from the south below the drain engine.
place_pin_row south M5 $drain_x [expr {$drain_x + $drain_width}] \
  [ports_of s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb \
            s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr \
            s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp]

# Clocks, resets and scan enter from the west in the height of the north
# band, along which they reach the partitions' pins on their north edges.
# Beside the partition row, the scan inputs to the drain engine took 555 ps
# of their 370 ps to cross it.
place_pin_row west M4 [expr {$partition_y + $row_height_partitions + 2.0}] [expr {$die_height - $core_margin - 1.0}] \
  [ports_of scan_in core_rst_n axi_rst_n core_clk axi_clk scan_en scan_out]
