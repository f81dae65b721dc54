# -----------------------------------------------------------------------------
# gab_slice.toml : sign-off configuration of the gab_slice partition
# -----------------------------------------------------------------------------
include = "signoff/gab_slice.limits.toml"
design  = "designs/gab_slice.json"

[files]
synth = "build/gab_slice/1_synth.v"
odb   = "build/gab_slice/6_final.odb"
gds   = "build/gab_slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gab_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gab_slice.shift.sdc"]

# Partition port budgets, derived from the tile's paths (see the partition SDC)
[[timing.port]]
name      = "in_data*"
modes     = ["func"]
input_ns  = [0.05, 0.98]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.05, 0.78]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.94]
output_ns = [0.0, 0.96]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.05, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Memory
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"
