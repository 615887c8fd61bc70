# Timing ECO on the routed top

set out $::env(ECO_RESULTS)

# Read the routed top
# The crosstalk bound's scenes take the tile's models under the same bound
# in place of its own.
set bound_slow_libs [concat [lsearch -all -inline -not -glob $::env(ECO_SLOW_LIBS) */scu_tile_slow.lib] \
    $::env(XTALK_TILE_MODELS_DIR)/scu_tile_bound_slow.lib]
set bound_fast_libs [concat [lsearch -all -inline -not -glob $::env(ECO_FAST_LIBS) */scu_tile_fast.lib] \
    $::env(XTALK_TILE_MODELS_DIR)/scu_tile_bound_fast.lib]
foreach lib [lsort -unique [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS) $bound_slow_libs $bound_fast_libs]] {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed wires
# The kit has one set of extraction rules for every corner. Nets that the
# ECO adds or moves are estimated from placement until they are routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/eco_in.spef
read_spef -name routed $out/eco_in.spef

# Read the crosstalk bound's two views of the same wires
# Setup is bounded with every coupling capacitance counted twice, as if
# each neighbour switched against the net, and hold with none, as if each
# switched with it.
read_spef -name bound_late -coupling_reduction_factor 2 $out/eco_in.spef
read_spef -name bound_early -coupling_reduction_factor 0 $out/eco_in.spef
file delete $out/eco_in.spef

# Time both modes at both corners at once
# Each repair then keeps every mode and corner in view.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS) -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $::env(ECO_FAST_LIBS) -spef routed
    read_sdc $::env(ECO_[string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
}

# Time the bound in scenes of its own
# A scene takes one view of the wires for both sides, since a scene with
# one view for each side stopped the session with an internal error.
set bound_scenes 0
proc add_bound_scenes {} {
    set ::bound_scenes 1
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_bound_slow -mode $mode -liberty $::bound_slow_libs -spef bound_late
        define_scene ${mode}_bound_fast -mode $mode -liberty $::bound_fast_libs -spef bound_early
    }
    set_mode func
}

# Keep 45 ps in hand on the result outputs in the functional mode
# Flat timing counts their half period from the mean clock arrival over
# every register, most of them in the tiles, whose clock shares only the
# trunk with stop A's registers. It read these outputs 33 to 41 ps later
# than the top with its tile models does. The repairs below keep that much
# more on the outputs alone; sign-off's own constraints stay as they are.
# The inputs' hold is counted from the cluster's mean below.
set_mode func
set result_ports [get_ports {result_valid result_data[*] result_tag[*] result_block[*] result_mask[*]}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {333.33 + 45}] $result_ports

# Count the inputs' hold from the cluster's mean clock arrival
# Flat timing counts each input's minimum delay from the mean clock
# arrival over every register of the cluster, nine in ten of them inside
# the tiles, while this session's constraints count it from the mean over
# the top's own registers. In the 1.6 GHz grade's functional mode at FF the
# cluster's mean came 12.5 ps before the top's, so a scan input that kept
# 10.6 ps of hold here missed by 1.9 ps flat. In each mode, for each clock
# that reaches the tiles' clock pins, the cluster's mean at FF is counted
# with each tile's registers at its clock pin's arrival plus the tile's mean
# register latency, and where it comes before the top's reference, each
# input that starts on that clock takes the difference as its minimum
# delay from that reference. The ring's inputs keep their own, since the
# tile's ring registers arrive through a pin of their own.
proc tile_register_count {netlist} {
    set count 0
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(SDF|DFF)\w*_ASAP7_75t_\w+\s} $line]} {
            incr count
        }
    }
    close $file
    if {!$count} {
        error "ECO: no registers in $netlist"
    }
    return $count
}

proc clock_arrival_at {pin scene clock} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

