# SCAN CHAINS
# The order follows the placed cells, so this runs after global placement. SDFH has only QN,
# so the data inverts at every stage.
namespace eval ::scan_stitch {}

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set chains_of {core_clk {0 1 2 3 4 5 6} cfg_clk {7}}

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set chains_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
    error "scan stitch: set SCAN_CHAINS_FILE or RESULTS_DIR for the chain order"
}

# Port of a clock net, followed back through buffers and clock gates.
proc ::scan_stitch::clock_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$inversions % 2} {
                    error "scan stitch: [$net getName] is an inverted [$bterm getName]"
                }
                return [$bterm getName]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            error "scan stitch: clock net [$net getName] has [llength $drivers] drivers"
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        switch -regexp -- $master {
            {^ICG} { set pin CLK }
            {^(BUF|HB[0-9])} { set pin A }
            {^INV} { set pin A; incr inversions }
            default {
                error "scan stitch: clock net [$net getName] comes from $master [$inst getName]"
            }
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan stitch: [$inst getName]/$pin is not connected"
        }
    }
    error "scan stitch: no clock port within 64 cells of [$net getName]"
}

proc ::scan_stitch::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_stitch::pin_location {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
        error "scan stitch: port $name has no pin"
    }
    return [list $x $y]
}

# A unit is {x y flops}: one flop, or both stages of a synchronizer. The units go up the
# west half of their strip and down the east half, in rows of bins that alternate in
# direction, so both ends of a chain are near the south edge with the scan pins.
proc ::scan_stitch::order {units bin_height} {
    set by_x [lsort -integer -index 0 $units]
    set total 0
    foreach unit $by_x {
        incr total [llength [lindex $unit 2]]
    }
    set west {}
    set east {}
    set count 0
    foreach unit $by_x {
        if {2 * $count < $total} {
            lappend west $unit
        } else {
            lappend east $unit
        }
        incr count [llength [lindex $unit 2]]
    }
    set ordered {}
    foreach half [list $west $east] direction {1 -1} {
        set keyed {}
        foreach unit $half {
            lassign $unit x y
            set row [expr {$direction * ($y / $bin_height)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $unit]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# True if the flop's SI takes its own QN, directly or through buffers that repair added.
proc ::scan_stitch::on_own_output {inst} {
    set own [[$inst findITerm QN] getNet]
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $own} {
            return 1
        }
        if {$net eq "NULL"} {
            return 0
        }
        set buffer NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || ![regexp {^(BUF|HB[0-9])} [[$buffer getMaster] getName]]} {
            return 0
        }
        set net [[$buffer findITerm A] getNet]
    }
    return 0
}

# Buffers left driving nothing once SI has moved
proc ::scan_stitch::remove_idle_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set buffer NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $buffer eq "NULL" || ![regexp {^(BUF|HB[0-9])} [[$buffer getMaster] getName]]} {
            return
        }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# Load net of a scan input, past any port buffers.
proc ::scan_stitch::input_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    while 1 {
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            error "scan stitch: $name already drives [[lindex $loads 0] getName]"
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_buffered"]
            [$inst findITerm Y] connect $net
        }
    }
}

# Nets that carry a synchronized reset, through buffers and inverters, each with its level
# in reset. The reset synchronizer's output is the inverse of its second stage, which is QN.
proc ::scan_stitch::reset_levels {second_inst} {
    set levels {}
    set pending [list [list [[$second_inst findITerm QN] getNet] 1]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level
        if {$net eq "NULL" || [dict exists $levels $net]} {
            continue
        }
        dict set levels $net $level
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB[0-9])} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $level]
            } elseif {[regexp {^INV} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$level}]]
            }
        }
    }
    return $levels
}

# True if a reset forces the flop's D: an OR or NOR gate with an input high in reset, or an
# AND or NAND gate with an input low in reset, ahead of D with only buffers between.
proc ::scan_stitch::reset_forced {inst levels} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB[0-9])} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {![regexp {^N?(AND|OR)\d+x} $master -> kind]} {
            return 0
        }
        set forcing [expr {$kind eq "OR" ? 1 : 0}]
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [dict exists $levels $input]
                    && [dict get $levels $input] == $forcing} {
                return 1
            }
        }
        return 0
    }
    return 0
}

# FLOPS BY CLOCK
set ports_of_net {}
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![string match SDFH* [$master getName]]} {
        lappend others "[$inst getName] ([$master getName])"
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan stitch: [$inst getName] has no clock"
    }
    set net_name [$clock_net getName]
    if {![dict exists $ports_of_net $net_name]} {
        dict set ports_of_net $net_name [::scan_stitch::clock_port $clock_net]
    }
    set port [dict get $ports_of_net $net_name]
    if {![dict exists $chains_of $port]} {
        error "scan stitch: [$inst getName] is clocked by $port, which has no chain"
    }
    if {![::scan_stitch::on_own_output $inst]} {
        error "scan stitch: SI of [$inst getName] is not on its own QN, so the block is stitched already"
    }
    dict set flops [string map {\\ {}} [$inst getName]] [list $inst $port]
}
if {[llength $others]} {
    error "scan stitch: [llength $others] registers are no scan flops, such as [lrange $others 0 4]"
}

