# -----------------------------------------------------------------------------
# 8_final.tcl : fill, final checks, timing on extracted wires and GDS
# -----------------------------------------------------------------------------
set level      $::env(LEVEL)
set out_dir    $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(ROUTE_THREADS)

proc fail {message} {
  puts "FINAL-ERROR $message"
  exit 1
}

read_db $out_dir/7_eco.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only: the decap cells draw M1 shapes inside the cell, which
# can break spacing to the router's M1 pin access once it is in place.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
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

if {![design_is_routed]} {
  fail "some nets are not routed"
}
set antennas [check_antennas -report_file $report_dir/8_final_antennas.rpt]
puts "FINAL antenna violations $antennas"

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------
# Parasitic extraction drops the router's patches, so the database and the
# DEF are written first.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# Each corner reads its own copy of the parasitics, because one read serves
# only the first corner.
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef

# The constraints' output loads are timed right only once the parasitics
# are read after them, so the parasitics are read on both sides.
proc read_parasitics {} {
  global out_dir
  read_spef -corner slow $out_dir/6_final.spef
  read_spef -corner fast $out_dir/6_final.spef
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_parasitics

set wns       [worst_slack -corner slow -max]
set tns       [total_negative_slack -corner slow -max]
set hold_slow [worst_slack -corner slow -min]
set hold_fast [worst_slack -corner fast -min]
puts [format "FINAL extracted WNS %7.1f ps  TNS %9.1f ps  hold SS %7.1f ps  FF %7.1f ps" \
  $wns $tns $hold_slow $hold_fast]

lassign [::clock_arrival::measure core_clk] clock pins means
foreach corner {slow fast} {
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [expr {1e12 * [dict get $corners $corner]}]
  }
  puts [format "FINAL clock %s %s: insertion %6.1f ps  skew %5.1f ps over %d registers" $clock $corner \
    [expr {1e12 * [dict get $means $corner]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
}

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/8_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/8_final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/8_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_final_electrical.rpt
report_design_area

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout reads the DEF with the kit's layer map and a run-time copy of its
# technology file that names every LEF by its full path, merges the cells'
# layouts and writes the level's own cell alone. The memories have no layout
# in the kit, so they stay empty cells and sign-off takes them as black boxes.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)]
set technology [open $::env(KLAYOUT_TECH)]
set text [read $technology]
close $technology
regsub {<lef-files>.*</lef-files>} $text "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" text
set technology [open $out_dir/klayout.lyt w]
puts -nonewline $technology $text
close $technology

set stream_script {
import os
import re
import sys

import klayout.db as db

out_dir, level, empty_allowed = sys.argv[1], sys.argv[2], sys.argv[3]
technology = db.Technology()
technology.load(os.path.join(out_dir, "klayout.lyt"))
layout = db.Layout()
layout.read(os.path.join(out_dir, "6_final.def"), technology.load_layout_options)
top = layout.cell(level)

# Cells come from their GDS files, vias from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sys.argv[4:]:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if re.fullmatch(empty_allowed, cell.name):
            print(f"STREAM empty cell {cell.name}, no layout in the kit")
        else:
            print(f"STREAM-ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"STREAM-ERROR orphan cell {cell.name}")
        errors += 1
result.write(os.path.join(out_dir, "6_final.gds"))
print(f"STREAM wrote {os.path.join(out_dir, '6_final.gds')}")
sys.exit(1 if errors else 0)
}
set status [catch {
  exec $::env(PYTHON_EXE) - $out_dir $level {fake.*} {*}$::env(SC_GDS) {*}$::env(MACRO_GDS) \
    << $stream_script > $out_dir/logs/8_final_stream.log 2>@1
} message]
puts [exec cat $out_dir/logs/8_final_stream.log]
if {$status} {
  fail "GDS stream failed: $message"
}