set cluster_mean_holds {}
set tile_registers [tile_register_count $::env(ECO_TILE_NETLIST)]
set file [open $::env(TILE_MODELS)/scu_tile_latency_fast.txt]
set tile_latency [dict get [read $file] clk]
close $file
set tile_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tile_clock_pins [get_pins [$inst getName]/clk]
    }
}
set clock_ports {}
foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
}
foreach mode {func shift} {
    set_mode $mode
    set scene ${mode}_fast
    foreach clock [all_clocks] {
        set found [::clock_arrival::sinks [get_name $clock]]
        if {![dict exists $found $scene]} {
            continue
        }
        set pins [dict get $found $scene]
        set total [tcl::mathop::+ {*}[dict values $pins]]
        set count [dict size $pins]
        foreach pin $tile_clock_pins {
            set arrival [clock_arrival_at $pin $scene $clock]
            if {$arrival ne ""} {
                set total [expr {$total + $tile_registers * ($arrival + $tile_latency)}]
                incr count $tile_registers
            }
        }
        set reference [at_mean_arrival [get_name $clock]]
        if {[llength $reference] < 4 || $count == [dict size $pins]} {
            continue
        }
        set offset [expr {$total / $count - [dict get $pins [lindex $reference 3]]}]
        puts [format "ECO %s %s: the cluster's mean at FF lies %.1f ps from the top's reference" $mode \
            [get_name $clock] $offset]
        if {$offset >= 0} {
            continue
        }
        set ports {}
        foreach port [all_inputs] {
            if {[get_full_name $port] in $clock_ports} {
                continue
            }
            set path [lindex [find_timing_paths -from $port -path_delay min -scenes $scene] 0]
            if {$path eq "" || [get_name [get_property $path startpoint_clock]] ne [get_name $clock]} {
                continue
            }
            lappend ports $port
        }
        lappend cluster_mean_holds [list $mode [format %.2f $offset] $reference $ports [get_name $clock]]
    }
}
set_mode func

# The setup steps keep the top's own reference for the inputs' hold, and
# only the hold steps below count it from the cluster's mean. The setup
# repair mends the hold misses that it finds before it sizes, and takes
# back its whole round where that ends worse: with the cluster's mean in
# view, the 1.6 GHz grade's second round found the merge's head selects
# short of hold and kept no sizing.
proc count_hold_from_cluster_mean {} {
    foreach entry $::cluster_mean_holds {
        lassign $entry mode offset reference ports clock
        set_mode $mode
        foreach port $ports {
            set_input_delay -min $offset {*}$reference $port
        }
        puts "ECO [llength $ports] inputs on $clock count their hold from the cluster's mean"
    }
    set_mode func
}

proc worst {scene side} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc slack_line {label} {
    foreach mode {func shift} {
        puts [format "ECO %-18s %-5s setup %8.1f ps, hold %7.1f ps slow and %7.1f ps fast" $label $mode \
            [worst ${mode}_slow max] [worst ${mode}_slow min] [worst ${mode}_fast min]]
        if {$::bound_scenes} {
            puts [format "ECO %-18s %-5s bound setup %8.1f ps slow, hold %7.1f ps fast" $label $mode \
                [worst ${mode}_bound_slow max] [worst ${mode}_bound_fast min]]
        }
    }
}

# Standard cells, and the SLVT share among them
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
            || [string match TAPCELL* [$master getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc slvt_share {block} {
    set cells [logic_cells $block]
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    expr {100.0 * $slvt / [llength $cells]}
}

# Record each cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take out the fill, so that resized and new cells find room
set fill_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fill_masters [[$inst getMaster] getName]
    }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

slack_line "as routed"
puts [format "ECO SLVT share as routed %.1f%%" [slvt_share $block]]

# Give every switching port a buffer of its own
# Setup repair in the flow took some input buffers out, which leaves a port
# on logic. A buffer goes back beside each such pin, and the ports' nets are
# kept from the repairs below, so that hold repair puts its delay cells
# behind the buffer.
set port_buffer BUFx4_ASAP7_75t_SL
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare && [llength [$net getITerms]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
            -buffer_name [regsub -all {[][]} eco_port_[$bterm getName] _]
        puts "ECO port buffer on [$bterm getName]"
    }
    lappend port_nets [$bterm getNet]
}
foreach net $port_nets {
    $net setDoNotTouch 1
}

