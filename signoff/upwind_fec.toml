# Sign-off configuration of the level upwind_fec
include = ["signoff/upwind_fec.limits.toml", "signoff/upwind_fec.sources.toml"]
design = "design.json"
patience = 3

# Modes: the constraint files read SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/core_ports.sdc", "constraints/axi_ports.sdc", "constraints/reset_test.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks.sdc", "constraints/core_ports.sdc", "constraints/axi_ports.sdc", "constraints/reset_test.sdc"]

# Corners, each extracted with the seven-metal rules that flow/tech.py writes from the kit's
# rules. ASAP7 has one extraction rule set for every corner, so the three share one file.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/flow/tech/rcx_m7.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/flow/tech/rcx_m7.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/flow/tech/rcx_m7.rules"

# Seven-metal stack: the technology LEF without M8, M9 and their vias
[platform]
lef = [
  "build/flow/tech/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Behavioural models of the kit's macros, written for the project
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# Scan is stitched in the layout; functional runs hold the shift enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Reset pins are asynchronous and reach only the two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan test the resets bypass their synchronizers and are held by the tester"

# Budgets of the ports that the specification's limits leave to the plan
[[timing.port]]
name = "eg_ready"
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.560]
load_ff = 4.0

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# Scan shift: the functional budgets at the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY (interface, AXI4-Lite port)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored (interface, AXI4-Lite port)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
  "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 15 (interface, register table)"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

# Feed points generated from the final database by make signoff
[[rebuilt]]
committed = "signoff/upwind_fec.sources.toml"
built = "build/flow/upwind_fec.sources.toml"

# Own checks of make check-final and the feed-point generator, each planted with a bad input
[[fault]]
name = "clock_tree_rvt"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/clock_tree_rvt.tcl"
command = "make --no-print-directory check-clock-tree"
says = "FAIL core_clk insertion"
needs = ["build/flow/8_final.odb", "build/flow/lib/*_SS_*.lib"]
release = true

[[fault]]
name = "slvt_overuse"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/slvt_overuse.tcl"
command = "make --no-print-directory check-slvt"
says = "FAIL SLVT share"
needs = ["build/flow/8_final.odb"]
release = true

[[fault]]
name = "m7_extra_straps"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/m7_extra_straps.tcl"
command = "make --no-print-directory check-floorplan-final"
says = "FAIL M7 straps"
needs = ["build/flow/8_final.odb"]
release = true

[[fault]]
name = "gds_m8_shape"
build = "${PYTHON_EXE:-python3} tests/faults/gds_m8_shape.py build/flow/8_final.gds"
command = "make --no-print-directory check-gds-layers"
says = "FAIL layer ceiling"
needs = ["build/flow/8_final.gds"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_enable_cut.tcl"
command = "make --no-print-directory check-scan-final"
says = "chains do not shift"
needs = ["build/flow/8_final.odb"]
release = true

[[fault]]
patch = "tests/faults/peer_held_unreset.patch"
command = "make --no-print-directory xcheck"
says = "arq_peer_valid unknown"
release = true

[[fault]]
name = "feed_lattice_shift"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/feed_lattice_shift.tcl"
command = "openroad -no_init -no_splash -exit -threads 4 scripts/power_sources.tcl"
says = "FAIL power sources"
needs = ["build/flow/8_final.odb"]
release = true

[[fault]]
name = "abstract_m8_obstruction"
build = "python3 tests/faults/abstract_m8_obstruction.py build/flow/views/upwind_fec.lef"
command = "make --no-print-directory check-abstract"
says = "FAIL abstract: obstructions on M8"
needs = ["build/flow/views/upwind_fec.lef", "build/flow/views/upwind_fec_physical.v"]
release = true
