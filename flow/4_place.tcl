# -----------------------------------------------------------------------------
# 4_place.tcl : timing-driven placement, scan stitching and legalization
# -----------------------------------------------------------------------------
set level      $::env(LEVEL)
set out_dir    $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set partition  [expr {$level ne "gab_tile"}]
file mkdir $report_dir
set_thread_count $::env(PNR_THREADS)

proc fail {message} {
  puts "PLACE-ERROR $message"
  exit 1
}

proc report_slack {label} {
  set wns  [sta::worst_slack -max]
  set tns  [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "PLACE %-22s WNS %8.1f ps  TNS %10.1f ps  hold %8.1f ps" $label $wns $tns $hold]
}

# Worst path of each interface and macro pin group, and the ten worst paths.
proc report_paths {tag} {
  global report_dir
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    dict lappend groups "[expr {[get_property $port direction] eq "input" ? "from" : "to"}] $bus" $port
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      regsub {\[[0-9]+\]$} [$mterm getName] {} bus
      set pin [get_pins [$inst getName]/[$mterm getName]]
      if {[$iterm isInputSignal]} {
        dict lappend groups "to [[$inst getMaster] getName]/$bus" $pin
      } else {
        dict lappend groups "from [[$inst getMaster] getName]/$bus" $pin
      }
    }
  }
  dict set groups "between registers" [all_registers -edge_triggered -clock_pins]
  set summary [open $report_dir/4_place_${tag}_paths.rpt w]
  puts $summary [format "%-36s %9s  %s" "Group" "Slack ps" "Worst path"]
  foreach group [lsort [dict keys $groups]] {
    lassign $group direction
    set pins [dict get $groups $group]
    if {$direction eq "between"} {
      set ends [find_timing_paths -path_delay max -from $pins -to [all_registers -edge_triggered -data_pins] -group_path_count 1]
    } elseif {$direction eq "from"} {
      set ends [find_timing_paths -path_delay max -from $pins -group_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    }
    foreach path_end $ends {
      puts $summary [format "%-36s %9.1f  %s -> %s" $group [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $summary
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/4_place_${tag}_setup.rpt
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_db $out_dir/3_pdn.odb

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
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Scan enable stays free until the electrical repair has buffered its net,
# which a constant net would not get.
set ::scan_en_free 1
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $sdc_messages line]} {
  fail "constraint warning: $line"
}

source $::env(RC_TCL)

set_dont_use $::env(DONT_USE)
if {$partition} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# -----------------------------------------------------------------------------
# Tie cells and port buffers
# -----------------------------------------------------------------------------
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
  repair_tie_fanout -separation 2 [get_lib_pins -of_objects [get_lib_cells */$tie] -filter "direction == output"]
}
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# In a partition the target density sits ten points above the share of free
# rows that the cells take with their padding, so that spreading keeps room
# for repair buffers.
# The top's cells fill a small share of wide bands, and a density of 0.6
# keeps them in clusters next to the pins and partitions that they serve.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isFixed]} {
    set width [expr {[$master getWidth] + ($::env(PLACE_PAD_SITES) > 0 ? 2 * $::env(PLACE_PAD_SITES) * [[$master getSite] getWidth] : 0)}]
    set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
if {$partition} {
  set density [expr {min(0.85, $cell_area / $row_area + 0.10)}]
} else {
  set density 0.60
}
puts [format "PLACE cell area %.1f um2 in %.1f um2 of rows, target density %.2f" $cell_area $row_area $density]

# The partitions' abstracts block M1 to M6 over 44% of the top, and the
# congestion estimate overflows there whatever the cells do, so routability
# mode never settles. The top is placed by timing and wire length alone.
set pad_args {}
if {$::env(PLACE_PAD_SITES) > 0} {
  set pad_args [list -pad_left $::env(PLACE_PAD_SITES) -pad_right $::env(PLACE_PAD_SITES)]
}
if {$partition} {
  global_placement -timing_driven -routability_driven -density $density {*}$pad_args
} else {
  global_placement -timing_driven -density $density {*}$pad_args
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack "global placement"

# Repair keeps REPAIR_MARGIN_PCT below the slew and capacitance limits, where
# the extracted wires come out heavier than estimated (flow/platform.mk).
set repair_margins {}
if {$::env(REPAIR_MARGIN_PCT) > 0} {
  set repair_margins [list -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)]
}
repair_design {*}$repair_margins

# Timing from here on is that of mission mode, with scan enable held low as
# the constraints hold it.
set_case_analysis 0 [get_ports scan_en]
report_slack "electrical repair"

# -----------------------------------------------------------------------------
# Scan chains by placement
# -----------------------------------------------------------------------------
# Each level has its own chains on scan_in and scan_out bits 0 up. At the top
# the last chain holds the axi_clk flops, and the partitions' chains pass
# straight through on the bits above.
source $::env(SCAN_STITCH_TCL)
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$partition} {
    set clock clk
  } elseif {$chain == $::env(SCAN_CHAINS) - 1} {
    set clock axi_clk
  } else {
    set clock core_clk
  }
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" $clock]
}
scan_stitch $chains $::env(SCAN_BUFFER)

