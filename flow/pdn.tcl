# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, sparse M7 straps, and an M8/M9 mesh whose M9 straps
# are the block's supply pins. M6 and M8 both run horizontally, so the M7 straps join them.
# M5 and M6 keep twice the kit's pitch, because each M5 strap drops a via stack through M3 and
# M4 to every rail of its net in the crowded lane array. M8 and M9 carry no signals and are
# drawn at the M7 pitch instead.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# Each pair of M8 and M9 straps starts with VSS. At an offset of 2.0 the last VDD strap still
# fits under the core's north edge, which an offset of 4.0 left without one.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# NORTH STRIP
# The two rows between the line buffers' halo and the core's north edge lie above the last
# regular M6 pair. This pair joins their M5 stubs to M7. Without it the rails there were fed
# from x = 131 um only and hung 43 um to the notch. The pair ends 12 nm under the core edge,
# which pdngen's width check does not allow for, hence -allow_out_of_core.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 178.74 \
    -number_of_straps 1 -allow_out_of_core

# EDGE STRAPS
# The M5 straps stop at each SRAM's halo and at the notch, so rails beside them can hang almost
# a whole pitch past the last strap. A pair goes 3 um beyond the halo of every such edge that
# has no regular strap within 4.5 um on the rails' side, and never within 1 um of one. The 3 um
# keep its via stacks off the SRAM pins' escapes on M3 and M4. The edge that carries a macro's
# pins gets no pair, because the escapes of the line buffers' 521 pins fill M3 and M4 there and
# the first router pass already fails most beside those edges.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $units}]
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $units}]
set m5_offset 0.3
set m5_pitch 10.8
set pair_width 0.312               ;# two 0.12 straps 0.072 apart
set sram_halo 1.0
set edge_gap 3.0
set edge_reach 4.5

set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set pin_box [[$inst findITerm clk] getBBox]
        set pin_side [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] ? "west" : "east"}]
        lappend blocked [list [expr {double([$box xMin]) / $units}] \
                              [expr {double([$box xMax]) / $units}] $sram_halo $pin_side]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {double([$box xMin]) / $units}] \
                          [expr {double([$box xMax]) / $units}] 0.0 none]
}

# left edges of the regular pairs
set regular {}
for {set x [expr {$core_x0 + $m5_offset - 0.06}]} {$x < $core_x1} {set x [expr {$x + $m5_pitch}]} {
    lappend regular $x
}

set edge_straps {}
foreach box $blocked {
    lassign $box x0 x1 halo pin_side
    # left edge of the pair: west of the box, then east of it
    foreach {left side} [list [expr {$x0 - $halo - $edge_gap - $pair_width}] west \
                             [expr {$x1 + $halo + $edge_gap}] east] {
        if {$side eq $pin_side} {
            continue
        }
        set right [expr {$left + $pair_width}]
        if {$left < $core_x0 + 0.3 || $right > $core_x1 - 0.3} {
            continue
        }
        set keep 1
        foreach strap $regular {
            if {abs($strap - $left) < $pair_width + 1.0} {
                set keep 0
            }
            if {$side eq "west"} {
                set clear [expr {$strap + $pair_width <= $x0 - $halo && $strap >= $x0 - $halo - $edge_reach}]
            } else {
                set clear [expr {$strap >= $x1 + $halo && $strap <= $x1 + $halo + $edge_reach}]
            }
            if {$clear} {
                set keep 0
            }
        }
        if {$keep} {
            lappend edge_straps [format %.3f [expr {$left + 0.06 - $core_x0}]]
        }
    }
}
foreach offset [lsort -unique -real $edge_straps] {
    puts "Edge strap pair on M5 at [format %.3f [expr {$core_x0 + $offset}]] um"
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $offset \
        -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the V6 cuts 34 nm apart, and the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Without a pitch the V8 arrays break the wire rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Every SRAM has its supply rails on M4 across its width. M5 straps over each macro pick them
# up and join the core's M6 above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
    -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
