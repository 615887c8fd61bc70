# Port timing of the top from its model or its netlist

set corner $::env(CORNER)
set out $::env(OUT)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Link the top as a model in a shell, or as its netlist with its extraction
# The shell repeats the netlist's ports and declarations, so the constraints
# find the same ports either way.
if {$::env(VIEW) eq "model"} {
    read_liberty $::env(MODEL)
    set file [open $::env(NETLIST)]
    set text [read $file]
    close $file
    if {![regexp {module scu_top\s*\((.*?)\);(.*?)\n\s*(wire|[A-Za-z_0-9]+\s+[\\A-Za-z_])} $text -> ports body]} {
        fail "$::env(NETLIST): no module header of scu_top"
    }
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $body]
    set names [lmap name [split $ports ,] {string trim $name}]
    set shell $out.shell.v
    set file [open $shell w]
    puts $file "module scu_top_shell ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "scu_top u_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design scu_top_shell
    puts "Model: $::env(MODEL) in a shell of [llength $names] ports"
} else {
    read_verilog $::env(NETLIST)
    link_design scu_top
    read_spef $::env(SPEF)
    puts "Netlist: $::env(NETLIST) with $::env(SPEF)"
}

# Keep the port constraints of functional mode
# Both views take the same lines: clocks, uncertainty, derates, the test
# controls held, drivers and loads, the port budgets and the resets' bounds.
# Every budget counts from the clock edge at the port, because the model
# has no registers whose mean clock arrival could be taken.
proc at_mean_arrival {clock} {
    list -clock $clock
}
#
# A grade's file sets the core clock and reads the released grade's file,
# whose lines are then taken in its place. The clock's block and the
# budgets derived from it are kept whole.
set keep {^(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load|set_input_delay|set_output_delay)\s}
proc keep_lines {sdc} {
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_block 0
    foreach line $lines {
        if {$in_block} {
            lappend kept $line
            if {$line eq "\}"} {
                set in_block 0
            }
        } elseif {[regexp {^source .*\] ([A-Za-z0-9_]+\.sdc)\]$} $line -> base]} {
            lappend kept {*}[keep_lines [file join [file dirname $sdc] $base]]
        } elseif {[regexp {^if \{!\[info exists core_clock_mhz\]\} \{$} $line]} {
            lappend kept $line
            set in_block 1
        } elseif {[regexp $::keep $line]
            || [regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$} $line]
            || [regexp {^set (core|ring|ingress_in|result_out|ring_in|ring_out) \[} $line]
            || [regexp {^set (core_clock_mhz|core_period|ingress_budget|result_budget) } $line]
            || [regexp {^(set_max_delay|set_false_path -hold) .*-from \[get_ports [a-z_]+\]} $line]} {
            lappend kept $line
        }
    }
    return $kept
}
set kept [keep_lines $::env(SDC)]
set sdc $out.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Constraints: [llength $kept] lines of $::env(SDC)"

# Report the worst path of each port group, setup and hold
set groups {
    ingress_in   {-from {ingress_valid ingress_data[*]}}
    ingress_out  {-to {ingress_ready}}
    result_in    {-from {result_ready}}
    result_out   {-to {result_valid result_data[*] result_tag[*] result_block[*] result_mask[*]}}
    ring_in      {-from {ring_in_valid ring_in_flit[*]}}
    ring_out     {-to {ring_out_valid ring_out_flit[*]}}
    resets       {-from {rst_n ring_rst_n}}
    scan_in      {-from {scan_in[*]}}
    scan_out     {-to {scan_out[*] scan_clk_out}}
}
set report [open $out w]
foreach {group selection} $groups {
    lassign $selection side ports
    foreach delay {max min} {
        set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slack "-"
        set endpoint "-"
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set slack [format %.1f [get_property $path slack]]
            set endpoint [get_full_name [get_property $path [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]]
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $report "$::env(VIEW) $corner $group $check $slack $endpoint"
        puts "Port $::env(VIEW) $corner $group $check $slack $endpoint"
    }
}
close $report
