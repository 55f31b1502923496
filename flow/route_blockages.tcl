set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LINE BUFFER STACKS
# The u_rz stack faces east and the u_peak stack west, both with every pin on M4.
set rz_west [$core xMax]
set rz_east [$core xMin]
set peak_west [$core xMax]
set stack_foot [$core yMax]
set stack_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match "u_rz.*" [$inst getName]]} {
        set rz_west [expr {min($rz_west, [$box xMin])}]
        set rz_east [expr {max($rz_east, [$box xMax])}]
    } elseif {[string match "u_peak.*" [$inst getName]]} {
        set peak_west [expr {min($peak_west, [$box xMin])}]
    }
    set stack_foot [expr {min($stack_foot, [$box yMin])}]
    set stack_top [expr {max($stack_top, [$box yMax])}]
}
if {$rz_east <= [$core xMin] || $peak_west >= [$core xMax] || $peak_west <= $rz_east} {
    error "route_blockages: line-buffer stacks not found"
}

# SHARES
# The blockages are soft, so detailed placement, the tree's legalizer and fill ignore them. The
# global placer fills only the given share of their sites and applies its target density to
# those, so a region gets about PLACE_DENSITY times its share.

# Each SRAM edge brings 521 pins out on M4 within 46.8 um, and the router drops them to M3 and
# M2 right beside the edge, so the cells are kept 3 um from the edge (1 um of it is the halo).
set pin_band [expr {round(3.0 * $dbu)}]
set pin_share 0
# 80% of the lane array gives it 0.44, but the register block then moves to the store arm.
# A share of 100 leaves a region without a blockage.
set lane_share 80
# The link ports' hold buffers come after placement and take about 10 points of the merge strip.
set merge_share 70

set blockages [list \
    [list $rz_east $stack_foot [expr {$rz_east + $pin_band}] $stack_top $pin_share] \
    [list [expr {$peak_west - $pin_band}] $stack_foot $peak_west $stack_top $pin_share] \
    [list [expr {$rz_east + $pin_band}] $stack_foot [expr {$peak_west - $pin_band}] [$core yMax] $lane_share] \
    [list [$core xMin] $stack_foot $rz_west [$core yMax] $merge_share]]

foreach spec $blockages {
    lassign $spec x0 y0 x1 y1 share
    if {$share >= 100} {
        continue
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    $blockage setMaxDensity $share
    puts [format "route_blockages: %.3f %.3f %.3f %.3f um, %d%% of the sites" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $share]
}
