# Cell count by unit

set design $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

# Read the libraries and the design as the synthesis script does
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIEHI) -low $::env(SYNTH_TIELO) -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Keep every module, and let the logic cross their borders
# With -across the netlist comes out as the flat one does, and its cells are
# then grouped into the modules they came from.
set_keep_hierarchy -all -across

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

# Write the count of each module
report_cell_usage > $::env(UNITS_REPORT)
report_results >> $::env(UNITS_REPORT)
