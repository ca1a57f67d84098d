# ----------------------------------------------------------------------------
# sgpm_compact_1100.toml : sign-off of release 2.0, the compact derivative, at 1.1 GHz
# ----------------------------------------------------------------------------

include = "signoff/sgpm_compact_1100.limits.toml"
design  = "build/compact/src/design.json"

[vars]
layout = "build/compact/layout/6_final"
sdc    = "build/compact/src/constraints"

[files]
synth = "build/compact/synth/sgpm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Drop-in
# ============================================================================

# A new part with its own LEF in the encoder core's smaller slot: only the
# ports and the pin order along each edge are those of the block (the pins'
# positions follow the new edges).
[frozen]
start = "build/r14/layout/6_final.def"
keep  = ["ports", "pin_order"]

# The outline derived in the specification's "Release 2.0", held exactly:
# die 223.776 x 159.84 um, 35,768.4 um2, inside the slot's limits
[[goal]]
figure = "die_area_um2"
min    = 35768.0
max    = 35769.0

[[goal]]
figure = "die_width_um"
min    = 223.77
max    = 223.78

[[goal]]
figure = "die_height_um"
min    = 159.83
max    = 159.85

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
# Coverage
# ============================================================================

# No exclusions. The spare islands hold kit cells only and give no coverage
# points, and the four REVISION bits take both arms of their tie select.

# ============================================================================
# Modes
# ============================================================================

# The grade's constraints, with which the layout was closed
[[mode]]
name = "func"
sdc  = ["$sdc/sgpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc/sgpm_shift.sdc"]

# ============================================================================
# Power
# ============================================================================

# The workload runs clk at 0.909 ns, so that its activity per nanosecond is
# that of the 1.1 GHz grade
[power]
workload = "test=workload +period_ns=0.909"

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

# Scan ports: the tester's budget of the 1.0 GHz release
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# In shift the tester drives rst_n with the same budget
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 0.500]

# ============================================================================
# Committed views
# ============================================================================

# One set of views serves both grades
[[rebuilt]]
committed = "views/compact/sgpm.lef"
built     = "build/compact/views/sgpm.lef"

[[rebuilt]]
committed = "views/compact/sgpm.slow.lib"
built     = "build/compact/views/sgpm.slow.lib"

[[rebuilt]]
committed = "views/compact/sgpm.fast.lib"
built     = "build/compact/views/sgpm.fast.lib"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# The layout is not run again: each check works on the derivative's layout.
[[fault]]
name    = "floorplan_hclk_pin"
patch   = "tests/faults/eco_r13_hclk_moved.patch"
build   = "python3 tests/faults/eco_r13_hclk_moved.py build/compact/layout/3_4_place_dp.def"
command = "make compact-check-floorplan"
says    = "FAIL  pin_sides"
needs   = ["build/compact/layout/3_4_place_dp.def", "build/compact/layout/3_1_scan_swap.def"]

[[fault]]
name    = "scan_inputs_swapped"
patch   = "tests/faults/scan_inputs_swapped.patch"
command = "make compact-scan-sim"
says    = "lie on no chain"
needs   = ["build/compact/layout/6_final.odb", "build/compact/layout/reports/scan_chains.rpt"]

[[fault]]
name    = "reset_dropped"
patch   = "tests/faults/res_valid_no_reset.patch"
command = "make compact-xcheck"
says    = "rtl: FAIL"
needs   = ["build/compact/layout/6_final.odb", "build/compact/checks/netlist/6_final.v"]

[[fault]]
name    = "slvt_heavy"
patch   = "tests/faults/rvt_to_slvt.patch"
command = "make compact-vt-share"
says    = "against a limit of 25%: FAIL"
needs   = ["build/compact/layout/6_final.odb"]

# Synthesis without the island cells kept by instance removes the spare
# flops and the unloaded gates
[[fault]]
name    = "spare_cells_unkept"
patch   = "tests/faults/r14_spare_cells_unkept.patch"
command = "make compact-spare-count"
says    = "533 expected"
needs   = ["build/compact/synth/sgpm.v", "build/compact/synth/inputs.sha256", "build/compact/layout/6_final.v"]
