# ----------------------------------------------------------------------------
# edit_list.txt : pin edits of the metal-only change of release 1.5
# ----------------------------------------------------------------------------
#
# One pin a line: instance, pin, and the net that the pin is put on.
#   =INSTANCE/PIN   the net on that pin in the 1.4 base
#   +NAME           a net that the change adds
#   -               no net
#   NAME            a net of the 1.4 base, by name
# Every spare input not named here stays on its island's TIELO.

# ============================================================================
# ERROR_ANY from the ERROR flops' QN, in island 0
# ============================================================================

# error[0] | error[1]
u_regs.g_spare[0].u_spare.u_nand2_0  A   =u_regs.error[0]$_SDFF_PP0_/QN
u_regs.g_spare[0].u_spare.u_nand2_0  B   =u_regs.error[1]$_SDFF_PP0_/QN
u_regs.g_spare[0].u_spare.u_nand2_0  Y   +r15_error_01

# error[2] | error[3]
u_regs.g_spare[0].u_spare.u_nand2_1  A   =u_regs.error[2]$_SDFF_PP0_/QN
u_regs.g_spare[0].u_spare.u_nand2_1  B   =u_regs.error[3]$_SDFF_PP0_/QN
u_regs.g_spare[0].u_spare.u_nand2_1  Y   +r15_error_23

# error[3:0] == 0
u_regs.g_spare[0].u_spare.u_nor2_0   A   +r15_error_01
u_regs.g_spare[0].u_spare.u_nor2_0   B   +r15_error_23
u_regs.g_spare[0].u_spare.u_nor2_0   Y   +r15_error_none_03

# data_word != STATUS; _14631_ is data_word == STATUS in the base, found by
# simulation and proved over its 10 inputs by r15-decode
u_regs.g_spare[0].u_spare.u_inv_0    A   _14631_
u_regs.g_spare[0].u_spare.u_inv_0    Y   +r15_status_word_n

# (data_word == STATUS) & |error
u_regs.g_spare[0].u_spare.u_aoi22_0  A1  +r15_error_none_03
u_regs.g_spare[0].u_spare.u_aoi22_0  A2  =u_regs.error[4]$_SDFF_PP0_/QN
u_regs.g_spare[0].u_spare.u_aoi22_0  B1  +r15_status_word_n
u_regs.g_spare[0].u_spare.u_aoi22_0  B2  +r15_status_word_n
u_regs.g_spare[0].u_spare.u_aoi22_0  Y   +r15_status_error

# ============================================================================
# OR into the ahb_hrdata[4] driver, in island 1
# ============================================================================

# The read multiplexer's bit 4 (net of _43359_/Y) and data_read (the
# inverter after its QN) meet in an AOI22; output3538 is the port buffer
u_regs.g_spare[1].u_spare.u_aoi22_0  A1  =_43359_/Y
u_regs.g_spare[1].u_spare.u_aoi22_0  A2  =_43359_/Y
u_regs.g_spare[1].u_spare.u_aoi22_0  B1  =_43315_/Y
u_regs.g_spare[1].u_spare.u_aoi22_0  B2  +r15_status_error
u_regs.g_spare[1].u_spare.u_aoi22_0  Y   +r15_hrdata_4_n
u_regs.g_spare[1].u_spare.u_inv_0    A   +r15_hrdata_4_n
u_regs.g_spare[1].u_spare.u_inv_0    Y   +r15_hrdata_4
output3538                           A   +r15_hrdata_4

# ============================================================================
# REVISION 3: bit 8 from its TIELO to the TIEHI beside it
# ============================================================================

# The ties swap nets, so the TIELO keeps the unloaded net that the TIEHI had
u_regs.u_rev_id.g_bit[0].u_lo        L   =u_regs.u_rev_id.g_bit[0].u_hi/H
u_regs.u_rev_id.g_bit[0].u_hi        H   u_regs.revision[0]
