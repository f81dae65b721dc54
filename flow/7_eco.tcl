# -----------------------------------------------------------------------------
# 7_eco.tcl : electrical repair on the routed database
# -----------------------------------------------------------------------------
set level      $::env(LEVEL)
set out_dir    $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(ROUTE_THREADS)
file delete -force $out_dir/7_eco.odb

proc fail {message} {
  global out_dir
  puts "ECO-ERROR $message"
  if {[file exists $out_dir/7_eco.odb]} {
    file rename -force $out_dir/7_eco.odb $out_dir/7_eco_failed.odb
  }
  exit 1
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_db $out_dir/7_droute.odb
set block [ord::get_db_block]
# The padding of the earlier stages (flow/4_place.tcl)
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

# Scan enable is left free, because repair skips a net that case analysis
# holds constant, and the functional constraints do so.
set ::scan_en_free     1
set ::clock_tree_built 1
read_constraints

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach cell $::env(HOLD_DELAY_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Extraction rewrites the wires that it measures, so it runs in a session of
# its own on a written database, and this session reads its SPEF. Each corner
# reads its own copy, and the constraints' output loads are timed right only
# when the parasitics are read after them.
proc read_parasitics {odb spef} {
  global out_dir
  set script "read_db $odb\nextract_parasitics -ext_model_file $::env(RCX_RULES)\nwrite_spef $spef\n"
  file delete -force $spef
  if {[catch {
    exec $::env(OPENROAD) -no_init -no_splash -exit << $script > $out_dir/logs/7_eco_extract.log 2>@1
  } message]} {
    fail "extraction of $odb failed: $message"
  }
  if {![file exists $spef]} {
    fail "extraction of $odb wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Slew and capacitance violators at each corner, counted from the timer's own
# report, which must agree with its totals.
proc electrical {tag} {
  global report_dir
  set figures {}
  foreach corner {slow fast} {
    set path $report_dir/7_eco_electrical_${tag}_$corner.rpt
    report_check_types -scenes $corner -max_slew -max_capacitance -violators > $path
    set file [open $path a]
    puts $file "worst slew"
    close $file
    report_check_types -scenes $corner -max_slew >> $path

    set file [open $path]
    set text [read $file]
    close $file
    set marker [string first "worst slew\n" $text]
    set check  ""
    set counts {max_slew 0 max_capacitance 0}
    foreach line [split [string range $text 0 $marker-1] "\n"] {
      if {$line in {"max slew" "max capacitance"}} {
        set check [string map {" " _} $line]
      } elseif {[string match *(VIOLATED) $line]} {
        dict incr counts $check
      }
    }
    set worst ""
    foreach line [split [string range $text $marker end] "\n"] {
      if {[llength $line] >= 4 && [string is double -strict [lindex $line 2]]} {
        set worst $line
      }
    }
    if {$worst eq ""} {
      fail "no worst slew found at $corner in $tag"
    }
    dict set figures ${corner}_slew     [dict get $counts max_slew]
    dict set figures ${corner}_cap      [dict get $counts max_capacitance]
    dict set figures ${corner}_worst    [lindex $worst 0]
    dict set figures ${corner}_worst_ps [lindex $worst 2]
  }
  set pins [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set counted [expr {[dict get $figures slow_slew] + [dict get $figures slow_cap] \
    + [dict get $figures fast_slew] + [dict get $figures fast_cap]}]
  if {($pins == 0) != ($counted == 0)} {
    fail "$pins pins break a slew or capacitance limit, but the reports of $tag list $counted"
  }
  dict set figures pins $pins
  puts [format "ECO %-8s slew violators SS %4d  FF %4d  capacitance SS %4d  FF %4d  worst slew SS %6.1f ps at %s" \
    $tag {*}[lmap key {slow_slew fast_slew slow_cap fast_cap slow_worst_ps slow_worst} {dict get $figures $key}]]
  return $figures
}

# Setup and hold are taken as sign-off's functional mode sees them, with scan
# enable held, which needs the parasitics read again after the constraints.
proc timing {tag spef} {
  set figures {}
  set ::scan_en_free 0
  read_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -corner $corner -max]
    dict set figures hold_$corner  [worst_slack -corner $corner -min]
  }
  foreach {key value} $figures {
    if {![string is double -strict $value]} {
      fail "no $key slack in $tag"
    }
  }
  puts [format "ECO %-8s setup SS %7.1f  FF %7.1f ps  hold SS %7.1f  FF %7.1f ps" \
    $tag {*}[lmap key {setup_slow setup_fast hold_slow hold_fast} {dict get $figures $key}]]
  return $figures
}

proc write_report {status} {
  global report_dir level rounds
  set report [open $report_dir/7_eco.txt w]
  puts $report "# Generated by flow/7_eco.tcl: violators and slack in ps, before and after the ECO"
  puts $report "level $level"
  puts $report "status $status"
  puts $report "rounds $rounds"
  foreach tag [dict keys $::figures] {
    dict for {key value} [dict get $::figures $tag] {
      puts $report [format "%-8s %-18s %s" $tag $key [expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value}]]
    }
  }
  close $report
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# -----------------------------------------------------------------------------
# Routed database before the ECO
# -----------------------------------------------------------------------------
set rounds  0
set figures {}
set spef    $out_dir/7_eco.spef
read_parasitics $out_dir/7_droute.odb $spef
dict set figures before [dict merge [electrical before] [timing before $spef]]

set hold_keys {hold_slow hold_fast}
proc hold_missed {tag} {
  foreach key $::hold_keys {
    if {[dict get $::figures $tag $key] < $::env(HOLD_ECO_BELOW_PS)} {
      return 1
    }
  }
  return 0
}
set electrical_misses [expr {[dict get $figures before pins] > 0}]
set setup_missed [expr {[dict get $figures before setup_slow] < 0}]
if {!$electrical_misses && !$setup_missed && ![hold_missed before]} {
  # A copy keeps the input's time, which would leave make's target out of date
  file copy -force $out_dir/7_droute.odb $out_dir/7_eco.odb
  file mtime $out_dir/7_eco.odb [clock seconds]
  write_report unchanged
  puts "ECO no slew or capacitance violators, setup and hold met, database unchanged"
  exit 0
}

# -----------------------------------------------------------------------------
# Incremental placement and routing
# -----------------------------------------------------------------------------
# Only new and resized cells move: the others are locked while the placement
# is legalized. Each net whose pins changed or moved loses its wires and gets
# new global and detailed routes. The router also reroutes neighbours where
# it needs their tracks.
proc route_changes {masters connections} {
  global block out_dir report_dir
  set changed {}
  set added   0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set changed $name $inst
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
  puts "ECO cells added $added, resized [expr {[dict size $changed] - $added}], removed $removed"

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO nets rerouted [dict size $touched]"

  global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
  route_detailed
  set violations [detailed_route_num_drvs]
  puts "ECO routing violations $violations"
  if {$violations > 0} {
    write_db $out_dir/7_eco.odb
    fail "$violations routing violations remain, see $report_dir/7_eco_drc.rpt"
  }
  if {![design_is_routed]} {
    fail "some nets are not routed"
  }
  set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
  if {$antennas > 0} {
    fail "$antennas nets break the antenna rules"
  }
}

# The detailed router can stop with DRT-1231 on a pin that it finds without
# an access point, on a net that the ECO did not touch (the tile's first ECO
# stopped so on a crossbar register's SE pin). The wires of each net named
# so are destroyed as well, and the router runs again from its guides.
proc route_detailed {} {
  global block report_dir
  set max_attempts 5
  for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc           $report_dir/7_eco_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose              1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [split $log "\n"] {
      if {![string match {*DRT-1231*} $line]} {
        continue
      }
      foreach token [regexp -all -inline {[^\s]+} $line] {
        set token [string trimright $token ".,;:"]
        set slash [string last / $token]
        if {$slash < 1} {
          continue
        }
        set inst [$block findInst [string range $token 0 $slash-1]]
        if {$inst eq "NULL"} {
          continue
        }
        set iterm [$inst findITerm [string range $token $slash+1 end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {[dict size $nets] == 0} {
      fail "detailed routing stopped on attempt $attempt: $message"
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO detailed routing stopped on attempt $attempt ($message), wires of [dict size $nets] nets destroyed: [dict keys $nets]"
  }
  fail "detailed routing stopped $max_attempts times with pins that have no access point"
}

proc snapshot {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
  }
  return [list $masters $connections]
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# New nets are estimated until they are routed, so repair keeps a margin
# below the limits.
source $::env(FLOW_DIR)/hold_endpoints.tcl
source $::env(FLOW_DIR)/slew_drivers.tcl
if {$electrical_misses} {
  # Repair needs scan enable free again. Taking the case analysis off does
  # not bring back every timing check of the free state, so slack is
  # measured only with scan enable held.
  set ::scan_en_free 1
  unset_case_analysis [get_ports scan_en]

  # The delay cells serve hold repair only, as at global route
  # (flow/6_groute.tcl): free here, repair_design took an HB1xp67 as the
  # repeater of an 86 um net in the tile's release build, whose slew then
  # broke the limit at 341.0 ps. Nets that repair_design leaves over a limit
  # get a buffer at their driver (flow/slew_drivers.tcl).
  set before_pins [slew_report_pins $report_dir/7_eco_electrical_before_slow.rpt "worst slew\n"]
  lassign [snapshot] masters connections
  global_route -start_incremental
  foreach cell $::env(HOLD_DELAY_CELLS) {
    set_dont_use [get_lib_cells */$cell]
  }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  if {[repair_slew_at_drivers $before_pins $masters $connections $::env(ECO_SLEW_CELL) \
         $report_dir/7_eco_electrical_repaired_slow.rpt] < 0} {
    fail "a buffer at a driver could not be found after its insertion"
  }
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
  route_changes $masters $connections
  incr rounds

  write_db $out_dir/7_eco.odb
  read_parasitics $out_dir/7_eco.odb $spef
  dict set figures after [dict merge [electrical after] [timing after $spef]]
} else {
  dict set figures after [dict get $figures before]
}

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# A setup miss on the extracted wires is repaired in the functional mode, with
# scan enable held, and only by moves that add no cells:
# resizing and pin swaps (ECO_SETUP_SKIP names the moves left out). The tile
# removed buffers as well, for input paths whose shared stem carries hold
# buffers for a later-clocked endpoint, until a trial of its release build's
# ECO stage stopped with RSZ-0074 in that move (flow/route.mk); the hold round
# below restores any hold that the moves take. In the drain engine's release
# build the removal move stopped the stage
# with RSZ-0074, unable to build a net's tree from its global routes (a net
# whose driver and one load share a routing cell), also after a fresh global
# route of the whole design, and the buffering move so on another net; with
# resizing alone the round left its worst slack at -32.6 ps, while pin swaps
# reached +13.6 ps on its estimate (and -34.8 ps once routed and extracted).
# Every level therefore resizes and swaps pins.
if {[dict get $figures after setup_slow] < 0} {
  lassign [snapshot] masters connections
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) {*}$::env(ECO_SETUP_SKIP) -verbose
  route_changes $masters $connections
  incr rounds

  write_db $out_dir/7_eco.odb
  read_parasitics $out_dir/7_eco.odb $spef
  dict set figures after [dict merge [electrical after] [timing after $spef]]
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# A hold miss on the extracted wires, present from the start or left by
# rerouted neighbours, is repaired in the functional mode, with scan enable
# held, and the changes are routed again.
#
# The repair can leave an endpoint below zero without inserting anything (on
# the tile, u_drain/drn_ready, fed straight from the tile's input buffer), so
# each endpoint still short then gets a cell of its own in front of its pin
# (flow/hold_endpoints.tcl, ECO_HOLD_CELLS in flow/route.mk), timed without
# wires until the changes are routed and extracted.
if {[hold_missed after]} {
  lassign [snapshot] masters connections
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) -verbose
  if {[worst_slack -corner fast -min] < 0 || [worst_slack -corner slow -min] < 0} {
    if {[repair_hold_at_endpoints $::env(ECO_HOLD_CELLS) {}] < 0} {
      fail "a delay cell at a hold endpoint could not be found after its insertion"
    }
  }
  route_changes $masters $connections
  incr rounds

  write_db $out_dir/7_eco.odb
  read_parasitics $out_dir/7_eco.odb $spef
  dict set figures after [dict merge [electrical after] [timing after $spef]]
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/7_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/7_eco_hold.rpt
report_design_area

set misses {}
if {[dict get $figures after pins] > 0} {
  lappend misses "[dict get $figures after pins] pins still break a slew or capacitance limit"
}
foreach key [concat setup_slow setup_fast $hold_keys] {
  set slack [dict get $figures after $key]
  if {$slack < 0 && $slack < [dict get $figures before $key]} {
    lappend misses [format "%s slack %.1f ps, %.1f ps before" $key $slack [dict get $figures before $key]]
  }
}
# Where the routed database before the ECO missed setup alone and the
# stage's rounds left setup worse, that database is kept, with its miss, for
# sign-off to judge: the release run's drain engine went from -32.6 to
# -34.8 ps on its extracted wires after a setup round whose own estimate had
# read +13.6 ps. Any other miss stops the stage.
set setup_only [expr {!$electrical_misses && ![hold_missed before]}]
foreach miss $misses {
  if {![string match setup_* $miss]} {
    set setup_only 0
  }
}
if {[llength $misses] && $setup_only} {
  file copy -force $out_dir/7_droute.odb $out_dir/7_eco.odb
  file mtime $out_dir/7_eco.odb [clock seconds]
  write_report reverted
  puts "ECO-REVERTED [join $misses "; "]: the database before the ECO is kept with its setup miss"
  exit 0
}
write_report [expr {[llength $misses] ? "failed" : "repaired"}]
if {[llength $misses]} {
  fail [join $misses "; "]
}
