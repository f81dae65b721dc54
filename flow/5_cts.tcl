# -----------------------------------------------------------------------------
# 5_cts.tcl : clock tree, memory clocks and post-tree timing repair
# -----------------------------------------------------------------------------
set level      $::env(LEVEL)
set out_dir    $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(ROUTE_THREADS)

proc fail {message} {
  puts "CTS-ERROR $message"
  exit 1
}

proc report_slack {label} {
  set wns       [worst_slack -corner slow -max]
  set tns       [total_negative_slack -corner slow -max]
  set hold_slow [worst_slack -corner slow -min]
  set hold_fast [worst_slack -corner fast -min]
  puts [format "CTS %-24s WNS %7.1f ps  TNS %9.1f ps  hold SS %7.1f ps  FF %7.1f ps" \
    $label $wns $tns $hold_slow $hold_fast]
}

# Register clock pins by the clock net at the root of their branch: the
# output of their clock gate, or the clock port for ungated registers.
proc register_branches {} {
  set branches {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {[set driver [net_driver $net]] ne "" && ![get_property [get_cells [$driver getName]] is_clock_gate]} {
      set net [[input_of $driver] getNet]
    }
    dict lappend branches [$net getName] $pin
  }
  return $branches
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean clock arrival of a set of pins at one corner, in ps, midway between
# early and late as sign-off measures it.
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $times {
      if {[dict exists $corners $corner]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {1e12 * $sum / $count}]
}

proc report_tree {label} {
  global report_dir
  set branches [register_branches]
  set table [open $report_dir/5_cts_tree_$label.rpt w]
  puts $table [format "%-28s %6s %10s %10s %10s %10s" Branch Pins "Mean SS" "Skew SS" "Mean FF" "Skew FF"]
  set all {}
  dict for {branch pins} $branches {
    lappend all {*}$pins
    set row [list $branch [llength $pins]]
    foreach corner {slow fast} {
      set arrivals [lmap pin $pins {mean_arrival [list $pin] $corner}]
      lappend row [mean_arrival $pins $corner] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    }
    puts $table [format "%-28s %6d %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }
  foreach corner {slow fast} {
    set arrivals [lmap pin $all {mean_arrival [list $pin] $corner}]
    set mean     [mean_arrival $all $corner]
    set skew     [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set apart    [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
    puts [format "CTS %-24s %s registers: insertion %6.1f ps  skew %5.1f ps  farthest from mean %5.1f ps" \
      "$label tree" [dict get {slow SS fast FF} $corner] $mean $skew $apart]
  }
  foreach {memory pins} [memory_clock_pins] {
    puts $table [format "%-28s %6d %10.1f %10s %10.1f" $memory [llength $pins] \
      [mean_arrival $pins slow] "" [mean_arrival $pins fast]]
  }
  close $table
  if {[llength [info commands report_partition_clocks]]} {
    report_partition_clocks $label
  }
}


# Worst setup path of each port bus and memory pin bus, and between registers
proc report_paths {label} {
  global report_dir
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    dict lappend groups "[expr {[get_property $port direction] eq "input" ? "from" : "to"}] $bus" $port
  }
  foreach memory [dict keys [memory_clock_pins]] {
    foreach pin [get_pins -of_objects [get_cells $memory]] {
      regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} bus
      set direction [expr {[get_property $pin direction] eq "input" ? "to" : "from"}]
      dict lappend groups "$direction [get_property [get_cells $memory] ref_name]/$bus" $pin
    }
  }
  set table [open $report_dir/5_cts_${label}_paths.rpt w]
  puts $table [format "%-40s %9s  %s" Group "Slack ps" "Worst path"]
  foreach group [lsort [dict keys $groups]] {
    if {[lindex $group 0] eq "from"} {
      set ends [find_timing_paths -path_delay max -corner slow -from [dict get $groups $group]]
    } else {
      set ends [find_timing_paths -path_delay max -corner slow -to [dict get $groups $group]]
    }
    foreach path_end $ends {
      puts $table [format "%-40s %9.1f  %s -> %s" $group [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  set ends [find_timing_paths -path_delay max -corner slow \
    -from [all_registers -edge_triggered -clock_pins] -to [all_registers -edge_triggered -data_pins]]
  foreach path_end $ends {
    puts $table [format "%-40s %9.1f  %s -> %s" "between registers" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $table
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/5_cts_${label}_setup.rpt
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_db $out_dir/4_place.odb

# At the top, cells that repair puts over a partition have to reach the
# bands, up to 75 um away, beyond the legalizer's default reach.
set legalize_args {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    set legalize_args {-max_displacement {150 150}}
    break
  }
}

# Partitions whose flops stand dense keep PLACE_PAD_SITES free sites on each
# side of every standard cell, so that the detailed router finds pin access
# on M1 to M3 (flow/pnr.mk).
if {$::env(PLACE_PAD_SITES) > 0} {
  set_placement_padding -global -left $::env(PLACE_PAD_SITES) -right $::env(PLACE_PAD_SITES)
}
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}

# Scan enable is held low, as in sign-off's functional mode. The shift paths
# between neighbouring flops of a chain are still timed through SI, and the
# tree is the same in both modes, so hold repair covers shift too.
proc read_constraints {} {
  utl::teeStringBegin
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $messages line]} {
    fail "constraint warning: $line"
  }
}
read_constraints

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach cell $::env(HOLD_DELAY_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-$::env(ROUTE_TOP_LAYER)

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# A clock gate's enable must arrive a gate and two buffers ahead of its
# registers' clock, so each gate sits at the centre of its registers and
# takes the clock buffers' flavour, whose enable setup is 45 ps against 67.
# Gates of at most CTS_COLLAPSE_SINKS registers, which come to drive them
# directly (small gated branches, below), are left to the tree builder, which
# moves each gate next to its registers by itself. In the drain engine that
# ended the stage at +12.4 ps of setup slack, against +5.3 ps with those
# gates centred here as well.
set block [ord::get_db_block]
set collapse_sinks [expr {[info exists ::env(CTS_COLLAPSE_SINKS)] ? $::env(CTS_COLLAPSE_SINKS) : 0}]
foreach gate [get_cells -filter "is_clock_gate == 1"] {
  set inst   [sta::sta_to_db_inst $gate]
  set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$::env(CLOCK_VT)]]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [[$iterm getInst] getBBox]
    }
  }
  if {[llength $sinks] <= $collapse_sinks} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap box $sinks {$box xMin}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap box $sinks {$box yMin}]] / [llength $sinks]}]
  $inst setLocation $x $y
  puts [format "CTS clock gate %-24s %-20s %4d registers, centre %6.2f %6.2f um" [$inst getName] \
    [[$inst getMaster] getName] [llength $sinks] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement {*}$legalize_args
# -----------------------------------------------------------------------------
# Memory clock buffers
# -----------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own and
# clock them well before the registers. Their clock pins leave the clock net
# for a leaf net of their own, driven by one buffer beside the pins. The tree
# builder balances that buffer with the register branches and, told to skip
# the leaf net, adds nothing below it. The two pins take 50 fF, four times a
# register cluster, so the buffer is the trunk's BUFx12f.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set dbu           [$block getDbUnitsPerMicron]
set memory_pins   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MEMORY_CELLS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ni $clock_nets} {
      continue
    }
    set clock_net [$iterm getNet]
    set pin_box   [$iterm getBBox]
    dict lappend memory_pins [$inst getName] [[$iterm getMTerm] getName]
  }
  if {![dict exists $memory_pins [$inst getName]]} {
    continue
  }

  # Buffer in the rows beside the memory's pin edge
  set index   [expr {[dict size $memory_pins] - 1}]
  set outline [$inst getBBox]
  if {2 * [$pin_box xMin] > [$outline xMin] + [$outline xMax]} {
    set x [expr {[$outline xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$outline xMin] - 3 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block memory_clock_$index]
  $leaf setSigType CLOCK
  foreach pin [dict get $memory_pins [$inst getName]] {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm Y] connect $leaf
  [input_of $buffer] connect $clock_net
}
detailed_placement {*}$legalize_args
puts "CTS memory clock buffers: [dict size $memory_pins]"

# Hardened partitions at the top
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(MEMORY_CELLS)} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions]} {
  source $::env(FLOW_DIR)/5_cts_top.tcl
  build_top_trunks
}

