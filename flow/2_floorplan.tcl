# -----------------------------------------------------------------------------
# 2_floorplan.tcl : outline, macros, pins, keep-outs and taps of a level
# -----------------------------------------------------------------------------
set level   $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set_thread_count $::env(PNR_THREADS)

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc fail {message} {
  puts "FLOORPLAN-ERROR $message"
  exit 1
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Port names of scalar ports and buses, each bus in bit order. A netlist with
# split ports names each bit with escaped brackets.
proc ports_of {args} {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach base $args {
    set matched [lsearch -all -inline -exact $all $base]
    foreach name $all {
      if {[regexp {^(.*)\[[0-9]+\]$} [string map {\\ {}} $name] -> bus] && $bus eq $base} {
        lappend matched $name
      }
    }
    if {$matched eq ""} {
      fail "no port $base"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly over one stretch of an edge, on the layer's tracks, in
# the given order: west to east on the north and south edges, south to north
# on the east and west edges.
proc place_pin_row {side layer from to pins} {
  set block       [ord::get_db_block]
  set tech_layer  [[ord::get_db_tech] findLayer $layer]
  set grid        [$block findTrackGrid $tech_layer]
  set die         [$block getDieArea]
  set width       [microns [$tech_layer getWidth]]
  set pin_length  0.4
  if {$side eq "north" || $side eq "south"} {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch  [microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch  [microns [lindex [$grid getGridPatternY 0] 2]]
  }
  set count [llength $pins]
  set first_track [expr {int(ceil(($from - $origin) / $pitch))}]
  set last_track  [expr {int(floor(($to - $origin) / $pitch))}]
  set tracks      [expr {$last_track - $first_track + 1}]
  if {$tracks < 2 * $count} {
    fail "$count pins need [expr {2 * $count}] $layer tracks on the $side edge from $from to $to, found $tracks"
  }
  set step [expr {double($tracks - 1) / max($count - 1, 1)}]
  set index 0
  foreach pin $pins {
    set track [expr {$first_track + int(round($index * $step))}]
    set along [expr {$origin + $track * $pitch}]
    switch $side {
      north { set location [list $along [expr {[microns [$die yMax]] - $pin_length / 2}]] }
      south { set location [list $along [expr {[microns [$die yMin]] + $pin_length / 2}]] }
      east  { set location [list [expr {[microns [$die xMax]] - $pin_length / 2}] $along] }
      west  { set location [list [expr {[microns [$die xMin]] + $pin_length / 2}] $along] }
    }
    if {$side eq "north" || $side eq "south"} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# Keep-out area: no cells, no rows and no wiring on the listed layers. Rows
# are cut around it with a halo of one row, because taps would otherwise land
# on rails that the grid leaves out at its edge.
proc add_keepout {x0 y0 x1 y1 layers} {
  create_blockage -region [list $x0 $y0 $x1 $y1]
  foreach layer $layers {
    create_obstruction -region [list $x0 $y0 $x1 $y1] -layer $layer
  }
  set block [ord::get_db_block]
  set halo  0.27
  set x0    [expr {$x0 - $halo}]
  set x1    [expr {$x1 + $halo}]
  set y0    [expr {$y0 - $halo}]
  set y1    [expr {$y1 + $halo}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0] ||
        [$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} {
      continue
    }
    set site        [$row getSite]
    set site_width  [$site getWidth]
    set name        [$row getName]
    set orient      [$row getOrient]
    set west_sites  [expr {([dbu $x0] - [$box xMin]) / $site_width}]
    set east_start  [expr {[$box xMin] + (([dbu $x1] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_sites  [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# -----------------------------------------------------------------------------
# Technology, libraries and netlist
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# A constraint that matches nothing stops the flow.
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $sdc_messages line]} {
  fail "constraint warning: $line"
}

# -----------------------------------------------------------------------------
# Level floorplan: outline, tracks, macros, pins and keep-outs
# -----------------------------------------------------------------------------
set row_height 0.27
source $::env(FLOW_DIR)/floorplan_$level.tcl

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL) \
  -endcap_master   $::env(TAP_CELL) \
  -halo_width_x    [expr {[info exists macro_halo_x] ? $macro_halo_x : $macro_halo}] \
  -halo_width_y    $macro_halo

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "FLOORPLAN die          %.3f x %.3f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts [format "FLOORPLAN core         %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "FLOORPLAN cells        %.1f um2 (standard cells, scan flops and taps)" $cell_area]
puts [format "FLOORPLAN macros       %.1f um2 (%d)" $macro_area [llength $macros]]
puts [format "FLOORPLAN utilization  %.1f %%" $utilization]
if {$utilization_target > 0} {
  set fit_width [expr {($cell_area + $macro_area) / ($utilization_target / 100.0) / [microns [$core dy]]}]
  puts [format "FLOORPLAN core width for %.0f %% at this height: %.2f um" $utilization_target $fit_width]
}

write_db $out_dir/2_floorplan.odb
write_sdc $out_dir/2_floorplan.sdc