# Repair slew and load on the extracted wires
# A few pins that met their slew limit on the estimates of the flow's
# repairs went over it once routed, such as the test-mode select of a
# clock mux behind a long net, and sign-off's extraction read two pins 10%
# over that this session's own extraction had passed, so 15% is kept in
# hand.
# The test controls are constant under each mode's case analysis, so the
# repair would leave their nets alone, while sign-off reads their slew: the
# scan enable's 78 um net between two inverters towards the far tiles was
# 10% over. The controls are freed while the slews are repaired.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
repair_design -slew_margin 15
set_mode shift
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_mode func
set_case_analysis 0 [get_ports {test_mode scan_en}]
slack_line "after slew repair"

# Bring in the bound after the slew repair
# Slew limits are sign-off's, on the wires as extracted. With the bound's
# scenes in view, the repair buffered against slews of coupling counted
# twice and cost the bound 68 ps on the spine.
add_bound_scenes
slack_line "under the bound"

# Slack of one endpoint over every scene, and the endpoints that a cell
# drives, for the edits below that judge each change where it lands
set every_scene [lmap scene [sta::scenes] {$scene name}]
set delay_margin 2.0

proc pin_slack {pin side} {
    set worst 1e30
    foreach path [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -scenes $::every_scene] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc fanout_endpoints {inst} {
    set ends {}
    set front [list $inst]
    set seen [dict create]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            set out [output_iterm $cell]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$out getNet] getBTerms] {
                lappend ends [get_ports [$bterm getName]]
            }
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
                    lappend ends [sta::db_to_sta_pin $iterm]
                } elseif {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    if {[llength $front] || [llength $ends] > 64} {
        return {}
    }
    return $ends
}

proc holds_kept {pins before} {
    foreach pin $pins old $before {
        if {[pin_slack $pin min] < min($old, $::delay_margin)} {
            return 0
        }
    }
    return 1
}


# Buffer far input pins beside the pin
# Where the flow places an input's buffer far inside, by the logic it
# feeds, the port's long wire is driven from outside the block. The bound
# counts that wire's coupling twice at SS and not at all at FF, so the
# wire is slow for setup and fast for hold at once: result_ready's 77 um
# took 75 ps at SS against 20 at FF into the merge's head selects. An input
# pin whose buffer stands more than 50 um away and whose paths keep less
# than 50 ps of setup in some scene gets a buffer beside it, of the size
# below that leaves those paths the most setup, so that the long wire is
# driven from inside. It stands only if that setup gains; the hold that it
# costs, a quarter or less of what it gains, is mended below with the
# rest.
proc worst_from {port} {
    set worst 1e30
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -scenes $::every_scene] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set pin_buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
        || [llength [$net getITerms]] != 1} {
        continue
    }
    set load [lindex [$net getITerms] 0]
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [[$load getInst] getLocation] load_x load_y
    set far [expr {abs([ord::dbu_to_microns $load_x] - $x) + abs([ord::dbu_to_microns $load_y] - $y)}]
    set port [get_ports [$bterm getName]]
    if {$far <= 50} {
        continue
    }
    set setup_before [worst_from $port]
    if {$setup_before >= 50} {
        continue
    }
    set name [regsub -all {[][]} eco_pin_[$bterm getName] _]
    $net setDoNotTouch 0
    set made [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst $made]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst $made]
    }
    set best [$inst getMaster]
    set best_setup [worst_from $port]
    foreach cell {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set setup [worst_from $port]
        if {$setup > $best_setup} {
            set best [$inst getMaster]
            set best_setup $setup
        }
    }
    $inst swapMaster $best
    if {$best_setup > $setup_before + 0.5} {
        incr pin_buffered
        puts [format "ECO %s beside pin %s, %.0f um from its buffer: setup %.1f to %.1f ps" [$best getName] \
            [$bterm getName] $far $setup_before $best_setup]
    } else {
        set inst_name [$inst getName]
        remove_buffers [list $inst_name]
        if {[$block findInst $inst_name] ne "NULL"} {
            error "ECO could not take out $inst_name beside pin [$bterm getName]"
        }
        puts [format "ECO no buffer helps pin %s: setup %.1f ps" [$bterm getName] $setup_before]
    }
    [$bterm getNet] setDoNotTouch 1
}
slack_line "after $pin_buffered pin buffers"

