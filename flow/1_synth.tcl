# -----------------------------------------------------------------------------
# 1_synth.tcl : Yosys synthesis of one level to ASAP7 cells
# -----------------------------------------------------------------------------
yosys -import

set design      $::env(DESIGN_NAME)
set out_dir     $::env(OUT_DIR)
set start       [clock milliseconds]
set dont_use    {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Libraries and RTL
# -----------------------------------------------------------------------------
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Partitions stay instances of their own modules, bound to their abstracts at
# placement.
set slang_args [list -j $::env(SYNTH_THREADS) --ignore-assertions --top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Slang puts every local parameter and genvar of a black box onto its
# instances, which would then be written into the netlist: remove them.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump  [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    lappend names $name
  }
  set unset {}
  foreach name [lsort -unique $names] {
    lappend unset -unset $name
  }
  if {[llength $unset]} {
    setparam {*}$unset t:$module
  }
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# Parallel prefix carries, and no generic ABC pass: the kit's adder cells and
# the generic pass both give slower netlists at this clock.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v

# Flops are named after their output bit, so that equivalence and ECOs can
# match registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
dfflibmap -liberty $::env(SEQ_LIB_SS) {*}$dont_use
opt
setundef -zero

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr

# Two rounds of delay mapping over structural choices, then buffering and
# sizing. Five rounds of the second kind gave no better slack in over twice
# the time. ABC_ROUNDS = 3 adds a round that balances the mapped network's
# sums of products and maps it again over fresh choices, which shortened the
# drain engine's deepest paths (flow/synth.mk).
set rounds $::env(ABC_ROUNDS)
if {$rounds ni {2 3}} {
  error "ABC_ROUNDS is neither 2 nor 3: $rounds"
}
set abc_steps {
  "&get -n" "&st" "&dch" "&nf"
  "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf"
}
if {$rounds == 3} {
  lappend abc_steps "&st" "&if -g -K 6" "&dch -f" "&nf"
}
lappend abc_steps "&put" "buffer -c" "topo" "stime -c" "upsize -c" "dnsize -c"
set abc_script "+[string map {" " ","} [join $abc_steps ";"]]"

set abc_args [list -script $abc_script -D $::env(CLOCK_PERIOD_PS) -constr $constr_file {*}$dont_use]
foreach lib $::env(LIB_SS) {
  lappend abc_args -liberty $lib
}
set abc_start [clock milliseconds]
abc {*}$abc_args
set abc_seconds [expr {([clock milliseconds] - $abc_start) / 1000.0}]

splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) H -locell {*}$::env(TIELO_CELL) L
opt_clean -purge
insbuf -buf {*}$::env(BUF_CELL) A Y

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
tee -q -o $out_dir/reports/synth_check.txt check -assert -mapped

set stat_args {}
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_yosys.v

set runtime [open $out_dir/reports/synth_runtime.txt w]
puts $runtime [format "%-16s %8.1f s" "abc" $abc_seconds]
puts $runtime [format "%-16s %8.1f s" "synthesis" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $runtime
