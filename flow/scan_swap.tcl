# SCAN FLOPS
# scan_replace fails on ASAP7, so every DFFHQN is replaced by hand with the SDFH of the same
# drive and threshold, under the same name. Both have only QN with QN = !D, so the function is
# unchanged while SE is low. SE goes to scan_en, and SI is tied to the flop's own QN until the
# chains are stitched, which already puts the chain's load on that net. odb can't swap masters
# with different pins, so each flop is destroyed and created again.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend others [$inst getName]
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {[llength $others]} {
    error "scan swap: [llength $others] registers have no scan twin, such as [lrange $others 0 4]"
}
utl::info FLW 901 "Scan swap: $swapped flops now SDFH."

# CONSTRAINTS AFTER THE SWAP
# The crossing exceptions name the synchronizer flops, and OpenSTA keeps an exception whose -to
# objects were all destroyed as a blanket one from its clock. Every exception from a clock is
# removed here, and the stages after the floorplan read the committed SDC itself, which names
# the new flops. Reading it again in this session crashes OpenSTA in make_path_delay.
foreach clock {core_clk cfg_clk} {
    unset_path_exceptions -setup -from [get_clocks $clock]
    unset_path_exceptions -hold -from [get_clocks $clock]
}