# Repair setup by sizing alone
# Only resized cells move, so that the rest of the routing stands. With
# buffering allowed, the repair timed its new wires worse than the routed
# ones it replaced and took itself back.
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_remap
slack_line "after setup repair"

# Size up the cells on paths that miss setup under the bound
# The long nets of the spine's buses couple for about three quarters of
# their capacitance, so counted twice it cost the ingress copies to stop B
# and the tiles up to 240 ps. The repair above takes back every such
# sizing as too dear in area, so each cell on a failing path tries its
# larger sizes and the SLVT twins of those, up to x12, and keeps the one
# that leaves the most slack at its own output and at the drivers of its
# inputs. The register at the end of each such path tries the same, since
# the SLVT twin's shorter setup time gained 4 to 13 ps at the ingress
# valid's registers in the merge and the distributor, where every cell
# ahead was already sized. Hold is repaired afterwards.
proc drive_steps {master} {
    if {![regexp {^([A-Z0-9]+?)x(\d+)f?_ASAP7_75t_(\w+)$} [$master getName] -> kind size vt]} {
        return {}
    }
    set steps {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_(\\w+)\$" [$other getName] -> other_size other_vt]
                && $other_size <= 12 && ($other_vt eq $vt && $other_size > $size
                    || $other_vt eq "SL" && $vt ne "SL" && $other_size >= $size)} {
                lappend steps [list $other_size $other]
            }
        }
    }
    lmap step [lsort -integer -index 0 $steps] {lindex $step 1}
}

proc stage_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $driver] slack_max])}]
                }
            }
        } else {
            set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
        }
    }
    return $worst
}

# A faster cell speeds the early paths through it too. In the second round
# the sizing left 0.7 ps of hold at FF, and the hold repair's 57 pads then
# cost 7 ps of setup on the same paths, so a size stands only while the
# cell's pins keep 2 ps of hold in every scene, or what they had.
proc stage_hold {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $iterm] slack_min])}]
        }
    }
    return $worst
}

set bound_sized {}
for {set round 1} {$round <= 4} {incr round} {
    set stages {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && $inst ni $stages} {
                lappend stages $inst
            }
        }
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            set inst [sta::sta_to_db_inst [$end instance]]
            if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && $inst ni $stages} {
                lappend stages $inst
            }
        }
    }
    if {![llength $stages]} {
        break
    }
    foreach inst $stages {
        set own [$inst getMaster]
        set best $own
        set best_slack [stage_slack $inst]
        if {$best_slack >= 0} {
            continue
        }
        set hold_floor [expr {min([stage_hold $inst], 2.0)}]
        foreach step [drive_steps $own] {
            $inst swapMaster $step
            set slack [stage_slack $inst]
            if {$slack > $best_slack + 0.5 && [stage_hold $inst] >= $hold_floor} {
                set best $step
                set best_slack $slack
            }
        }
        $inst swapMaster $best
        if {$best ne $own && $inst ni $bound_sized} {
            lappend bound_sized $inst
        }
    }
    puts "ECO bound sizing round $round: [llength $stages] cells on failing paths, [llength $bound_sized] sized"
}
slack_line "after bound sizing"

