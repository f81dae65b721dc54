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
# partition the M6 straps are its supply pins. At the top the same grid
# serves the bands and channels.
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

# The top's straps above M6, its partition grids and its bump map
if {$partitions ne ""} {
  source [file dirname [info script]]/3_pdn_top.tcl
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

pdngen

if {$partitions ne ""} {
  write_bump_map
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
