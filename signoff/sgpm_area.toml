# ----------------------------------------------------------------------------
# sgpm_area.toml : sign-off of release 3.1, the area release
# ----------------------------------------------------------------------------

include = "signoff/sgpm_area.limits.toml"
design  = "build/area/src/design.json"

[vars]
layout = "build/area/layout/6_final"
sdc    = "build/area/src/constraints"

[files]
synth = "build/area/synth/sgpm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Macros
# ============================================================================

# The kit's model of the 256-word RAM has the LEF's pins but ORs a write into
# the stored word. The project's model reads as the kit's does (rd_out is X
# after a cycle with ce_in low and gives the old word in a write cycle) and
# replaces the word on a write. The regfile's kit model does not match its
# pins.
[[macro]]
name  = "fakeram7_256x256"
model = ["deep/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Coverage
# ============================================================================

# No exclusions. The spare islands hold kit cells only and give no coverage
# points, and the four REVISION bits take both arms of their tie select.

# ============================================================================
# Modes
# ============================================================================

# Release 1.1's constraints at 1.0 ns, with the 256-word RAM derated as the
# other macros; they bound rst_n in shift as well
[[mode]]
name = "func"
sdc  = ["$sdc/sgpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc/sgpm_shift.sdc"]

# ============================================================================
# Power
# ============================================================================

# The workload at its default period of 1.0 ns
[power]
workload = "test=workload"

# The cells' power that the goal of the limits bounds, as release 2.1
# defines it: the clock, sequential and combinational parts of the workload
# power, macros apart
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"

# ============================================================================
# Structure
# ============================================================================

# No wait states and no error responses are ever given
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block answers every transfer in one cycle with OKAY"

# Every writable register bit lies in byte lane 0 at offsets 0x004 and 0x00C
[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only write data bits 4:0 are stored, so the access size and the upper lanes select nothing; htrans bit 0 only tells SEQ from NONSEQ"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]"]
reason = "bits 43:40 are ignored fields in both the header and the candidate beat"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "asynchronous core reset pin, synchronised by two flops and applied synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_enable", "u_regs.snap_req", "u_status_xfer.snap_ack", "u_status_xfer.status_level"]
reason = "ENABLE and the snapshot request into clk; the acknowledge and the status levels into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_status_xfer.snap_count", "u_status_xfer.snap_latency", "u_status_xfer.snap_error"]
reason = "snapshot registers held stable while the synchronised acknowledge enables their capture in hclk"

# ============================================================================
# Port budgets in shift and on the scan ports
# ============================================================================

# The functional budgets are kept in shift, where every port is still timed
[[timing.port]]
name      = "org_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "nbr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "hresetn"
modes     = ["shift"]
input_ns  = [0.0, 1.000]

# Scan ports: the tester's budget is half a functional period
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# ============================================================================
# Committed views
# ============================================================================

[[rebuilt]]
committed = "views/area/sgpm.lef"
built     = "build/area/views/sgpm.lef"

[[rebuilt]]
committed = "views/area/sgpm.slow.lib"
built     = "build/area/views/sgpm.slow.lib"

[[rebuilt]]
committed = "views/area/sgpm.fast.lib"
built     = "build/area/views/sgpm.fast.lib"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# The layout is not run again: each check works on the derivative's layout.
[[fault]]
name    = "floorplan_hclk_pin"
patch   = "tests/faults/eco_r13_hclk_moved.patch"
build   = "python3 tests/faults/eco_r13_hclk_moved.py build/area/layout/3_4_place_dp.def"
command = "make area-check-floorplan"
says    = "FAIL  pin_sides"
needs   = ["build/area/layout/3_4_place_dp.def", "build/area/layout/3_1_scan_swap.def", "build/compact/layout/6_final.def"]

[[fault]]
name    = "scan_inputs_swapped"
patch   = "tests/faults/scan_inputs_swapped.patch"
command = "make area-scan-sim"
says    = "lie on no chain"
needs   = ["build/area/layout/6_final.odb", "build/area/layout/reports/scan_chains.rpt"]

[[fault]]
name    = "reset_dropped"
patch   = "tests/faults/res_valid_no_reset.patch"
command = "make area-xcheck"
says    = "rtl: FAIL"
needs   = ["build/area/layout/6_final.odb", "build/area/checks/netlist/6_final.v"]

[[fault]]
name    = "slvt_heavy"
patch   = "tests/faults/rvt_to_slvt.patch"
command = "make area-vt-share"
says    = "against a limit of 25%: FAIL"
needs   = ["build/area/layout/6_final.odb"]

# Synthesis without the island cells kept by instance removes the spare
# flops and the unloaded gates
[[fault]]
name    = "spare_cells_unkept"
patch   = "tests/faults/r14_spare_cells_unkept.patch"
command = "make area-spare-count"
says    = "533 expected"
needs   = ["build/area/synth/sgpm.v", "build/area/synth/inputs.sha256", "build/area/layout/6_final.v"]