# Buffer the tile outputs of paths that still miss setup under the bound
# A tile drives each output port from a BUFx2 of its own. Where the top's
# first cell stands tens of microns from the pin, that buffer drives the
# long wire, whose coupling the bound counts twice, and sizing the top's
# cells cannot speed it: a bitmap output of tile 4 into stop B drove
# 26 fF and missed by 20 ps with every cell on it sized. Each such output
# gets a buffer beside its pin, which then drives the wire, of the size
# below that leaves the endpoint the most setup. It stands only if the
# endpoint gains setup and every endpoint behind the pin keeps 2 ps of hold
# in every scene, or what it had if that was less.
set pin_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tile_buffered 0
set late_names [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -scenes $every_scene] {get_full_name [get_property $path endpoint]}]
foreach end_name $late_names {
    set end [get_pins -quiet $end_name]
    if {![llength $end]} {
        set end [get_ports $end_name]
    }
    set path [lindex [find_timing_paths -to $end -path_delay max -group_path_count 1 -sort_by_slack \
        -scenes $every_scene] 0]
    if {$path eq ""} {
        continue
    }
    set source {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
            && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set source $pin
        }
    }
    if {$source eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $source]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
        continue
    }
    set setup_before [pin_slack $end max]
    if {$setup_before >= 0} {
        continue
    }
    set box [$iterm getBBox]
    set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [sta::db_to_sta_pin $load]
        }
    }
    set ends {}
    foreach load $loads {
        lappend ends {*}[fanout_endpoints [sta::sta_to_db_inst [$load instance]]]
    }
    if {![llength $ends]} {
        continue
    }
    set holds [lmap end_pin $ends {pin_slack $end_pin min}]
    set name eco_tile_out_$tile_buffered
    set best {}
    set best_setup [expr {$setup_before + 0.5}]
    foreach cell $pin_buffers {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $place -buffer_name $name \
            -net_name ${name}_net]
        set setup [pin_slack $end max]
        if {$setup > $best_setup && [holds_kept $ends $holds]} {
            set best $cell
            set best_setup $setup
        }
        remove_buffers [list $buffer]
    }
    if {$best eq ""} {
        puts [format "ECO no buffer helps %s ahead of %s: setup %.1f ps" [get_full_name $source] \
            [get_full_name $end] $setup_before]
        continue
    }
    insert_buffer -buffer_cell $best -load_pins $loads -location $place -buffer_name $name -net_name ${name}_net
    incr tile_buffered
    puts [format "ECO %s beside %s ahead of %s: setup %.1f to %.1f ps" $best [get_full_name $source] \
        [get_full_name $end] $setup_before [pin_slack $end max]]
}
slack_line "after $tile_buffered tile output buffers"

# Space out the long nets that still miss the bound, in the first round
# What sizing leaves is delay in the wires themselves, such as the ingress
# pins' 120 um nets to their input buffers. Each net of a failing path with
# more than 30 um of wire gets three times the spacing on every layer,
# which took the coupling of the first such nets from 50 to 70% of their
# capacitance down to 9 to 24%, and is routed again below. The new routes
# move their neighbours too, which only a later round times: spaced in
# the last round, they cost flat timing a result output (-1.2 ps), and
# spaced in the second of three rounds, they cost the third 11 ps of
# normal setup as routed. So the rule is created and given out in the
# first round alone, and the nets keep it after. Port nets are left alone:
# they end among the west pins two tracks apart, where the wider rule sent
# result_data[307] round on M2 and M3, 34 um further, and cost it 33 ps in
# normal timing.
set first_round [expr {[$block findNonDefaultRule xtalk_space] eq "NULL"}]
if {$first_round} {
    create_ndr -name xtalk_space -spacing *3
}
set spacing_rule [$block findNonDefaultRule xtalk_space]
set spaced {}

proc space_long_nets {path} {
    set count 0
    foreach point [get_property $path points] {
        set sta_net [get_nets -quiet -of_objects [get_property $point pin]]
        if {![llength $sta_net]} {
            continue
        }
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"
            || [llength [$net getBTerms]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [ord::dbu_to_microns [$wire getLength]] > 30} {
            $net setNonDefaultRule $::spacing_rule
            lappend ::spaced [$net getName]
            incr count
        }
    }
    return $count
}

if {$first_round} {
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        space_long_nets $path
    }
}
puts "ECO [llength $spaced] long nets of failing paths spaced out"


