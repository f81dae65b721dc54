# -----------------------------------------------------------------------------
# gab_drain.toml : sign-off configuration of the gab_drain partition
# -----------------------------------------------------------------------------
include = "signoff/gab_drain.limits.toml"
design  = "designs/gab_drain.json"

[files]
synth = "build/gab_drain/1_synth.v"
odb   = "build/gab_drain/6_final.odb"
gds   = "build/gab_drain/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gab_drain.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gab_drain.shift.sdc"]

# Memory
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"
