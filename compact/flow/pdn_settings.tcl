# ----------------------------------------------------------------------------
# pdn_settings.tcl : power grid settings that override settings.tcl
# ----------------------------------------------------------------------------

# ============================================================================
# M8 mesh
# ============================================================================

# Twice as many M8 pairs as before, so that no M7 strap runs more than about
# 5 um to an M8 strap of its net. With the offset each edge of the core gets
# a pair within 1 um (VSS at the south, VDD at the north), where the wider
# straps left VDD 20 um short of the north edge.
set m8_width          1.2
set m8_spacing        1.2
set m8_pitch          10.8
set m8_offset         1.0

# ============================================================================
# Band feed straps
# ============================================================================

# Six wide straps in each gap, three of each net. With four, the RAMs under
# the east band of the north groups read 13.0 mV on VDD at the floorplan
# (make compact-floorplan-drop). The narrow straps between the wide ones no
# longer fit and are left out.
set band_m6_per_pitch 6
set band_m6_fill_width 0.288
