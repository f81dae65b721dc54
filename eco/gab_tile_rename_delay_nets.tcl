# -----------------------------------------------------------------------------
# gab_tile_rename_delay_nets.tcl : give the tile's delay nets their own names
# -----------------------------------------------------------------------------
# The clock stage named each delay buffer and its output net alike, which
# Yosys refuses when sign-off reads the final netlist. Each net that shares
# its name with an instance gets the suffix _net on the database that the
# final stage reads. flow/5_cts_top.tcl names them apart from now on.
read_db build/gab_tile/7_eco.odb
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr count
  }
}
puts "ECO renamed $count nets"
write_db build/gab_tile/7_eco.odb