# SYNCHRONIZERS
# Both stages of each hsu_sync and hsu_reset_sync become one unit. The second stage must
# take the first stage's output, directly or through one inverter, on the same clock.
set by_base {}
dict for {name entry} $flops {
    regsub {\$.*$} $name {} base
    dict set by_base $base $name
}
set stages {}
dict for {base name} $by_base {
    if {[regexp {^(.+)\.stage1_q$} $base -> prefix]} {
        dict set stages $prefix 1 $name
    }
}
# hsu_sync's second stage is named after its output q.
dict for {base name} $by_base {
    if {[regexp {^(.+)\.(stage2_q|q)$} $base -> prefix]} {
        if {[dict exists $stages $prefix 2]} {
            error "scan stitch: synchronizer $prefix has two second stages"
        }
        if {[dict exists $stages $prefix] || [string match *stage2_q $base]} {
            dict set stages $prefix 2 $name
        }
    }
}
set paired {}
set synchronizers {}
dict for {prefix found} $stages {
    if {![dict exists $found 1] || ![dict exists $found 2]} {
        error "scan stitch: synchronizer $prefix has only stage [dict keys $found]"
    }
    set first [dict get $found 1]
    set second [dict get $found 2]
    lassign [dict get $flops $first] first_inst first_port
    lassign [dict get $flops $second] second_inst second_port
    if {$first_port ne $second_port} {
        error "scan stitch: $first is on $first_port and $second on $second_port"
    }
    set link [[$first_inst findITerm QN] getNet]
    set data [[$second_inst findITerm D] getNet]
    set joined [expr {$link eq $data}]
    if {!$joined && $link ne "NULL"} {
        foreach iterm [$link getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^INV} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq $data} {
                set joined 1
            }
        }
    }
    if {!$joined} {
        error "scan stitch: $second does not take the output of $first"
    }
    dict set paired $first 1
    dict set paired $second 1
    lappend synchronizers [list $first_port $first $second]
}

# A reset synchronizer's first stage takes an input port, directly or through buffers.
set reset_levels {}
foreach sync $synchronizers {
    lassign $sync port first second
    set net [[[lindex [dict get $flops $first] 0] findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            dict set reset_levels $port [::scan_stitch::reset_levels [lindex [dict get $flops $second] 0]]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB[0-9])} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
foreach port [dict keys $chains_of] {
    if {![dict exists $reset_levels $port]} {
        error "scan stitch: no reset synchronizer on $port"
    }
}

# UNITS BY CLOCK
set units {}
foreach port [dict keys $chains_of] {
    dict set units $port {}
}
foreach sync $synchronizers {
    lassign $sync port first second
    set first_inst [lindex [dict get $flops $first] 0]
    set second_inst [lindex [dict get $flops $second] 0]
    lassign [::scan_stitch::center $first_inst] x y
    dict lappend units $port [list $x $y [list $first_inst $second_inst]]
}
dict for {name entry} $flops {
    if {[dict exists $paired $name]} {
        continue
    }
    lassign $entry inst port
    lassign [::scan_stitch::center $inst] x y
    dict lappend units $port [list $x $y [list $inst]]
}

# STRIPS
# Each clock's units are cut by x into strips of equal flop count, one per chain, and the
# strips go to the chains in the order of their scan_in pins along the south edge.
proc ::scan_stitch::strips {units chains} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set strip 0
    set count 0
    set members {}
    foreach chain $chains {
        dict set members $chain {}
    }
    foreach unit [lsort -integer -index 0 $units] {
        dict lappend members [lindex $chains $strip] $unit
        incr count [llength [lindex $unit 2]]
        if {$strip < [llength $chains] - 1 && $count * [llength $chains] >= ($strip + 1) * $total} {
            incr strip
        }
    }
    return $members
}

