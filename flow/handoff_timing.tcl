# -----------------------------------------------------------------------------
# handoff_timing.tcl : port timing of a hand-off level at one corner
# -----------------------------------------------------------------------------
# HANDOFF_KIND selects the session:
#   resolve  OpenROAD on the final database with its parasitics and the mode's
#            own constraints, written out again as a standalone SDC
#   netlist  OpenSTA on the handed-off netlist, parasitics and standalone SDC
#   model    OpenSTA on the level's Liberty cell alone in a wrapper
set kind     $::env(HANDOFF_KIND)
set level    $::env(LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set libs     $::env(HANDOFF_LIBS)
set sdc      $::env(HANDOFF_SDC)
set report   $::env(HANDOFF_REPORT)
set odb      [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : ""}]
set netlist  [expr {[info exists ::env(HANDOFF_NETLIST)] ? $::env(HANDOFF_NETLIST) : ""}]
set spef     [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set model    [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : ""}]

proc fail {message} {
  puts "HANDOFF-ERROR $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

if {$kind ni {resolve netlist model}} {
  fail "HANDOFF_KIND is none of resolve, netlist, model: $kind"
}
foreach file [concat $odb $libs $netlist $spef $model $sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
puts "HANDOFF session $kind $level $mode $corner"

# A standalone SDC must not read another file.
if {$kind ne "resolve"} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s+(.*)$} $text -> sourced]} {
    fail "$sdc sources a file: $sourced"
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The port budgets are resolved as sign-off reads them, in OpenROAD on the
# layout, where the mean clock arrival leaves out the blocks' clock pins.
if {$kind eq "resolve"} {
  read_db $odb
}
foreach lib $libs {
  read_liberty $lib
}

# The model is placed alone in a wrapper whose ports carry the cell's own
# names, so that the level's SDC finds them.
if {$kind eq "model"} {
  read_liberty $model
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    fail "no single cell $level in $model"
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} {
      continue
    }
    set name [get_name $pin]
    set base $name
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> base bit
    dict set directions $base [get_property $pin direction]
    dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
  }
  if {![dict size $widths]} {
    fail "cell $level in $model has no pins"
  }
  set wrapper [file rootname $report].wrapper.v
  set file [open $wrapper w]
  puts $file "module ${level}_boundary ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $base] $range$base;"
  }
  set connections [lmap base [dict keys $widths] {string cat ".$base" "($base)"}]
  puts $file "  $level u_$level ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_boundary
} elseif {$kind eq "netlist"} {
  read_verilog $netlist
  link_design $level
}

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set file [open [file rootname $report].ports w]
puts $file [join $ports \n]
close $file
puts "HANDOFF ports [llength $ports]"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The parasitics are read on both sides of the constraints, because a load
# set after them is timed wrongly until they are read again, and the port
# budgets need the built tree's arrivals before the constraints.
set ::clock_tree_built 1
if {$spef ne ""} {
  read_spef $spef
}

# Session copy of a standalone SDC. The wrapper takes the level's name in
# current_design. The memories' derates are left out where their Liberty is
# not read, since the model holds them. HANDOFF_DERATES=0 leaves out every
# derate, which the Liberty views do not carry.
set derates [expr {![info exists ::env(HANDOFF_DERATES)] || $::env(HANDOFF_DERATES)}]
if {$kind ne "resolve"} {
  set kept {}
  foreach line [split $text \n] {
    if {$kind eq "model" && [regexp {^current_design } $line]} {
      set line "current_design ${level}_boundary"
    } elseif {!$derates && [regexp {^set_timing_derate } $line]} {
      continue
    } elseif {[regexp {^set_timing_derate .*\[get_lib_cells \{([^\}]+)\}\]} $line -> lib_cell]
              && [get_lib_cells -quiet $lib_cell] eq ""} {
      puts "HANDOFF leaves out the derate of $lib_cell, which is not read"
      continue
    }
    lappend kept $line
  }
  set sdc [file rootname $report].sdc
  set file [open $sdc w]
  puts $file [join $kept \n]
  close $file
}
puts "HANDOFF derates $derates"
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation -report_unannotated > [file rootname $report].annotation
  set file [open [file rootname $report].annotation]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no counts in [file rootname $report].annotation"
  }

  # A driver without loads, such as an unused input port, has no wire to
  # annotate, so it is counted apart.
  set unannotated 0
  set unloaded 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found} $line]} {
      set section ""
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unloaded
      } else {
        puts "HANDOFF unannotated driver $name"
        incr unannotated
      }
    }
  }
  puts "HANDOFF annotation unannotated $unannotated partial $partial unloaded $unloaded"
}
check_setup -verbose > [file rootname $report].check_setup
set file [open [file rootname $report].check_setup]
set findings [llength [regexp -all -inline -line {^Warning.*$} [read $file]]]
close $file
puts "HANDOFF check_setup findings $findings"

