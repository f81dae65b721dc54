# -----------------------------------------------------------------------------
# 3_pdn.tcl : supply nets, power grid and its checks
# -----------------------------------------------------------------------------
set level   $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set_thread_count $::env(PNR_THREADS)

read_db $out_dir/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fake* [$master getName]]} {
    lappend memories [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
set memories   [lsort -unique $memories]
set partitions [lsort -unique $partitions]

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 at the kit's stock pitches. In a
# partition the M6 straps are its supply pins, which the top reaches from M8.
# At the top the same grid serves the bands and channels, and an M8 and M9
# mesh over the whole die carries the supply from the bumps.
if {$partitions eq ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so narrow M7 straps join them: pdngen
# connects each strap layer only to the crossing layer above it. Vias from
# M6 up stand 78 nm apart on V6 and V7 and 114 nm on V8, because pdngen's
# default arrays break the cut spacing of the kit's rule deck.
if {$partitions ne ""} {
  add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 3.0
  add_pdn_stripe  -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 20.0 -offset 8.0
  add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 20.0 -offset 8.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------
# M5 straps over each memory cross its M4 supply pins, which run across it.
if {$memories ne ""} {
  define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe  -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# -----------------------------------------------------------------------------
# Partition grid
# -----------------------------------------------------------------------------
# Vias join each partition's M6 supply pins to the M7 straps above it, and
# so to the M8 and M9 mesh. The top's straps on the partitions' layers stop
# 2 um from their edges, where the tile's rows stop too, so that the top's
# wires can reach the pins on the edges: with no halo, M5 and M6 strap ends
# 0.1 um from the pins left spacing violations that detailed routing could
# not remove.
if {$partitions ne ""} {
  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------
# Bumps sit on every second pair of M9 straps, 20 um apart along each column
# and alternating VDD and VSS along it and between columns. Each bump feeds its
# strap at three points 6 um apart, the width of its 16 um pad, because a
# single point overstates the drop in the thin M9.
if {$partitions ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set strap_x {}
  foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        }
      }
    }
    dict set strap_x $net_name [lsort -real -unique $centres]
  }
  set core      [$block getCoreArea]
  set bump_y0   [expr {[$core yMin] / double($dbu) + 10.0}]
  set bump_y1   [expr {[$core yMax] / double($dbu) - 10.0}]
  set sources   [dict create VDD {} VSS {}]
  set columns   [llength [dict get $strap_x VDD]]
  for {set column 0} {$column < $columns} {incr column 2} {
    set row 0
    for {set y $bump_y0} {$y <= $bump_y1} {set y [expr {$y + 20.0}]} {
      set net_name [expr {($column / 2 + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set x [lindex [dict get $strap_x $net_name] $column]
      foreach offset {-6.0 0.0 6.0} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
      incr row
    }
  }
  set bump_file [open $out_dir/power_sources.toml w]
  puts $bump_file "# Generated by flow/3_pdn.tcl: bump sites of $level on its M9 mesh, three feed points a bump"
  puts $bump_file "\[power\]"
  foreach net_name {VDD VSS} {
    puts $bump_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
  }
  close $bump_file
  puts [format "PDN bump map: %d VDD and %d VSS bumps" \
    [expr {[llength [dict get $sources VDD]] / 3}] [expr {[llength [dict get $sources VSS]] / 3}]]
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "PDN-ERROR unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
  }
}

write_db $out_dir/3_pdn.odb
