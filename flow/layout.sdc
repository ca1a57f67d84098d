# ----------------------------------------------------------------------------
# layout.sdc : functional constraints for repair after the clock tree
# ----------------------------------------------------------------------------

# Scan enable left free so that the shift paths into the scan inputs get
# hold repair in the same session as the functional paths
set ::sgpm_free_test_pins 1
source [file join [file dirname [info script]] .. constraints sgpm_func.sdc]

# test_mode only selects the reset source, and each sign-off mode holds it.
# It is held at 0 here, or its port delay would time every reset pin.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held in each sign-off mode as well; its own paths are not
# repaired, only the scan paths that it opens.
set_false_path -from [get_ports scan_en]
