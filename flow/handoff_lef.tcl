# -----------------------------------------------------------------------------
# handoff_lef.tcl : read back a hand-off abstract
# -----------------------------------------------------------------------------
set level  $::env(LEVEL)
set lef    $::env(HANDOFF_LEF)
set report $::env(HANDOFF_REPORT)

proc fail {message} {
  puts "HANDOFF-ERROR $message"
  exit 1
}

foreach file [list $::env(TECH_LEF) $lef] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
read_lef $::env(TECH_LEF)
read_lef $lef

set macro ""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getName] eq $level} {
      set macro $master
    }
  }
}
if {$macro eq ""} {
  fail "no macro $level in $lef"
}
if {![$macro isBlock]} {
  fail "macro $level is not of class BLOCK"
}
set width  [$macro getWidth]
set height [$macro getHeight]
if {$width <= 0 || $height <= 0} {
  fail "macro $level has no size"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "HANDOFF macro %s %.3f x %.3f um" $level [expr {double($width) / $units}] [expr {double($height) / $units}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# A signal pin must reach an edge, which gives its side.
proc shapes {terminal} {
  set boxes {}
  foreach pin [$terminal getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  return $boxes
}

set sides {}
set supplies {}
set names {}
foreach terminal [$macro getMTerms] {
  set name [$terminal getName]
  set type [$terminal getSigType]
  set boxes [shapes $terminal]
  if {![llength $boxes]} {
    fail "pin $name has no shape"
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type $layers [llength $boxes]]
    continue
  }
  lappend names $name
  set side ""
  foreach box $boxes {
    if {[$box yMax] >= $height} {
      set side N
    } elseif {[$box yMin] <= 0} {
      set side S
    } elseif {[$box xMax] >= $width} {
      set side E
    } elseif {[$box xMin] <= 0} {
      set side W
    }
  }
  if {$side eq ""} {
    fail "pin $name reaches no edge of $level"
  }
  foreach layer $layers {
    dict incr sides "$side $layer"
  }
}
dict for {place count} [lsort -stride 2 -index 0 $sides] {
  puts "HANDOFF side [lindex $place 0] layer [lindex $place 1] pins $count"
}

foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $net]} {
    fail "no supply pin $net"
  }
  lassign [dict get $supplies $net] found layers count
  if {$found ne $type} {
    fail "supply pin $net is $found, not $type"
  }
  puts "HANDOFF supply $net $type layers [join $layers ,] shapes $count"
}

set obstructions [$macro getObstructions]
if {![llength $obstructions]} {
  fail "macro $level has no obstruction"
}
set layers [lsort -unique [lmap box $obstructions {[$box getTechLayer] getName}]]
puts "HANDOFF obstructions [llength $obstructions] layers [join $layers ,]"

set file [open [file rootname $report].ports w]
puts $file [join [lsort $names] \n]
close $file
puts "HANDOFF ports [llength $names]"
puts "HANDOFF done"
