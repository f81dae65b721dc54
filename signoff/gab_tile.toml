# -----------------------------------------------------------------------------
# gab_tile.toml : sign-off configuration of the tile top level
# -----------------------------------------------------------------------------
include = ["signoff/gab_tile.limits.toml", "signoff/gab_tile.bumps.toml"]
design  = "design.json"

related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/gab_tile/1_synth.v"
odb   = "build/gab_tile/6_final.odb"
gds   = "build/gab_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gab_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gab_tile.shift.sdc"]

# Memories
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

# Hardened partitions
[[macro]]
name = "gab_slice"
lef  = "build/gab_slice/views/gab_slice.lef"
gds  = "build/gab_slice/6_final.gds"
model = ["rtl/gab_pkg.sv", "rtl/gab_clock_gate.sv", "rtl/gab_regfile_128x64.sv", "rtl/gab_fp32_add.sv", "rtl/gab_fp32_align.sv", "rtl/gab_fp32_leading_zeros.sv", "rtl/gab_fp32_prefix_adder.sv", "rtl/gab_slice.sv"]
lib  = { slow = "build/gab_slice/views/gab_slice_slow.lib", typical = "build/gab_slice/views/gab_slice_typical.lib", fast = "build/gab_slice/views/gab_slice_fast.lib" }
report = "build/signoff/full_gab_slice/report.json"

[[macro]]
name = "gab_drain"
lef  = "build/gab_drain/views/gab_drain.lef"
gds  = "build/gab_drain/6_final.gds"
model = ["rtl/gab_pkg.sv", "rtl/gab_clock_gate.sv", "rtl/gab_stage_ram_64x256.sv", "rtl/gab_drain.sv", "rtl/gab_drain_output.sv", "rtl/gab_drain_regs.sv", "rtl/gab_drain_scoreboard.sv", "rtl/gab_drain_select.sv", "rtl/gab_drain_staging.sv", "rtl/gab_drain_walker.sv"]
lib  = { slow = "build/gab_drain/views/gab_drain_slow.lib", typical = "build/gab_drain/views/gab_drain_typical.lib", fast = "build/gab_drain/views/gab_drain_fast.lib" }
report = "build/signoff/full_gab_drain/report.json"

# AXI4-Lite ports that the register map leaves unused
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the two byte-offset bits select nothing"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# Bump map, written by the power grid stage and committed for the IR check
[[rebuilt]]
built     = "build/gab_tile/power_sources.toml"
committed = "signoff/gab_tile.bumps.toml"