# -----------------------------------------------------------------------------
# Slack by port group
# -----------------------------------------------------------------------------
# Each group is name=patterns. The worst path from the group's inputs and the
# worst path to its outputs are given apart, for setup and hold.
proc worst {side selection} {
  set slack ""
  foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1] {
    set value [ps [$end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
}

# Clock ports are left out, since every path starts at them.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}
set groups [expr {[info exists ::env(HANDOFF_GROUPS)] ? $::env(HANDOFF_GROUPS) : ""}]
foreach group [concat all=* $groups] {
  if {![regexp {^([^=]+)=(.+)$} $group -> name patterns]} {
    fail "group '$group' is not name=patterns"
  }
  set inputs {}
  foreach port [get_ports -quiet -filter "direction == input" [split $patterns ,]] {
    if {[dict exists $data_inputs [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -quiet -filter "direction == output" [split $patterns ,]]
  if {![llength $inputs] && ![llength $outputs]} {
    fail "group $name matches no port"
  }
  foreach {side check} {max setup min hold} {
    set from [expr {[llength $inputs] ? [worst $side [list -from $inputs]] : "none"}]
    set to   [expr {[llength $outputs] ? [worst $side [list -to $outputs]] : "none"}]
    puts "HANDOFF slack $name $check inputs $from outputs $to"
  }
}
puts [format "HANDOFF worst setup %.3f hold %.3f" [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

report_checks -path_delay max -format full_clock_expanded -digits 2 > [file rootname $report].setup
report_checks -path_delay min -format full_clock_expanded -digits 2 > [file rootname $report].hold
puts "HANDOFF report_checks [file rootname $report].setup [file rootname $report].hold"

# -----------------------------------------------------------------------------
# Standalone SDC
# -----------------------------------------------------------------------------
# The port budgets are set against a register near the mean clock arrival
# (-reference_pin). Each delay is written with that register's arrival at
# this corner added, the late one for -max and the early one for -min, as
# OpenSTA takes them, so the file stands alone and serves this corner only.
if {$kind eq "resolve"} {
  set written [file rootname $report].written.sdc
  write_sdc -no_timestamp -digits 4 $written
  set file [open $written]
  set lines [split [read $file] \n]
  close $file

  set body {}
  set references {}
  foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
      if {![regexp {^(#|current_design )} $line]} {
        lappend body $line
      }
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{\S+\}\]) -(min|max) (-rise |-fall )?-add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> direction delay clock side edge pin port]} {
      fail "unparsed reference pin line: $line"
    }
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      fail "no $side arrival at reference pin $pin"
    }
    dict set references $pin $side $arrival
    set resolved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend body [format "set_%s_delay %.4f %s -%s %s-add_delay %s" $direction $resolved $clock $side $edge $port]
  }

  set name [file tail [regsub {\.part$} $::env(HANDOFF_OUT) ""]]
  set file [open $::env(HANDOFF_OUT) w]
  puts $file "# [string repeat - 77]"
  puts $file "# $name : $level constraints, $mode mode, $corner corner"
  puts $file "# [string repeat - 77]"
  puts $file "# Generated by flow/handoff_timing.tcl (make handoff) from [file tail $sdc] on"
  puts $file "# $odb with $spef."
  puts $file "# Times in ps and loads in fF. Port delays are resolved for the $corner corner"
  puts $file "# only: each includes the clock arrival at its reference register there."
  dict for {pin sides} $references {
    set late  [expr {[dict exists $sides max] ? [format %.1f [dict get $sides max]] : "none"}]
    set early [expr {[dict exists $sides min] ? [format %.1f [dict get $sides min]] : "none"}]
    puts $file "#   $pin  late $late  early $early"
  }
  puts $file "current_design $level"
  puts $file [join $body \n]
  close $file
  puts "HANDOFF wrote $::env(HANDOFF_OUT) with [dict size $references] reference pins resolved"
}

puts "HANDOFF done"
