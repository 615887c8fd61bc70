# scu_top constraints for the layout flow

# Take the functional constraints, then free the test controls, so that the
# scan paths between registers are timed and repaired as well
source [file join [file dirname [info script]] scu_top_func.sdc]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
