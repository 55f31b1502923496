# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean register latency, which exists only now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_report [file join $::env(REPORTS_DIR) 4_clock_tree.rpt]
set ::clock_report_lines {}
set ::ps 1e-12

proc note {line} {
    puts $line
    lappend ::clock_report_lines $line
}

# Latency of the active edge at a clock pin, at each corner, as sign-off takes it.
proc pin_latency {pin clock} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        error "cts: no $clock latency at [get_full_name $pin]"
    }
    return [dict get $found $clock]
}

# Register latencies of both clocks, {clock {pin {corner seconds}}}, and their means.
proc measure_registers {} {
    set ::latency {}
    set ::mean {}
    foreach clock {core_clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $pins]} {
            error "cts: $clock reaches no register through a propagated tree"
        }
        dict set ::latency $clock $pins
        dict set ::mean $clock $means
    }
    set ::corners [lsort [dict keys [dict get $::mean core_clk]]]
}

proc report_tree {stage} {
    note "CLOCK TREE ($stage)"
    note [format "%-9s %-5s %6s %9s %9s %9s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
    dict for {clock pins} $::latency {
        foreach corner $::corners {
            set times {}
            dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            note [format "%-9s %-5s %6d %9.1f %9.1f %9.1f %8.1f" $clock $corner [llength $times] \
                [expr {$low / $::ps}] [expr {[dict get $::mean $clock $corner] / $::ps}] \
                [expr {$high / $::ps}] [expr {($high - $low) / $::ps}]]
        }
    }
}

source [file join $::env(FLOW_SCRIPTS) port_registers.tcl]

# TREE AS BUILT
measure_registers
report_tree "built"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1

# PORT REGISTERS
# Sign-off holds every register on a port path within 44.45 ps of the mean arrival at each corner.
# Any port register more than PORT_MOVE_PS off it moves to a nearby leaf.
set moved [move_port_registers [dict get $::latency core_clk] [dict get $::mean core_clk] $::env(PORT_MOVE_PS) cts]
note "cts: $moved port registers moved to another leaf"
if {$moved} {
    estimate_parasitics -placement
    measure_registers
}
report_tree "port registers placed"

# SRAM TAPS
# Each SRAM is clocked through a chain of buffers from a net on the path between the root and
# the tree buffer nearest to the macro. The tap and the chain's length are chosen so that the
# macro sees the clock SRAM_LEAD_SLOW ahead of the earliest register that drives it at the slow
# corner and at least SRAM_LEAD_FAST_MIN ahead at the fast one. Estimating the parasitics takes
# 10 s here, so all ten chains are measured and changed together.
set slow [lindex [lsort -real -decreasing -index 1 [lmap corner $::corners {
    list $corner [dict get $::mean core_clk $corner]}]] 0 0]
set fast [lindex [lsearch -all -inline -not $::corners $slow] 0]
set lead_slow [expr {$::env(SRAM_LEAD_SLOW) * $::ps}]
set lead_fast_min [expr {$::env(SRAM_LEAD_FAST_MIN) * $::ps}]
set block [ord::get_db_block]

# earliest register that drives each SRAM, {corner seconds}
proc earliest_driver {sram_name} {
    set registers {}
    dict for {pin corners} [dict get $::latency core_clk] {
        dict set registers [get_full_name [$pin instance]] $corners
    }
    set inputs [get_pins -of_objects [sta::find_instance $sram_name] -filter "direction == input"]
    set earliest {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set name [get_full_name [$start instance]]
        if {![dict exists $registers $name]} continue
        dict for {corner time} [dict get $registers $name] {
            if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
                dict set earliest $corner $time
            }
        }
    }
    if {![dict size $earliest]} { error "cts: no register drives $sram_name" }
    return $earliest
}

