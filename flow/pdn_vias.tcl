# -----------------------------------------------------------------------------
# pdn_vias.tcl : remove partial vias from the top's grid above M6
# -----------------------------------------------------------------------------
# Where pdngen splits an M7 strap next to a crossing M8 strap, it can leave a
# via of one row in the sliver where the cut strap's end overlaps the M8
# strap (VSS at x 431.04 um, y 120.537 to 120.569 um on the rebuilt tile,
# 16 nm tall, whose cuts reach 8 nm below the M8 strap). The rule deck flags
# such cuts (V7.AUX.1: a V7 must lie inside M7 and M8). A via on the M7, M8
# or M9 straps whose box does not lie inside a shape of its own net on both
# of its layers is removed; the crossing keeps its full via beside it.
#
#   remove_partial_vias BLOCK   returns the vias removed, and prints them
# -----------------------------------------------------------------------------
proc pdn_via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc pdn_box_inside {box shapes} {
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc remove_partial_vias {block} {
  set dbu [$block getDbUnitsPerMicron]
  set partial {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend shapes [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set layers [pdn_via_layers $box]
        if {[llength $layers] != 2} {
          puts "PDN-ERROR via of $net_name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) has no via definition"
          exit 1
        }
        lassign $layers bottom top
        if {$bottom ni {M7 M8}} {
          continue
        }
        set inside_bottom [expr {[dict exists $shapes $bottom] && [pdn_box_inside $box [dict get $shapes $bottom]]}]
        set inside_top    [expr {[dict exists $shapes $top] && [pdn_box_inside $box [dict get $shapes $top]]}]
        if {!$inside_bottom || !$inside_top} {
          lappend partial [list $net_name $bottom $top $box]
        }
      }
    }
  }
  foreach entry $partial {
    lassign $entry net_name bottom top box
    puts [format "PDN partial via removed: %s %s-%s at (%.3f %.3f) to (%.3f %.3f)" $net_name $bottom $top \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    odb::dbSBox_destroy $box
  }
  return [llength $partial]
}
