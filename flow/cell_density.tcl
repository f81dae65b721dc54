# -----------------------------------------------------------------------------
# cell_density.tcl : share of each square of a layout that standard cells fill
# -----------------------------------------------------------------------------
# Sums the area of the standard cells whose centres fall in each square of
# DENSITY_BIN um (fillers left out, macros and partitions left out), and
# writes the DENSITY_TOP fullest squares to DENSITY_OUT with the cells that
# fill them most, and how many squares pass 60, 70 and 80 %. The detailed
# router spends its time in the fullest squares: the drain engine's took
# hours where squares were over 85 % full (runs/repair_layout.rst).
#
#   DENSITY_ODB=build/gab_drain/5_cts.odb DENSITY_OUT=... \
#     openroad -no_init -no_splash -exit flow/cell_density.tcl
# -----------------------------------------------------------------------------
foreach name {DENSITY_ODB DENSITY_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set bin [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
set top [expr {[info exists ::env(DENSITY_TOP)] ? $::env(DENSITY_TOP) : 10}]
if {![file readable $::env(DENSITY_ODB)]} {
  puts "Error: no database $::env(DENSITY_ODB)"
  exit 1
}
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "Error: $::env(DENSITY_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

set cells   0
set masters {}
set filled  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set key  [list [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}] \
                 [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set masters $key [$master getName] [expr {[dict exists $masters $key [$master getName]] ? [dict get $masters $key [$master getName]] + $area : $area}]
  dict set filled $key [expr {[dict exists $filled $key] ? [dict get $filled $key] + $area : $area}]
  incr cells
}
if {$cells == 0} {
  puts "Error: no standard cells in $::env(DENSITY_ODB)"
  exit 1
}

set squares {}
dict for {key area} $filled {
  lappend squares [list $key [expr {100.0 * $area / ($bin * $bin)}]]
}
set squares [lsort -real -decreasing -index 1 $squares]
set out [open $::env(DENSITY_OUT) w]
puts $out "# $::env(DENSITY_ODB): $cells standard cells, squares of $bin um"
foreach limit {60 70 80} {
  set over 0
  foreach square $squares {
    if {[lindex $square 1] > $limit} {
      incr over
    }
  }
  puts $out [format "squares over %d %%: %d" $limit $over]
}
puts $out [format "%-16s %7s  %s" "square (um)" "filled" "cells that fill most of it (um2)"]
foreach square [lrange $squares 0 [expr {$top - 1}]] {
  lassign $square key share
  lassign $key col row
  set parts {}
  set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $masters $key]]
  foreach {name area} [lrange $ranked 0 7] {
    lappend parts [format "%s %.1f" [regsub {_ASAP7_75t_} $name _] $area]
  }
  puts $out [format "%-16s %6.1f%%  %s"     [format "%g-%g,%g-%g" [expr {$col * $bin}] [expr {($col + 1) * $bin}] [expr {$row * $bin}] [expr {($row + 1) * $bin}]]     $share [join $parts ", "]]
}
close $out
puts "DENSITY fullest square [format %.1f [lindex $squares 0 1]] % ($::env(DENSITY_OUT))"