set tree_buffers {}
foreach net [$block getNets] {
    if {![string match clknet_*core_clk* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend tree_buffers [$driver getInst] }
}
puts "cts: [llength $tree_buffers] core_clk tree buffers"

set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::drive_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stage_delay [expr {15 * $::ps}]

# Rebuild chain INDEX with LENGTH stages from net TAP: delay stages first, a BUFx4 last.
proc build_chain {index tap length} {
    upvar #0 chains chains
    set block [ord::get_db_block]
    set chain [dict get $chains $index]
    foreach inst [dict get $chain stages] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [$net getName] ne "sram_clock_${index}_in"} { odb::dbNet_destroy $net }
    }
    lassign [[[$tap getFirstOutput] getInst] getLocation] x y
    set from $tap
    set stages {}
    for {set stage 0} {$stage < $length} {incr stage} {
        set last [expr {$stage == $length - 1}]
        set master [expr {$last ? $::drive_master : $::delay_master}]
        set inst [odb::dbInst_create $block $master "sram_clock_delay_${index}_$stage"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $from
        if {$last} {
            set from [$block findNet "sram_clock_${index}_in"]
        } else {
            set from [odb::dbNet_create $block "sram_clock_${index}_$stage"]
            $from setSigType CLOCK
        }
        [$inst findITerm Y] connect $from
        lappend stages $inst
    }
    dict set chains $index stages $stages
    dict set chains $index length $length
    dict set chains $index tap $tap
}

set ::chains {}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry sram_name old_net
    set sram [$block findInst $sram_name]
    set clock_iterm [$sram findITerm clk]

    # buffer beside the pin, on the side the pins face
    set pin_box [$clock_iterm getBBox]
    set macro_box [$sram getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - 3000}]
    } else {
        set x [expr {[$macro_box xMax] + 2000}]
    }
    set buffer [odb::dbInst_create $block $::drive_master "sram_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_iterm connect $sram_net
    set input_net [odb::dbNet_create $block "sram_clock_${index}_in"]
    $input_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net

    # nearest tree buffer, then the nets from its output up to the root's first buffer
    set nearest {}
    foreach inst $tree_buffers {
        lassign [$inst getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
    }
    set inst [lindex $nearest 1]
    set taps [list [[$inst findITerm Y] getNet]]
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend taps $net
        set inst [$driver getInst]
    }
    set earliest [earliest_driver $sram_name]

    # arrival at the slow corner at the output of each tap's driver
    set arrivals {}
    foreach net $taps {
        set driver [$net getFirstOutput]
        set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        lappend arrivals [dict get [pin_latency $driver_pin core_clk] $slow]
    }

    # latest tap that leaves 60 ps for the chain's wire and last two buffers
    set wanted [expr {[dict get $earliest $slow] - $lead_slow}]
    set level [expr {[llength $taps] - 1}]
    for {set candidate 0} {$candidate < [llength $taps]} {incr candidate} {
        if {[lindex $arrivals $candidate] <= $wanted - 60 * $::ps} {
            set level $candidate
            break
        }
    }
    set spare [expr {$wanted - 60 * $::ps - [lindex $arrivals $level]}]
    set length [expr {1 + max(0, int(round($spare / $stage_delay)))}]
    dict set ::chains $index [dict create sram $sram_name taps $taps arrivals $arrivals level $level \
        earliest $earliest stages {} length 0 tap {} step $stage_delay history {}]
    build_chain $index [lindex $taps $level] $length
    incr index
}

