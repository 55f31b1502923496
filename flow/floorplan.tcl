source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NOTCH
# The die stays rectangular, so the notch is closed to cells by a hard placement blockage
# and to wires, vias, pins and supply straps by an obstruction on every layer.
lassign [notch_box] notch_x notch_y die_x die_y
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
    }
}

# Rows end at the notch. So does the row just below it, whose top rail would lie half in the
# notch and is cut away there by the obstruction.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN SWAP
source [file join [file dirname [info script]] scan_swap.tcl]
