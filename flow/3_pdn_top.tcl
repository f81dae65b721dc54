# -----------------------------------------------------------------------------
# 3_pdn_top.tcl : the top's mesh, partition feeds and bump map
# -----------------------------------------------------------------------------
# Sourced by 3_pdn.tcl at the top, with the core grid defined.

set pair_pitch   5.4
set m7_width     0.544
set m7_pitch     20.0
set feed_width   0.544
set feed_spacing 0.2
set m8_width     1.7
set m8_spacing   1.0
set m9_width     2.0
set m9_spacing   1.0
set m9_pitch     6.0
set bump_pitch_x 40.0
set bump_pitch_y 20.0
set bump_pad     16.0

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# Partition supply pins
# -----------------------------------------------------------------------------
# Each partition's M6 pins come in VDD-VSS pairs, 5.4 um apart, on one row
# phase for every partition. Sign-off feeds a hardened block's current into
# the centre of each of its pin shapes, so the M6 run from the top's vias to
# that centre carries each pin's whole current: 21 mV of the 36 mV that the
# first tile lost there came from straps at 10 um from the centre.
set pair_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $partitions} {
    continue
  }
  set origin_y [expr {[lindex [$inst getOrigin] 1] / double($dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set centre [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          dict lappend pair_y [$mterm getSigType] [expr {fmod($centre - $core_y0, $pair_pitch)}]
        }
      }
    }
  }
}
foreach type {POWER GROUND} {
  set phases [lsort -real -unique [lmap phase [dict get $pair_y $type] {format %.3f $phase}]]
  if {[llength $phases] != 1} {
    puts "PDN-ERROR partitions' $type pins are not on one $pair_pitch um phase: $phases"
    exit 1
  }
  dict set pair_phase $type [lindex $phases 0]
}
set pair_centre [expr {([dict get $pair_phase POWER] + [dict get $pair_phase GROUND]) / 2.0}]
if {[dict get $pair_phase POWER] < [dict get $pair_phase GROUND]} {
  puts "PDN-ERROR expected each partition's VDD pin above its VSS pin"
  exit 1
}

# -----------------------------------------------------------------------------
# Top straps
# -----------------------------------------------------------------------------
# M8 runs in VSS-VDD pairs straight over the partitions' pin pairs, so that
# the vias down to each pin stand beside it. M9 is dense because it is as
# thin as M8 and carries each bump's current sideways. M7 serves the bands
# and channels, where the top's own cells are. The rule deck allows M7 up to
# 0.64 um wide, M8 and M9 up to 2 um, and long M8 and M9 edges 1 um apart.
# pdngen's offset places the centre of a pair's first strap.
add_pdn_stripe  -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset 3.0
add_pdn_stripe  -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pair_pitch \
  -offset [expr {fmod($pair_centre - ($m8_width + $m8_spacing) / 2.0 + $pair_pitch, $pair_pitch)}] \
  -starts_with GROUND
add_pdn_stripe  -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0

# Vias from M6 up stand 78 nm apart on V6 and V7 and 114 nm on V8, because
# pdngen's default arrays break the cut spacing of the kit's rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partition feeds
# -----------------------------------------------------------------------------
# A VDD and a VSS strap on M7 stand on either side of each partition's
# centre line, 0.5 um from it, and take every pin pair's current from the
# M8 pair above. The top's straps on the partitions' own layers stop 2 um
# from their edges, where the tile's rows stop too, so that the top's wires
# can reach the pins on the edges.
foreach master_name $partitions {
  set master [[ord::get_db] findMaster $master_name]
  set half_width [expr {[$master getWidth] / 2.0 / $dbu}]
  define_pdn_grid -name feed_$master_name -macro -cells $master_name -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe  -grid feed_$master_name -layer M7 -width $feed_width -spacing $feed_spacing \
    -pitch [expr {2 * $half_width}] -number_of_straps 1 -starts_with POWER \
    -offset [expr {$half_width - ($feed_width + $feed_spacing) / 2.0}]
  add_pdn_connect -grid feed_$master_name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid feed_$master_name -layers {M7 M8} -cut_pitch 0.078
}

# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------
# Bumps stand in columns 40 um apart, 20 um apart along each column, and
# alternate VDD and VSS along it and between columns. A bump's 16 um pad
# lands on every M9 strap of its net beneath it, at three points 6 um apart.
source [file dirname [info script]]/pdn_vias.tcl

# The bump map is written once pdngen has built the grid, so the grid's
# partial vias are removed first (flow/pdn_vias.tcl).
proc write_bump_map {} {
  global block dbu core out_dir level bump_pitch_x bump_pitch_y bump_pad m9_width
  puts "PDN partial vias removed: [remove_partial_vias $block]"
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          dict lappend straps $net_name [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        }
      }
    }
    dict set straps $net_name [lsort -real -unique [dict get $straps $net_name]]
  }
  set x0 [expr {[$core xMin] / double($dbu) + $bump_pad / 2.0}]
  set x1 [expr {[$core xMax] / double($dbu) - $bump_pad / 2.0}]
  set y0 [expr {[$core yMin] / double($dbu) + 10.0}]
  set y1 [expr {[$core yMax] / double($dbu) - 10.0}]
  set reach [expr {($bump_pad - $m9_width) / 2.0}]
  set sources [dict create VDD {} VSS {}]
  set bumps [dict create VDD 0 VSS 0]
  set column 0
  for {set x $x0} {$x <= $x1} {set x [expr {$x + $bump_pitch_x}]} {
    set row 0
    for {set y $y0} {$y <= $y1} {set y [expr {$y + $bump_pitch_y}]} {
      set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set landed 0
      foreach strap [dict get $straps $net_name] {
        if {abs($strap - $x) > $reach} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
        incr landed
      }
      if {$landed == 0} {
        puts "PDN-ERROR bump at ($x, $y) lands on no $net_name strap"
        exit 1
      }
      dict incr bumps $net_name
      incr row
    }
    incr column
  }
  set bump_file [open $out_dir/power_sources.toml w]
  puts $bump_file "# Generated by flow/3_pdn_top.tcl: bump sites of $level on its M9 mesh, three feed points a strap under each pad"
  puts $bump_file "\[power\]"
  foreach net_name {VDD VSS} {
    puts $bump_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
  }
  close $bump_file
  puts [format "PDN bump map: %d VDD and %d VSS bumps, %d and %d feed points" \
    [dict get $bumps VDD] [dict get $bumps VSS] \
    [expr {[llength [dict get $sources VDD]]}] [expr {[llength [dict get $sources VSS]]}]]
}
