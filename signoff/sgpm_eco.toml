# ----------------------------------------------------------------------------
# sgpm_eco.toml : sign-off of release 1.1, the ECO on 1.0
# ----------------------------------------------------------------------------

include = "signoff/sgpm.limits.toml"
design  = "design.json"

[vars]
layout = "build/eco/layout/6_final"
sdc    = "build/eco/src/constraints"

[files]
synth = "build/synth/sgpm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# No scan link into a synchroniser first stage was under the hold target, so
# the ECO adds no cell and the layout must equal the final layout of 1.0, in
# its cells, places and wires alike.
[frozen]
start  = "build/layout/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# Cells and wires that the repair needs: none
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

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

# The constraints of 1.0 with the synchroniser exceptions narrowed by the
# patch in eco/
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

# The ECO leaves the abstract and the timing views of 1.0 as they are

[[rebuilt]]
committed = "views/sgpm.lef"
built     = "build/eco/views/sgpm.lef"

[[rebuilt]]
committed = "views/sgpm.slow.lib"
built     = "build/eco/views/sgpm.slow.lib"

[[rebuilt]]
committed = "views/sgpm.fast.lib"
built     = "build/eco/views/sgpm.fast.lib"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# A constraint that hides the hold check of a scan link stops the ECO
[[fault]]
name    = "link_hold_hidden"
patch   = "tests/faults/eco_link_hold_hidden.patch"
command = "make -o build/layout/6_final.odb eco-layout"
says    = "has no hold check"
needs   = ["build/layout/6_final.odb", "build/layout/6_final.slow.spef", "build/layout/6_final.fast.spef"]

# An ECO that pads links the release does not need changes the layout
[[fault]]
name    = "eco_pads_links"
patch   = "tests/faults/eco_pads_links.patch"
command = "make -o build/layout/6_final.odb eco-frozen"
says    = "differs from that of 1.0"
needs   = ["build/layout/6_final.odb", "build/layout/6_final.slow.spef", "build/layout/6_final.fast.spef",
           "build/layout/6_final.def", "build/layout/6_final.v"]

# A snapshot acknowledge that only a punctual synchroniser can catch
[[fault]]
name    = "snap_ack_pulse"
patch   = "tests/faults/snap_ack_pulse.patch"
command = "make sync-delay"
says    = "sync delay: FAIL"
