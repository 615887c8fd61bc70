# Synthesis script

set design $::env(DESIGN_NAME)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# Read the slow libraries, standard cells first since the first sets the units
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
    read_lef $lef
}

# Bar cells the flow cannot use
# Flops without a scan twin (DFFHQx4 and the like) would block the scan swap,
# and scan flops come in only at the swap after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIEHI) -low $::env(SYNTH_TIELO) -per_port

# Keep every register under its source name
# The sign-off RTL check pairs registers by name, so constant and equal ones
# must stay, and each must store its value, not the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read the design and its constraints
# Modules named in SYNTH_BLACKBOXES, such as a hardened block, stay boxes.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the inner stages for the equivalence check
# They guide its register pairing and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# Write the netlist and the figures
write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