# The chains add long nets from the scan ports and between distant flops
estimate_parasitics -placement
repair_design {*}$repair_margins

# -----------------------------------------------------------------------------
# Legalization and timing repair
# -----------------------------------------------------------------------------
detailed_placement {*}$legalize_args
estimate_parasitics -placement
report_slack "legalized"
report_paths legalized

repair_timing -setup -setup_margin 20 -repair_tns 25
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack "placed"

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
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {[Uu]nconstrained endpoint} $setup_messages]} {
  fail "unconstrained endpoints after placement"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_paths placed
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/4_place_placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt
report_design_area

set std_area   0.0
set macro_area 0.0
set slvt_cells 0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "PLACE utilization          %.1f %% ((%.1f + %.1f) / %.1f um2)" \
  [expr {100.0 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area]
set slvt_pct [expr {100.0 * $slvt_cells / max($cells, 1)}]
puts [format "PLACE cells                %d, SLVT %.1f %%" $cells $slvt_pct]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  fail "SLVT share [format %.1f $slvt_pct] % is above the limit of $::env(SLVT_MAX_PCT) %"
}

# -----------------------------------------------------------------------------
# Database and partition views
# -----------------------------------------------------------------------------
write_db  $out_dir/4_place.odb
write_def $out_dir/4_place.def
write_verilog $out_dir/4_place.v
write_sdc $out_dir/4_place.sdc

# The top places each partition from its abstract and times it from a model
# of the slow corner. The model is written in a fresh session, because the
# constraints read here drive every port and a driver cannot be taken off
# again, and its clock network is made ideal, as the top's clocks are until
# the tree is built: no wire on clock nets and no delay through clock gates.
if {$partition} {
  file delete -force $out_dir/${level}_ss.lib
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  set view_session [join [list \
    "read_db $out_dir/4_place.odb" \
    "foreach lib {$::env(LIBS)} { read_liberty \$lib }" \
    "set ::views_without_drivers 1" \
    "foreach sdc {$::env(SDC_FILES)} { read_sdc \$sdc }" \
    "source $::env(RC_TCL)" \
    "set_wire_rc -clock -resistance 0 -capacitance 0" \
    "estimate_parasitics -placement" \
    "foreach gate \[get_cells -filter {ref_name =~ ICG*}\] {" \
    "  set name \[get_full_name \$gate\]" \
    "  set_assigned_delay -cell -from \[get_pins \$name/CLK\] -to \[get_pins \$name/GCLK\] 0" \
    "  set_assigned_transition 30 \[get_pins \$name/GCLK\]" \
    "}" \
    "write_timing_model -library_name ${level}_ss -cell_name $level $out_dir/${level}_ss.lib"] "\n"]
  exec $::env(OPENROAD) -no_init -no_splash << $view_session > $out_dir/logs/4_place_view.log 2>@1
  if {![file exists $out_dir/${level}_ss.lib]} {
    fail "no timing model written, see $out_dir/logs/4_place_view.log"
  }
}