# Each round measures every chain and sets its length from the delay per stage seen at the last
# change. A chain starts beside its tap's driver and drives its own wire to the macro. Its first
# stage still loads the tap, so a change can move the other chains on that tap by a few ps.
set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {index chain} $::chains {
        dict with chain {}
        set latency [pin_latency [sta::find_pin "$sram/clk"] core_clk]
        set lead [expr {[dict get $earliest $slow] - [dict get $latency $slow]}]
        set lead_fast [expr {[dict get $earliest $fast] - [dict get $latency $fast]}]
        puts [format "cts: round %d %s from %s through %d stages, lead %.1f ps slow, %.1f ps fast" \
            $round $sram [$tap getName] $length [expr {$lead / $::ps}] [expr {$lead_fast / $::ps}]]
        if {[llength $history]} {
            lassign $history last_length last_lead
            if {$last_length != $length} {
                set step [expr {max(5 * $::ps, ($last_lead - $lead) / ($length - $last_length))}]
                dict set ::chains $index step $step
            }
        }
        dict set ::chains $index history [list $length $lead]

        # The fast-corner lead is the hold requirement and wins. A slow lead above the target only
        # costs write-side setup slack, so a chain is lengthened only while the fast lead allows.
        set tolerance [expr {max($step / 2, 8 * $::ps)}]
        set short [expr {$lead_fast < $lead_fast_min || $lead < $lead_slow - $tolerance}]
        set long [expr {$lead > $lead_slow + $tolerance}]
        if {!$short && !$long} continue
        if {$round == $rounds} continue
        set change [expr {int(round(($lead - $lead_slow) / $step))}]
        if {$short} {
            set change [expr {min($change, -1)}]
        } else {
            set fast_room [expr {($lead_fast - $lead_fast_min) / ($step * $lead_fast / $lead)}]
            set change [expr {min($change, int(floor($fast_room)))}]
            if {$change < 1} continue
        }
        set new_length [expr {$length + $change}]
        set new_level $level
        if {$new_length < 1} {
            if {$level == [llength $taps] - 1} continue
            incr new_level
            dict set ::chains $index level $new_level
            dict set ::chains $index history {}
            set new_length 1
        }
        if {$new_length == $length && $new_level == $level} continue
        build_chain $index [lindex $taps $new_level] $new_length
        incr changed
    }
    if {!$changed} break
}
set ::sram_taps {}
dict for {index chain} $::chains {
    dict set ::sram_taps [dict get $chain sram] [[dict get $chain tap] getName]
}
global_connect
estimate_parasitics -placement

# Lead of each SRAM over the mean register latency and over the earliest register that drives
# one of its inputs.
proc report_leads {stage} {
    note "SRAM CLOCK LEADS ($stage)"
    note [format "%-36s %-5s %7s %8s %8s %11s %10s" macro corner pin_ps mean_ps lead_ps earliest_ps lead_ps]
    dict for {sram_name tap} $::sram_taps {
        set latency [pin_latency [sta::find_pin "$sram_name/clk"] core_clk]
        set earliest [earliest_driver $sram_name]
        foreach corner $::corners {
            set at [dict get $latency $corner]
            set mean [dict get $::mean core_clk $corner]
            set first [dict get $earliest $corner]
            note [format "%-36s %-5s %7.1f %8.1f %8.1f %11.1f %10.1f" [string map {\\ {}} $sram_name] \
                $corner [expr {$at / $::ps}] [expr {$mean / $::ps}] [expr {($mean - $at) / $::ps}] \
                [expr {$first / $::ps}] [expr {($first - $at) / $::ps}]]
        }
    }
}

# Registers on port paths, against sign-off's bound of 5% of the period or 30 ps, whichever
# is larger, around the mean.
proc report_port_registers {} {
    set on_ports [port_registers]
    note "PORT REGISTERS"
    note [format "%-9s %-5s %6s %9s %10s %10s %6s" clock corner count mean_ps worst_ps limit_ps over]
    set over_total 0
    dict for {clock pins} $::latency {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max(0.05 * $period, 30.0)}]
        foreach corner $::corners {
            set mean [dict get $::mean $clock $corner]
            set count 0
            set worst 0.0
            set over 0
            dict for {pin corners} $pins {
                set name [get_full_name [$pin instance]]
                if {![dict exists $on_ports $name]} continue
                incr count
                set off [expr {abs([dict get $corners $corner] - $mean) / $::ps}]
                set worst [expr {max($worst, $off)}]
                if {$off > $limit} {
                    incr over
                    if {$over <= 5} { note "  off: $name [format %.1f $off] ps" }
                }
            }
            incr over_total $over
            note [format "%-9s %-5s %6d %9.1f %10.1f %10.1f %6d" $clock $corner $count \
                [expr {$mean / $::ps}] $worst $limit $over]
        }
    }
    return $over_total
}

report_leads "tapped"

# REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
measure_registers
report_tree "repaired"
report_leads "repaired"
set port_misses [report_port_registers]
foreach corner $::corners {
    note [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
set file [open $::clock_report w]
puts $file [join $::clock_report_lines \n]
close $file
if {$port_misses} {
    puts "cts: WARNING $port_misses port registers lie outside the bound"
}