# Mend the hold misses that the repair leaves, one delay cell at a time
# The repair gives up where a delay cell would cost the same pin its setup
# under the bound. At the ingress pins into the distributor's data register
# a BUFx2 input buffer drives a long wire, which the bound reads with its
# coupling twice for setup and without it for hold, so a delay cell there
# costs about 2.5 times more setup at SS than it gains hold at FF. Each
# missed pin gets one delay cell of its own ahead of it, from the shortest
# up. Where none fits, the cells on the pin's latest path first take larger
# sizes of their own threshold voltage, which speeds the late path on the
# coupled wire far more than the early one, and the delay cells are tried
# again. A cell stays only if the pin keeps 2 ps of hold and of setup in
# every scene, the bound's too. Where still none fits in the first round,
# the long nets of that path are spaced out as above, so that the second
# round finds more setup on the pin and no less hold.
proc try_delay_cells {pin name} {
    foreach cell $::delay_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net]
        set hold [pin_slack $pin min]
        set setup [pin_slack $pin max]
        if {$hold >= $::delay_margin && $setup >= $::delay_margin} {
            return [list $cell $hold $setup]
        }
        remove_buffers [list $buffer]
    }
    return {}
}

# Where no delay cell fits ahead of the pin, one may fit further up its
# earliest path, on the input of a cell whose other inputs carry the late
# paths. result_ready reaches each head select of the merge twice, through
# the take signal into one input of its AND-OR cell and through the
# inverted take into another, and the latest path takes the second, so a
# delay cell on the first input leaves the pin's setup alone. The pins of
# the earliest path are tried from the endpoint back, and a cell stands
# only if the missed pin keeps 2 ps of hold and every endpoint that the
# delayed cell drives keeps 2 ps of setup in every scene, or what it had
# if that was less.
proc try_branch_delay_cells {end_pin name} {
    set path [lindex [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -sort_by_slack \
        -scenes $::every_scene] 0]
    if {$path eq ""} {
        return {}
    }
    set end_name [get_full_name $end_pin]
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
            || [get_full_name $pin] eq $end_name} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set ends [fanout_endpoints $inst]
        if {![llength $ends]} {
            continue
        }
        set setups [lmap end $ends {pin_slack $end max}]
        foreach cell $::delay_cells {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net]
            set hold [pin_slack $end_pin min]
            set kept 1
            foreach end $ends before $setups {
                if {[pin_slack $end max] < min($before, $::delay_margin)} {
                    set kept 0
                    break
                }
            }
            if {$hold >= $::delay_margin && $kept} {
                return [list $cell [get_full_name $pin] $hold [pin_slack $end_pin max]]
            }
            remove_buffers [list $buffer]
            if {!$kept} {
                break
            }
        }
    }
    return {}
}

proc speed_up_latest_path {pin} {
    set sized {}
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -sort_by_slack \
        -scenes $::every_scene] 0]
    foreach point [get_property $path points] {
        set stage_pin [get_property $point pin]
        if {[get_property $stage_pin direction] ne "output" || [get_property $stage_pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$stage_pin instance]]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            continue
        }
        set own [$inst getMaster]
        set vt [lindex [split [$own getName] _] end]
        set best $own
        set best_slack [pin_slack $pin max]
        set stage_floor [expr {min([stage_slack $inst] - 0.5, 0.0)}]
        foreach step [drive_steps $own] {
            if {[lindex [split [$step getName] _] end] ne $vt} {
                continue
            }
            $inst swapMaster $step
            set slack [pin_slack $pin max]
            if {$slack > $best_slack + 0.5 && [stage_slack $inst] >= $stage_floor} {
                set best $step
                set best_slack $slack
            }
        }
        $inst swapMaster $best
        if {$best ne $own} {
            lappend sized [list $inst $own]
        }
    }
    return $sized
}

