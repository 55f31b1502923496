source [file join [file dirname [info script]] outline.tcl]

# SLICED REGISTERS
# Register names as the flat netlist gives them, backslashes removed. Groups go south to north
# in this order, the lane pipeline stage by stage. The first match of a pattern is the lane,
# or with "bits N" a bit of a bus that has N bits for each lane. Yosys names a register after
# the wire that it drives when that is a port, so stage4_q is phi_bin, stage1_q[3] is level4
# and the line-buffer read registers are the near_data and far_data outputs. Column l of a
# line-buffer read register holds bits 32 l to 32 l + 31 of the 256-bit word, which are lane
# l's two bins. Every register of a lane must fall in a group.
set lane_prefix {^u_lanes\.column\[(\d+)\]\.u_lane\.}
set register_groups [list \
    window   "${lane_prefix}window_q"                        column \
    pipeline "${lane_prefix}mask_q"                          column \
    pipeline "${lane_prefix}(?:stage1_q|level4)"             column \
    pipeline "${lane_prefix}stage2_q"                        column \
    pipeline "${lane_prefix}(?:sum_q|booth_\\w+_q)"          column \
    pipeline "${lane_prefix}stage3_q"                        column \
    pipeline "${lane_prefix}(?:stage4_q|phi_bin)"            column \
    phi_read {^u_rz\.lines\.column\[(\d+)\]\.line_(?:read|ahead)_q} column \
    phi_read {^u_rz\.lines\.(?:near|far)_data\[(\d+)\]}         {bits 16} \
    rz_read  {^u_peak\.lines\.column\[(\d+)\]\.line_(?:read|ahead)_q} column \
    rz_read  {^u_peak\.lines\.(?:near|far)_data\[(\d+)\]}       {bits 16} \
]

# Sort key of a register: its name without indices, then each index.
proc ::register_key {name} {
    regsub {\$.*$} $name {} name
    set indices [regexp -all -inline {\[(\d+)\]} $name]
    set numbers {}
    foreach {match number} $indices {
        lappend numbers [format %06d $number]
    }
    regsub -all {\[\d+\]} $name {} base
    return [list $base {*}$numbers]
}

set block [ord::get_db_block]

# registers of each lane, in group order
array unset column
set grouped {}
set matched {}
foreach {group pattern rule} $register_groups {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> lane_index] || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {[lindex $rule 0] eq "bits"} {
            set lane_index [expr {$lane_index / [lindex $rule 1]}]
        }
        lappend found [list $lane_index [register_key $name] $inst]
        dict set grouped $name 1
    }
    if {[llength $found]} {
        dict set matched $group 1
    }
    foreach entry [lsort -index 1 $found] {
        lappend column([lindex $entry 0]) [lindex $entry 2]
    }
}
foreach group {window pipeline phi_read rz_read} {
    if {![dict exists $matched $group]} {
        error "slices: no register found for $group"
    }
}
set lanes [llength [array names column]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![info exists column($lane)]} {
        error "slices: lane $lane has no registers"
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_prefix $name] && [[$inst getMaster] isSequential] && ![dict exists $grouped $name]} {
        error "slices: lane register $name is in no group"
    }
}

# COLUMN GEOMETRY
# The array lies between the two line-buffer stacks, from their foot to the north edge of the core.
set west_stack {}
set east_stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    lappend [expr {[[$inst getBBox] xMin] < [lindex [notch_box] 0] / 2 ? "west_stack" : "east_stack"}] [$inst getBBox]
}
set array_x0 0
set array_x1 [lindex [notch_box] 0]
set array_y0 [[$block getCoreArea] yMax]
foreach box $west_stack {
    set array_x0 [expr {max($array_x0, [$box xMax])}]
    set array_y0 [expr {min($array_y0, [$box yMin])}]
}
foreach box $east_stack {
    set array_x1 [expr {min($array_x1, [$box xMin])}]
}
set halo [dbu 2.0]
set array_x0 [expr {$array_x0 + $halo}]
set array_x1 [expr {$array_x1 - $halo}]
set array_y1 [expr {[[$block getCoreArea] yMax] - $halo}]
set pitch [expr {double($array_x1 - $array_x0) / $lanes}]

# Occupied sites by row: taps and anything placed before, so that each register gets a legal free site.
array unset ::taken
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
proc ::occupied {x0 y x1} {
    global taken
    if {![info exists taken($y)]} {
        return 0
    }
    foreach span $taken($y) {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 1
        }
    }
    return 0
}

# Rows by their y, for the orientation and the x range of each.
array unset ::row_at
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::row_at([$box yMin]) $row
}
proc ::row_covering {y x0 x1} {
    global row_at
    if {![info exists row_at($y)]} {
        return {}
    }
    foreach row $row_at($y) {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return {}
}

# PLACEMENT
# Each lane's registers spread evenly over the rows of its column, in order from south to
# north, all at the column's centre. A register whose site is taken by a tap moves one site
# at a time east and west until it is clear.
lassign [row_pitch] site_width row_height
set steps 0
for {set step 1} {$step <= 40} {incr step} {
    lappend steps $step -$step
}
set record [open $::env(RESULTS_DIR)/sliced_registers.csv w]
puts $record "register,lane,x,y,orient"
set placed 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set registers $column($lane)
    set count [llength $registers]
    set first_row [expr {int(ceil(double($array_y0 - [[$block getCoreArea] yMin]) / $row_height))}]
    set last_row [expr {int(floor(double($array_y1 - [[$block getCoreArea] yMin]) / $row_height)) - 1}]
    set rows [expr {$last_row - $first_row + 1}]
    if {$rows < $count} {
        error "slices: lane $lane has $count registers for $rows rows"
    }
    set centre [expr {$array_x0 + ($lane + 0.5) * $pitch}]
    set index 0
    foreach inst $registers {
        set width [[$inst getMaster] getWidth]
        set row_number [expr {$first_row + int(double($index) * $rows / $count)}]
        set y [expr {[[$block getCoreArea] yMin] + $row_number * $row_height}]
        set home [expr {[[$block getCoreArea] xMin] + round(($centre - $width / 2.0 - [[$block getCoreArea] xMin]) / $site_width) * $site_width}]
        set site {}
        foreach step $steps {
            set x [expr {$home + $step * $site_width}]
            set row [row_covering $y $x [expr {$x + $width}]]
            if {$row ne "" && ![occupied $x $y [expr {$x + $width}]]} {
                set site [list $x $y [$row getOrient]]
                break
            }
        }
        if {![llength $site]} {
            error "slices: no free site near [$inst getName]"
        }
        lassign $site x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::taken($y) [list $x [expr {$x + $width}]]
        puts $record "[$inst getName],$lane,$x,$y,$orient"
        incr index
        incr placed
    }
}
close $record
utl::info FLW 902 "Sliced registers: $placed placed in $lanes columns of [format %.2f [um $pitch]] um."
