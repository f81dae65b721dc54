# -----------------------------------------------------------------------------
# 5_cts_top.tcl : clock tree steps of a top with partitions
# -----------------------------------------------------------------------------

# A partition's registers see its clock pin's arrival plus the tree inside,
# which its timing model gives as the minimum and maximum clock tree path.
proc model_insertion {master corner} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {[string match *.gz $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "cell \\(\"$master\"\\)" $text]} {
      continue
    }
    set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [format $pattern min] $text -> early] || ![regexp [format $pattern max] $text -> late]} {
      fail "no clock tree path in the model of $master ($lib)"
    }
    return [list $early $late]
  }
  fail "no model of $master at the $corner corner"
}

proc report_partition_clocks {label} {
  foreach pin [partition_clock_pins] {
    lassign $pin inst name master
    set line [format "CTS %-24s %-26s" "$label partition" $inst/$name]
    foreach corner {slow fast} {
      lassign [model_insertion $master $corner] early late
      set arrival [mean_arrival [list [get_pins $inst/$name]] $corner]
      append line [format "  %s pin %6.1f + tree %5.1f..%5.1f ps" [dict get {slow SS fast FF} $corner] \
        $arrival $early $late]
    }
    puts $line
  }
}

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------
# The partitions block M1 to M6 over the whole partition row, and the top's
# registers sit in the north band, above it, and in the south band, below it.
# Given one root at the clock port, the tree builder put its first branch
# points in the channels between partitions, and with global routes the top
# registers came 390 ps after their estimate. So every branch starts from a
# trunk of BUFx12f placed by this script no more than 60 um apart, in the
# west margin and the two bands, and the tree builder builds only the local
# trees at the trunks' ends. The partitions' clock pins hang on the north
# trunk, one buffer each.
set trunk_pitch 60.0

proc place_clock_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer at (x, y) driven by a net, driving a new net
proc clock_stage {name net x y} {
  set buffer [place_clock_buffer $name $x $y]
  [input_of $buffer] connect $net
  set output [clock_net ${name}_clock]
  [$buffer findITerm Y] connect $output
  return $output
}