set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# One pass over the pins that miss hold
# Before the repair, a pass takes only the delay cells that fit as they
# stand, so that pins whose early and late paths part take a cell on the
# early branch before the repair pads a net that both branches share, such
# as the output of result_ready's buffer, which costs the late branch its
# setup under the bound. The pass after the repair also sizes the latest
# path and spaces its long nets where no cell fits.
set mended 0
set path_sized 0
proc mend_hold_pins {after_repair} {
    # The endpoints are taken by name and found again in turn, since each
    # edit leaves the paths found before it stale.
    set names [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1 \
            -scenes $::every_scene] {get_full_name [get_property $path endpoint]}]
    foreach pin_name $names {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            set pin [get_ports $pin_name]
        }
        if {[pin_slack $pin min] >= 0} {
            continue
        }
        set fit [try_delay_cells $pin eco_hold_$::mended]
        if {![llength $fit]} {
            set branch [try_branch_delay_cells $pin eco_hold_$::mended]
            if {[llength $branch]} {
                lassign $branch cell branch_pin hold setup
                puts [format "ECO delay cell %s ahead of %s for %s: hold %.1f ps, setup %.1f ps" $cell $branch_pin \
                    $pin_name $hold $setup]
                incr ::mended
                continue
            }
        }
        if {![llength $fit] && $after_repair} {
            set sized [speed_up_latest_path $pin]
            set fit [try_delay_cells $pin eco_hold_$::mended]
            if {[llength $fit]} {
                incr ::path_sized [llength $sized]
            } else {
                foreach change [lreverse $sized] {
                    [lindex $change 0] swapMaster [lindex $change 1]
                }
            }
        }
        if {[llength $fit]} {
            lassign $fit cell hold setup
            puts [format "ECO delay cell %s ahead of %s: hold %.1f ps, setup %.1f ps" $cell $pin_name $hold $setup]
            incr ::mended
        } elseif {$after_repair} {
            puts [format "ECO no delay cell fits ahead of %s: hold %.1f ps, setup %.1f ps" $pin_name \
                [pin_slack $pin min] [pin_slack $pin max]]
            if {$::first_round} {
                set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -sort_by_slack \
                    -scenes $::every_scene] 0]
                puts "ECO [space_long_nets $path] long nets on its latest path spaced out"
            }
        }
    }
}

count_hold_from_cluster_mean
slack_line "on the cluster's mean"
mend_hold_pins 0
slack_line "after $mended delay cells ahead of the repair"

# Repair hold in both modes
# The shift constraints time the scan ports against their group's phase,
# which the flow's own constraints relax, so the flow leaves these to here.
# The repair pads every endpoint within its margin in the bound's FF scenes
# too. With 5 ps it took normal setup from +3.4 to -3.7 ps and the bound's
# from -9.2 to -15.8 ps in the second round, so 2 ps is kept in hand.
repair_timing -hold -hold_margin 2 -skip_cell_moves
slack_line "after hold repair"

mend_hold_pins 1
puts "ECO $path_sized cells sized on the latest paths of delayed pins"
slack_line "after $mended delay cells"