proc memory_clock_pins {} {
  global memory_pins
  set found {}
  dict for {memory pins} $memory_pins {
    dict set found $memory [lmap pin $pins {get_pins "$memory/$pin"}]
  }
  return $found
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of all layers (51 against 19 ohm/um). BUFx12f drives
# the trunk from the north pin to the clock gates, about 100 um, and BUFx6f
# drives clusters of up to 16 flops within 15 um, which keeps the clock slew
# near 40 ps at SS. Dummy loads are left out: with two corners loaded the
# tree builder finds no master for them (CTS-0118).
set_wire_rc -clock -layer M5
set_cts_config -skip_nets [lmap memory [dict keys $memory_pins] {[[[$block findInst $memory] findITerm [lindex [dict get $memory_pins $memory] 0]] getNet] getName}]
set cts_args [list \
  -buf_list                     [list $::env(CTS_LEAF_BUFFER) $::env(CTS_ROOT_BUFFER)] \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_buffer       $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -dont_use_dummy_load \
  -repair_clock_nets]
if {[llength $partitions]} {
  lappend cts_args -clk_nets [top_tree_nets]
}
clock_tree_synthesis {*}$cts_args

# At the top, leaf buffers can land far from their registers once legalized:
# thirteen commit registers had 404 ps of clock slew at global route, from a
# leaf buffer 150 um away on M2 and M3. Long clock wires get repeaters once
# the tree's buffers are legal.
if {[llength $partitions]} {
  detailed_placement {*}$legalize_args
  repair_clock_nets -max_wire_length 60
  detailed_placement {*}$legalize_args
}

# -----------------------------------------------------------------------------
# Small gated branches
# -----------------------------------------------------------------------------
# The tree builder gives every gated net a root buffer and a level of branch
# buffers below it, so a gate of 8 or 16 registers drove three BUFx12f. In the drain engine the 128 staging header gates (16
# registers each) and the 64 batch count gates (8) stand with their
# registers in a band of a few 10 um squares, where those buffers took a
# fifth of the area: after the clock tree stage the fullest squares were 86
# to 98 % full against 56 % after placement, and the detailed route spent
# hours there. A gate of at most CTS_COLLAPSE_SINKS registers whose root
# buffer drives only buffers, which drive only register clock pins, takes
# the registers itself, sized up to CTS_COLLAPSE_GATE, and its buffers go.
# 0 leaves every tree as built.
proc buffer_inst {inst} {
  return [get_property [get_property [get_cells [$inst getName]] liberty_cell] is_buffer]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc collapse_small_gated_branches {limit gate_cell} {
  set gate_master [[ord::get_db] findMaster $gate_cell]
  if {$gate_master eq "NULL"} {
    fail "no master $gate_cell for CTS_COLLAPSE_GATE"
  }
  set gates   0
  set removed 0
  foreach gate [get_cells -filter "is_clock_gate == 1"] {
    set inst     [sta::sta_to_db_inst $gate]
    set gate_net [[$inst findITerm GCLK] getNet]
    set roots    [input_loads $gate_net]
    if {[llength $roots] != 1 || ![buffer_inst [[lindex $roots 0] getInst]]} {
      continue
    }
    set root     [[lindex $roots 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set branches [lmap iterm [input_loads $root_net] {$iterm getInst}]
    set sinks    {}
    foreach branch $branches {
      if {![buffer_inst $branch]} {
        set sinks {}
        break
      }
      foreach leaf [input_loads [[$branch findITerm Y] getNet]] {
        lappend sinks $leaf
      }
    }
    if {[llength $sinks] == 0 || [llength $sinks] > $limit} {
      continue
    }
    set registers 1
    foreach leaf $sinks {
      if {![get_property [get_pins "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]"] is_register_clock]} {
        set registers 0
      }
    }
    if {!$registers} {
      continue
    }
    foreach leaf $sinks {
      $leaf disconnect
      $leaf connect $gate_net
    }
    foreach branch $branches {
      set net [[$branch findITerm Y] getNet]
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $net
      incr removed
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr removed
    $inst swapMaster $gate_master
    incr gates
  }
  puts "CTS small gated branches: $gates gates drive their registers, $removed buffers taken out"
}
if {$collapse_sinks > 0} {
  collapse_small_gated_branches $collapse_sinks $::env(CTS_COLLAPSE_GATE)
  detailed_placement {*}$legalize_args
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tree built

# -----------------------------------------------------------------------------
# Clock gate skew
# -----------------------------------------------------------------------------
# A gate whose enable still misses its setup gets its clock one buffer later,
# which moves its registers by the same amount. This is the case of the beat
# gate, whose enable is in_valid, and it is repeated at most twice a gate.
foreach gate [get_cells -filter "is_clock_gate == 1"] {
  set name [get_full_name $gate]
  for {set step 0} {$step < 2} {incr step} {
    set path [find_timing_paths -path_delay max -corner slow -to [get_pins $name/ENA]]
    if {$path eq ""} {
      break
    }
    set slack [get_property $path slack]
    if {$slack >= 0} {
      break
    }
    puts [format "CTS clock gate %-24s enable slack %6.1f ps, clock one buffer later" $name $slack]
    set clock_pin [get_pins $name/CLK]
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(CTS_LEAF_BUFFER) \
      -buffer_name [regsub -all {\W} $name _]_skew_buffer_$step -net_name [regsub -all {\W} $name _]_skew_$step
    estimate_parasitics -placement
  }
}

# -----------------------------------------------------------------------------
# Ungated registers
# -----------------------------------------------------------------------------
# The tree builder delays the ungated registers to the latest branch, not to
# the mean, and they start the operand select of stage X, the slice's
# longest path. The delay buffers that hang in a chain from the clock port
# above them are taken out, one at a time, while the branch stays more than
# half a buffer later than the registers' mean.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [mean_arrival [list [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]] slow]
    }
  }
}

# Single-load buffers in a row just below the clock port, listed from a
# register's clock net upwards
proc delay_chain {net} {
  set chain {}
  while {[set driver [net_driver $net]] ne ""} {
    if {[load_count [output_net $driver]] == 1} {
      lappend chain $driver
    } else {
      set chain {}
    }
    set net [[input_of $driver] getNet]
  }
  return $chain
}

set branches [register_branches]
set register_pins [concat {*}[dict values $branches]]
foreach net [expr {[llength $partitions] ? {} : $clock_nets}] {
  if {![dict exists $branches [$net getName]]} {
    continue
  }
  set pins  [dict get $branches [$net getName]]
  set inst  [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  set chain [delay_chain [[$inst findITerm [get_property [lindex $pins 0] lib_pin_name]] getNet]]
  while {[llength $chain] > 2} {
    set buffer [lindex $chain 1]
    set step   [expr {[net_arrival [output_net $buffer]] - [net_arrival [[input_of $buffer] getNet]]}]
    set late   [expr {[mean_arrival $pins slow] - [mean_arrival $register_pins slow]}]
    if {$late < $step / 2} {
      break
    }
    puts [format "CTS ungated registers %.1f ps after the mean, %s (%.1f ps) taken out" $late [$buffer getName] $step]
    remove_buffers [$buffer getName]
    set chain [lreplace $chain 1 1]
    estimate_parasitics -placement
  }
}

# The top's own steps: partition clocks and the AXI4-Lite clock's balance
if {[llength $partitions]} {
  balance_core_branches
  balance_secondary_clocks
}
report_tree balanced

# The register nearest the mean, which the port budgets count from, is
# chosen again on the finished tree.
read_constraints
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
report_slack "tree built"
report_paths built
# The delay cells serve hold repair only (flow/6_groute.tcl): the setup
# repair runs with them barred.
foreach cell $::env(HOLD_DELAY_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
foreach cell $::env(HOLD_DELAY_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
report_slack "setup repaired"
if {[llength $partitions]} {
  repair_port_hold_at_endpoints $::env(HOLD_MARGIN_PS) 30.0 5.0
  if {$::env(PARTITION_OUTPUT_HOLD_EXTRA_PS) ne ""} {
    source $::env(FLOW_DIR)/hold_endpoints.tcl
    repair_partition_output_hold $::env(HOLD_MARGIN_PS) $::env(PARTITION_OUTPUT_HOLD_EXTRA_PS) 30.0 5.0
  }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) -verbose
report_slack "hold repaired"

detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "legalized"

# -----------------------------------------------------------------------------
# Supplies of new cells
# -----------------------------------------------------------------------------
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_tree repaired
report_paths repaired
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt
report_design_area

set buffers {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "" && ![get_property [get_cells [$driver getName]] is_clock_gate]} {
    dict incr buffers [[$driver getMaster] getName]
  }
}
puts "CTS clock buffers [tcl::mathop::+ {*}[dict values $buffers]]: $buffers"

write_db $out_dir/5_cts.odb