# Stations along a path of horizontal and vertical legs, from a net driven
# at the path's first point. Returns each station's location and net.
proc build_trunk {label net path} {
  global trunk_pitch
  set step     [expr {int($trunk_pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set stations {}
  set index    0
  lassign [lindex $path 0] x y
  foreach point [lrange $path 1 end] {
    lassign $point x1 y1
    while {$x != $x1 || $y != $y1} {
      set move [expr {min($step, abs($x1 - $x) + abs($y1 - $y))}]
      if {$x != $x1} {
        set x [expr {$x1 > $x ? $x + $move : $x - $move}]
      } else {
        set y [expr {$y1 > $y ? $y + $move : $y - $move}]
      }
      incr index
      set net [clock_stage ${label}_trunk_$index $net $x $y]
      lappend stations [list $x $y $net]
    }
  }
  return $stations
}

# Last station at or west of x on a trunk that runs east
proc station_west_of {stations x} {
  set feed [lindex $stations 0 2]
  foreach station $stations {
    if {[lindex $station 0] <= $x} {
      set feed [lindex $station 2]
    }
  }
  return $feed
}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock pins on a port's net, other than the given buffers
proc port_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Root of one band's registers: a buffer at the trunk's end for the clock
# gates, and a second one below it for the ungated registers, so that each
# gated and ungated branch has an entry pin where the balance can add delay.
proc build_band_root {label feed x y sinks} {
  global tree_nets ungated_entries
  set root_net [clock_stage ${label}_register_root $feed $x $y]
  lappend tree_nets [$root_net getName]
  set ungated {}
  foreach iterm $sinks {
    $iterm disconnect
    if {[is_clock_gate [$iterm getInst]]} {
      $iterm connect $root_net
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    } else {
      lappend ungated $iterm
    }
  }
  if {$ungated ne ""} {
    lassign [centre_of $ungated] ux uy
    set ungated_net [clock_stage ${label}_ungated $root_net $ux $uy]
    foreach iterm $ungated {
      $iterm connect $ungated_net
    }
    lappend tree_nets [$ungated_net getName]
    dict set ungated_entries [$ungated_net getName] ${label}_ungated/[[[input_of [[ord::get_db_block] findInst ${label}_ungated]] getMTerm] getName]
  }
  puts [format "CTS %s registers: %d clock pins, %d ungated" $label [llength $sinks] [llength $ungated]]
}

proc build_top_trunks {} {
  global partitions partition_pins partition_entries tree_nets ungated_entries
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set tree_nets         {}
  set ungated_entries   {}
  set partition_entries {}

  # Partition row and clock pins, west to east
  set row_y0 1e12
  set row_y1 -1e12
  set found  {}
  set port_net [[$block findBTerm core_clk] getNet]
  foreach inst $partitions {
    set box [[$block findInst $inst] getBBox]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
    foreach iterm [[$block findInst $inst] getITerms] {
      if {[$iterm getNet] eq $port_net} {
        lappend found [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMax] $iterm]
      }
    }
  }
  if {[llength $found] != [llength $partitions]} {
    fail "found [llength $found] partition pins on core_clk for [llength $partitions] partitions"
  }
  set found [lsort -integer -index 0 $found]
  set row_middle [expr {($row_y0 + $row_y1) / 2}]
  set north_y    [expr {[tcl::mathfunc::max {*}[lmap pin $found {lindex $pin 1}]] + 2 * $dbu}]
  set south_y    [expr {$row_y0 - 8 * $dbu}]

  # Registers by band
  set north {}
  set south {}
  foreach iterm [port_loads core_clk] {
    if {[[$iterm getInst] getName] in $partitions} {
      continue
    }
    if {[[[$iterm getInst] getBBox] yMin] > $row_middle} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  lassign [centre_of $north] north_x
  lassign [centre_of $south] south_x

  # North trunk: partition pins and the north registers
  set port_box [[$block findBTerm core_clk] getBBox]
  set x0       [expr {[$port_box xMax] + 2 * $dbu}]
  set y0       [$port_box yMin]
  set root     [place_clock_buffer core_clock_north_root $x0 $y0]
  [input_of $root] connect $port_net
  set net      [clock_net core_clock_north_root_clock]
  [$root findITerm Y] connect $net
  set east     [expr {max([lindex $found end 0], $north_x)}]
  set stations [build_trunk core_clock_north $net [list [list $x0 $y0] [list $x0 $north_y] [list $east $north_y]]]

  set partition_pins {}
  foreach pin $found {
    lassign $pin pin_x pin_y iterm
    set inst  [[$iterm getInst] getName]
    set label [regsub -all {\W} $inst _]
    set net   [clock_stage ${label}_clock_buffer [station_west_of $stations $pin_x] $pin_x $north_y]
    $iterm disconnect
    $iterm connect $net
    dict set partition_entries $inst ${label}_clock_buffer/[[[input_of [$block findInst ${label}_clock_buffer]] getMTerm] getName]
    lappend partition_pins [list $inst [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
  }
  build_band_root north [station_west_of $stations $north_x] $north_x $north_y $north
  set north_stations [llength $stations]

  # South trunk: down the west margin and east below the partition row
  set root     [place_clock_buffer core_clock_south_root $x0 $y0]
  [input_of $root] connect $port_net
  set net      [clock_net core_clock_south_root_clock]
  [$root findITerm Y] connect $net
  set stations [build_trunk core_clock_south $net [list [list $x0 $y0] [list $x0 $south_y] [list $south_x $south_y]]]
  build_band_root south [lindex $stations end 2] $south_x $south_y $south
  set south_stations [llength $stations]

  # Secondary clocks: the same from their own ports, to their registers' centre
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "core_clk"} {
      continue
    }
    set port     [get_full_name [lindex [get_property $clock sources] 0]]
    set sinks    [port_loads $port]
    set port_box [[$block findBTerm $port] getBBox]
    set x0       [expr {[$port_box xMax] + 2 * $dbu}]
    set y0       [$port_box yMin]
    lassign [centre_of $sinks] x1 y1
    set root     [place_clock_buffer ${name}_root $x0 $y0]
    [input_of $root] connect [[$block findBTerm $port] getNet]
    set net      [clock_net ${name}_root_clock]
    [$root findITerm Y] connect $net
    set stations [build_trunk $name $net [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
    build_band_root $name [lindex $stations end 2] $x1 $y1 $sinks
  }

  detailed_placement {*}$::legalize_args
  puts "CTS trunks: $north_stations north and $south_stations south stations, [llength $partition_pins] partition pins"
  puts "CTS tree nets: $tree_nets"
}

# Names as the tree builder reads them, separated by spaces
proc top_tree_nets {} {
  global tree_nets
  return [join $tree_nets " "]
}

proc partition_clock_pins {} {
  global partition_pins
  return $partition_pins
}

# Mean arrival at the registers inside a partition, at the slow corner
proc partition_register_arrival {inst pin master} {
  lassign [model_insertion $master slow] early late
  return [expr {[mean_arrival [list [get_pins $inst/$pin]] slow] + ($early + $late) / 2.0}]
}

# Chain of delay buffers in front of a set of clock pins on one net. The
# pins are STA objects, since names with brackets do not match as patterns.
# Buffers and nets take different names, since a netlist reader refuses a
# cell and a wire of the same name.
proc delay_clock_at {pins label count} {
  global delay_buffers
  for {set index 0} {$index < $count} {incr index} {
    incr delay_buffers
    insert_buffer -load_pins $pins -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name ${label}_delay_$delay_buffers -net_name ${label}_delay_net_$delay_buffers
    set buffer [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    set pins   [get_pins "[$buffer getName]/[[[input_of $buffer] getMTerm] getName]"]
  }
  estimate_parasitics -placement
  return $pins
}
set delay_buffers 0

# One buffer goes in front of every group of pins first, to measure its
# delay, and then as many at a time as close three quarters of the gap, until
# the gap is under 10 ps.
proc close_gap {groups label gap_command message} {
  set per_buffer 0.0
  for {set round 0} {$round < 20} {incr round} {
    set gap [uplevel #0 $gap_command]
    if {$gap < 10.0} {
      return $gap
    }
    set count [expr {$per_buffer > 0.0 ? max(1, int(0.75 * $gap / $per_buffer)) : 1}]
    puts [format "CTS %s %.1f ps early, %d delay buffers before each of %d nets" $message $gap $count [llength $groups]]
    set groups [lmap group $groups {delay_clock_at $group $label $count}]
    set per_buffer [expr {max(2.0, ($gap - [uplevel #0 $gap_command]) / $count)}]
  }
  fail "$message still [uplevel #0 $gap_command] ps early after 20 rounds"
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The core clock's branches are the partitions, each band's ungated
# registers and each clock gate's registers. Each gets delay at its entry
# pin until its registers' mean arrival at SS is within 10 ps of the latest.
proc branch_arrival {name} {
  global branches
  set branch [dict get $branches $name]
  if {[dict exists $branch partition]} {
    return [partition_register_arrival {*}[dict get $branch partition]]
  }
  return [mean_arrival [dict get $branch registers] slow]
}

proc branch_gap {name target} {
  return [expr {$target - [branch_arrival $name]}]
}

# A partition's delay goes in front of its pin's buffer, so that the buffer
# still drives the pin: a BUFx2 there took 38 to 55 ps in place of 17.
proc core_branches {} {
  global ungated_entries partition_entries
  set branches {}
  foreach pin [partition_clock_pins] {
    set inst [lindex $pin 0]
    dict set branches $inst [dict create entry [get_pins [dict get $partition_entries $inst]] partition $pin]
  }
  set roots     {}
  set registers {}
  dict for {net pin} $ungated_entries {
    dict set roots $net [get_pins $pin]
  }
  foreach gate [get_cells -filter "is_clock_gate == 1"] {
    set inst [sta::sta_to_db_inst $gate]
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set roots [[[$inst findITerm GCLK] getNet] getName] $pin
      }
    }
  }
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {![dict exists $roots [$net getName]] && [set driver [net_driver $net]] ne ""} {
      set net [[input_of $driver] getNet]
    }
    if {[dict exists $roots [$net getName]]} {
      dict lappend registers [$net getName] $pin
    }
  }
  dict for {net pins} $registers {
    dict set branches $net [dict create entry [dict get $roots $net] registers $pins]
  }
  return $branches
}

proc balance_core_branches {} {
  global branches
  set branches [core_branches]
  for {set pass 0} {$pass < 3} {incr pass} {
    set target [tcl::mathfunc::max {*}[lmap name [dict keys $branches] {branch_arrival $name}]]
    puts [format "CTS balance pass %d: latest branch %.1f ps" $pass $target]
    set moved 0
    foreach name [dict keys $branches] {
      if {[branch_gap $name $target] >= 10.0} {
        close_gap [list [list [dict get $branches $name entry]]] [regsub -all {\W} $name _] \
          [list branch_gap $name $target] "$name registers"
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  foreach name [dict keys $branches] {
    puts [format "CTS branch %-36s %6.1f ps" $name [branch_arrival $name]]
  }
}

# -----------------------------------------------------------------------------
# Secondary clocks
# -----------------------------------------------------------------------------
# At the top the core tree also carries the partitions' insertion, so the
# AXI4-Lite registers, whose tree is short, arrive early against the core
# registers that they exchange the toggle handshake with. Buffers go in at the
# root of each other clock until its registers' mean is within half a buffer
# of the core registers' mean.
proc clock_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    fail "no propagated arrival for $clock"
  }
  return [expr {1e12 * [dict get $means slow]}]
}

proc balance_secondary_clocks {} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "core_clk"} {
      continue
    }
    set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] != 1} {
      fail "$name drives [llength $loads] pins from its port, expected the tree's root buffer"
    }
    close_gap [list [get_pins $loads]] $name [list expr "\[clock_mean core_clk\] - \[clock_mean $name\]"] "$name registers"
    puts [format "CTS clock %s mean %.1f ps, core_clk %.1f ps" $name [clock_mean $name] [clock_mean core_clk]]
  }
}
