source [file join [file dirname [info script]] outline.tcl]

# Which line buffers belong to which stack, by instance name.
set phi_line_pattern {u_rz[./]*}
set rz_line_pattern {u_peak[./]*}

set merge_strip 15.0
set store_channel 15.0
set macro_gap 2.0

# Instances of one macro whose names match, in index order.
proc ::macros_matching {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

# The SRAMs' M4 pins lie 12 nm above a multiple of 48 nm from the macro's origin, and the
# platform's M4 tracks run at 12 nm + 48 nm k. With the origin off a multiple of 48 nm every
# pin needs an off-track access, and detailed routing found none at a store SRAM's edge
# (DRT-0255). The row grid meets that phase every eight rows.
set ::pin_track_pitch 0.048

# Lower-left corner on the site and row grid, moved by whole rows (up for a positive
# direction, down for a negative one) until the pins are on tracks; orientation, then locked.
proc ::put_macro {inst x y orientation direction} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [row_pitch] site_width row_height
    set pitch [dbu $::pin_track_pitch]
    set x [expr {[$core xMin] + int(floor(([dbu $x] - [$core xMin]) / double($site_width))) * $site_width}]
    set y [expr {[$core yMin] + int(floor(([dbu $y] - [$core yMin]) / double($row_height))) * $row_height}]
    for {set rows 0} {$y % $pitch != 0} {incr rows} {
        if {$rows == 8} {
            error "macros: no row puts the pins of [$inst getName] on M4 tracks"
        }
        set y [expr {$y + $direction * $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    return [um $y]
}

proc ::expect_count {insts count what} {
    if {[llength $insts] != $count} {
        error "macros: found [llength $insts] $what, expected $count"
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
lassign [notch_box] notch_x notch_y
set notch_x [um $notch_x]

# STORE
# Two facing pairs flush with the south and east edges of the arm. Each pair faces its own
# channel, where the write port and read register of that buffer are placed.
set store [macros_matching fakeram_256x128 *]
expect_count $store 4 "store SRAMs"
set width 16.72
set x [expr {$core_x1 - $width}]
put_macro [lindex $store 3] $x $core_y0 R0 1
set x [expr {$x - $store_channel - $width}]
put_macro [lindex $store 2] $x $core_y0 MY 1
set x [expr {$x - $macro_gap - $width}]
put_macro [lindex $store 1] $x $core_y0 R0 1
set x [expr {$x - $store_channel - $width}]
put_macro [lindex $store 0] $x $core_y0 MY 1

# LINE BUFFERS
# Stacked from the north edge on each side of the lane array, pins towards the array: phi line
# buffers west of it (mirrored, pins east), r/z line buffers east of it against the notch.
set width 33.25
set height 46.8
set phi_lines [macros_matching fakeram7_64x256 $phi_line_pattern]
set rz_lines [macros_matching fakeram7_64x256 $rz_line_pattern]
expect_count $phi_lines 3 "phi line buffers"
expect_count $rz_lines 3 "r/z line buffers"
set top $core_y1
foreach phi $phi_lines rz $rz_lines {
    set y [expr {$top - $height}]
    set phi_y [put_macro $phi [expr {$core_x0 + $merge_strip}] $y MY -1]
    set rz_y [put_macro $rz [expr {$notch_x - $width}] $y R0 -1]
    set top [expr {min($phi_y, $rz_y) - $macro_gap}]
}