# Give back delay on paths that miss setup
# Hold repair pads endpoints that meet hold only narrowly, and a port's own
# buffer can end as a delay cell. On result_ready's paths into the merge,
# two such cells cost 74 ps at SS while the same endpoints kept 20 to 30 ps
# of hold at FF. Each pad or delay cell on a path that misses setup in any
# scene is taken out if hold repair added it, or else takes a plain buffer. A
# change stands only if the path's endpoint gains setup and every endpoint
# that the cell drives keeps 2 ps of hold in every scene, or what it had
# if that was less.
# Each endpoint's path is found again when its turn comes, since a cell
# taken out for one endpoint leaves the paths found before it stale.
set plain_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set given_back 0
set rejoined {}
set late_ends [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -scenes $every_scene] {get_property $path endpoint}]
foreach end $late_ends {
    set path [lindex [find_timing_paths -to $end -path_delay max -group_path_count 1 -sort_by_slack \
        -scenes $every_scene] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
        continue
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        set name [$inst getName]
        set padding [regexp {^(hold|eco_hold)} $name]
        if {!$padding && ![string match HB* [$master getName]] || [$inst isDoNotTouch]
            || ![regexp {^(HB|BUF)} [$master getName]]} {
            continue
        }
        set ends [fanout_endpoints $inst]
        if {![llength $ends]} {
            continue
        }
        set holds [lmap end_pin $ends {pin_slack $end_pin min}]
        set setup_before [pin_slack $end max]

        # Take out a pad that hold repair added
        # A pad on a net that may not be changed, such as a scan input's
        # port net, could not be put back if taking it out cost hold, so it
        # stays.
        if {$padding} {
            set fixed 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
                    set fixed 1
                }
            }
            if {$fixed} {
                puts "ECO kept $name: its input net may not be changed"
                continue
            }
            set loads {}
            foreach iterm [[[output_iterm $inst] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            set place [$inst getLocation]
            if {[catch {remove_buffers [list $name]} message]} {
                puts "ECO kept $name: $message"
                continue
            }
            set setup_after [pin_slack $end max]
            if {$setup_after > $setup_before + 0.5 && [holds_kept $ends $holds]} {
                lappend rejoined [[[lindex $loads 0] getNet] getName]
                incr given_back
                puts [format "ECO took out %s ahead of %s: setup %.1f to %.1f ps" $name \
                    [get_full_name $end] $setup_before $setup_after]
                continue
            }
            set made [insert_buffer -buffer_cell [$master getName] -buffer_name $name -net_name ${name}_net \
                -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}]]
            set inst [[ord::get_db_block] findInst $made]
            if {$inst eq "NULL"} {
                set inst [sta::sta_to_db_inst $made]
            }
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            lappend rejoined [[[lindex $loads 0] getNet] getName] [[[output_iterm $inst] getNet] getName]
        }

        # Or give it a plain buffer
        if {$master eq $plain_buffer} {
            continue
        }
        $inst swapMaster $plain_buffer
        set setup_after [pin_slack $end max]
        if {$setup_after > $setup_before + 0.5 && [holds_kept $ends $holds]} {
            incr given_back
            puts [format "ECO plain buffer for %s ahead of %s: setup %.1f to %.1f ps" $name \
                [get_full_name $end] $setup_before $setup_after]
        } else {
            $inst swapMaster $master
        }
    }
}
slack_line "after $given_back delay cells given back"

# Swap SLVT cells back to LVT where the slack allows
# The repair's own power recovery changed no cell here. Each SLVT cell
# outside the clock network takes its LVT twin, which has the same size and
# pins, from the most slack down. A swap stands only while every pin of the
# cell keeps 40 ps of setup slack in both modes at the slow corner. With
# 15 ps, sign-off read a path from stop A to stop B at -8 ps that this
# session gave +21 ps, mostly on stop A's clock leg, whose long wires its
# extraction reads faster. Hold is read again after the swaps.
proc cell_setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set pin [sta::db_to_sta_pin $iterm]
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    return $worst
}
set vt_keep 40.0
set candidates {}
foreach inst [logic_cells $block] {
    set name [[$inst getMaster] getName]
    if {![string match *_SL $name] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$twin eq "NULL" || $clock} {
        continue
    }
    lappend candidates [list $inst $twin [cell_setup_slack $inst]]
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst twin
    if {[cell_setup_slack $inst] < $vt_keep} {
        continue
    }
    set own [$inst getMaster]
    $inst swapMaster $twin
    if {[cell_setup_slack $inst] < $vt_keep} {
        $inst swapMaster $own
    } else {
        incr swapped
    }
}
puts "ECO $swapped of [llength $candidates] SLVT cells swapped to LVT"

slack_line "after recovery"
puts [format "ECO SLVT share after the round %.1f%%" [slvt_share $block]]

foreach net $port_nets {
    $net setDoNotTouch 0
}

# Find what changed
set moved {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    }
}
puts "ECO [llength $added] cells added, [llength $moved] cells resized or swapped"

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net on a cell that moved or is new
set touched [dict create]
foreach inst [concat $added $moved] {
    set name [$inst getName]
    set placed [$inst getLocation]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq $placed} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $spaced {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach name $rejoined {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/eco_drc.rpt -verbose 1

# Fill and connect again
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
puts "ECO written to $::env(ECO_OUT)"