# Bins of eight rows gave less chain wire on the placed block than two, four or sixteen.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_height [expr {8 * $row_height}]
set order_of_chain {}
foreach {port chains} $chains_of {
    set port_units [dict get $units $port]
    if {[llength $port_units] < 2 * [llength $chains]} {
        error "scan stitch: [llength $port_units] flops on $port for [llength $chains] chains"
    }

    set by_pin {}
    set reverse {}
    foreach chain $chains {
        set in_x [lindex [::scan_stitch::pin_location $block "scan_in\[$chain\]"] 0]
        set out_x [lindex [::scan_stitch::pin_location $block "scan_out\[$chain\]"] 0]
        lappend by_pin [list $chain $in_x]
        dict set reverse $chain [expr {$in_x > $out_x}]
    }
    set chains [lmap entry [lsort -integer -index 1 $by_pin] {lindex $entry 0}]

    # In functional mode scan_out follows the last flop, so every chain ends on a flop that
    # the reset clears or sets, the one nearest the end of its strip.
    set members [::scan_stitch::strips $port_units $chains]
    set ends {}
    foreach chain $chains {
        set ordered [::scan_stitch::order [dict get $members $chain] $bin_height]
        if {[dict get $reverse $chain]} {
            set ordered [lreverse $ordered]
        }
        lassign [lindex $ordered end] end_x end_y
        set end_index -1
        set index -1
        foreach unit $port_units {
            incr index
            lassign $unit x y flops_of_unit
            if {[llength $flops_of_unit] != 1
                    || ![::scan_stitch::reset_forced [lindex $flops_of_unit 0] [dict get $reset_levels $port]]} {
                continue
            }
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$end_index < 0 || $distance < $nearest} {
                set end_index $index
                set nearest $distance
            }
        }
        if {$end_index < 0} {
            error "scan stitch: no flop left on $port that the reset sets or clears, to end chain $chain"
        }
        dict set ends $chain [lindex $port_units $end_index]
        set port_units [lreplace $port_units $end_index $end_index]
    }

    set members [::scan_stitch::strips $port_units $chains]
    foreach chain $chains {
        set ordered [::scan_stitch::order [dict get $members $chain] $bin_height]
        if {[dict get $reverse $chain]} {
            set ordered [lreverse $ordered]
        }
        lappend ordered [dict get $ends $chain]
        set chain_flops {}
        foreach unit $ordered {
            lappend chain_flops {*}[lindex $unit 2]
        }
        dict set order_of_chain $chain [list $port $chain_flops]
    }
}

# STITCH
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
    error "scan stitch: no BUFx2_ASAP7_75t_L"
}
set ties_freed {}
set report {}
foreach chain [lsort -integer [dict keys $order_of_chain]] {
    lassign [dict get $order_of_chain $chain] port chain_flops
    set previous [::scan_stitch::input_net $block "scan_in\[$chain\]"]
    set last_xy [::scan_stitch::pin_location $block "scan_in\[$chain\]"]
    set wire 0
    foreach inst $chain_flops {
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect $previous
        ::scan_stitch::remove_idle_buffers $old
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $qn connect $previous
        }
        set xy [::scan_stitch::center $inst]
        set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        set last_xy $xy
    }

    # scan_out: the RTL ties it low, so the tie's last buffer takes the chain's last QN instead
    set out_name "scan_out\[$chain\]"
    set out_term [$block findBTerm $out_name]
    set net [$out_term getNet]
    set buffer NULL
    while 1 {
        if {$net eq "NULL"} {
            error "scan stitch: $out_name is not connected"
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            error "scan stitch: [$net getName] toward $out_name has [llength $drivers] drivers"
        }
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^TIE(LO|HI)} $master]} {
            break
        }
        if {![regexp {^BUF} $master]} {
            error "scan stitch: $out_name comes from $master [$driver getName], not from a tie"
        }
        set buffer $driver
        set net [[$driver findITerm A] getNet]
    }
    set tie_net $net
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
        set out_net [odb::dbNet_create $block "scan_out_net$chain"]
        $out_term disconnect
        $out_term connect $out_net
        [$buffer findITerm Y] connect $out_net
        lassign [::scan_stitch::pin_location $block $out_name] x y
        $buffer setLocation $x [expr {[[$block getCoreArea] yMin]}]
        $buffer setPlacementStatus PLACED
    } else {
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $previous
    dict set ties_freed [$tie_net getName] $tie_net

    set out_xy [::scan_stitch::pin_location $block $out_name]
    set wire [expr {$wire + abs([lindex $out_xy 0] - [lindex $last_xy 0]) + abs([lindex $out_xy 1] - [lindex $last_xy 1])}]
    lappend report [list $chain $port [llength $chain_flops] [expr {$wire / $units_per_um}]]
}

# ties left without loads
dict for {name net} $ties_freed {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# CHAIN TABLE AND ORDER
set out [open $chains_file w]
puts "Scan chains"
puts [format "%-6s %-9s %-12s %-13s %7s %14s" Chain Clock Input Output Flops "Wire (um)"]
set core_lengths {}
foreach row $report {
    lassign $row chain port length wire
    puts [format "%-6d %-9s %-12s %-13s %7d %14.0f" $chain $port "scan_in\[$chain\]" "scan_out\[$chain\]" $length $wire]
    if {$port eq "core_clk"} {
        lappend core_lengths $length
    }
    puts $out "chain $chain $port $length"
    foreach inst [lindex [dict get $order_of_chain $chain] 1] {
        puts $out [string map {\\ {}} [$inst getName]]
    }
}
close $out
set core_lengths [lsort -integer $core_lengths]
puts "Synchronizers kept in order: [llength $synchronizers]"
puts "Chain order written to $chains_file"
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 2} {
    error "scan stitch: core chains from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
