# -----------------------------------------------------------------------------
# 1_scan.tcl : swap every flop of a netlist for its scan twin
# -----------------------------------------------------------------------------
yosys -import

set design      $::env(DESIGN_NAME)
set out_dir     $::env(OUT_DIR)

foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_verilog $out_dir/1_synth.v
hierarchy -top $design

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------
# DFFHQNx1-3 and SDFHx1-3 share CLK, D and QN, so only SE and SI are new. SI
# stays open until the chains are stitched by placement.
set flops [tee -q -s result.string select -list t:DFFHQNx*]
foreach vt $::env(VT_TAGS) {
  foreach drive {1 2 3} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}

yosys cd $design
foreach flop $flops {
  connect -port [lindex [split $flop /] 1] SE scan_en
}
yosys cd ..

# Every flop must now be a scan flop: the kit has no scan twin for the others.
select -assert-none t:DFF*
select -assert-count [llength $flops] t:SDFH*

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth_scan.v
