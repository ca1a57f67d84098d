# ----------------------------------------------------------------------------
# sgpm_r13.toml : sign-off of release 1.3, the functional ECO on 1.0
# ----------------------------------------------------------------------------

include = "signoff/sgpm.limits.toml"
design  = "build/eco_r13/src/design.json"

[vars]
layout = "build/eco_r13/layout/6_final"
sdc    = "build/eco_r13/src/constraints"

# The patched RTL synthesised with the script and constraints of 1.0
[files]
synth = "build/eco_r13/synth/sgpm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the final layout of 1.0 and keeps its ports, pins, pin
# order, outline and every start cell in place, and the power mesh on M8 and
# M9
[frozen]
start  = "build/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
except = ["_44108_", "_44109_", "_44110_", "_42132_"]
reason = "swept: the three gates that held res_data[63:61] at 0 and the read multiplexer gate of ahb_hrdata[8] lose their only load to the copied cones; the fill taken out under the new cells is not counted as a start cell by this check"

# Targets of the ECO, from the estimate of the change: 24 count flops, two
# 8:1 selections of 3 bits ahead of the res_ready choice and one term of the
# read multiplexer, about 30 flops and 60 to 100 gates, with up to 20 cells
# of setup and hold repair on the new links
[[goal]]
figure = "cells_added"
max    = 150

# The gates that held res_data[63:61] at 0 and the old read multiplexer gate
# of ahb_hrdata[8]
[[goal]]
figure = "cells_removed"
max    = 4

# Every start cell is held through the repair and locked through placement
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets of about 130 new cells, the 40 or so existing nets that the cones
# reuse, the scan links and enables of 24 flops and their clock leaves
[[goal]]
figure = "nets_rerouted"
max    = 250

# ============================================================================
# Macros
# ============================================================================

# The kit's models of both memories do not match their LEF pins.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

# Release 1.1's constraints, unchanged by this release
[[mode]]
name = "func"
sdc  = ["$sdc/sgpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc/sgpm_shift.sdc"]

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
committed = "views/r13/sgpm.lef"
built     = "build/eco_r13/views/sgpm.lef"

[[rebuilt]]
committed = "views/r13/sgpm.slow.lib"
built     = "build/eco_r13/views/sgpm.slow.lib"

[[rebuilt]]
committed = "views/r13/sgpm.fast.lib"
built     = "build/eco_r13/views/sgpm.fast.lib"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# The layout is not run again: each check works on the ECO's final layout.
# A misplaced pin is planted in that layout, since the ECO never moves one.
[[fault]]
name    = "floorplan_hclk_pin"
patch   = "tests/faults/eco_r13_hclk_moved.patch"
build   = "python3 tests/faults/eco_r13_hclk_moved.py build/eco_r13/layout/6_final.def"
command = "make eco-r13-check-floorplan"
says    = "FAIL  pin_sides"
needs   = ["build/eco_r13/layout/6_final.def", "build/layout/3_1_scan_swap.def"]

[[fault]]
name    = "scan_inputs_swapped"
patch   = "tests/faults/scan_inputs_swapped.patch"
command = "make eco-r13-scan-sim"
says    = "lie on no chain"
needs   = ["build/eco_r13/layout/6_final.odb", "build/eco_r13/layout/reports/scan_chains.rpt"]

[[fault]]
name    = "reset_dropped"
patch   = "tests/faults/res_valid_no_reset.patch"
command = "make eco-r13-xcheck"
says    = "rtl: FAIL"
needs   = ["build/eco_r13/layout/6_final.odb", "build/eco_r13/checks/netlist/6_final.v"]

[[fault]]
name    = "slvt_heavy"
patch   = "tests/faults/rvt_to_slvt.patch"
command = "make eco-r13-vt-share"
says    = "against a limit of 25%: FAIL"
needs   = ["build/eco_r13/layout/6_final.odb"]
