# SUPPLIES
global_connect

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, and M5
# has 19 ohm/um, so the tree is built and timed against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the ten SRAMs on a macro tree of their own, balanced apart from the
# registers. Their clock pins are detached here and tapped onto the register tree by cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts_prepare: [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
if {[llength $::sram_clock_pins] != 10} {
    error "cts_prepare: found [llength $::sram_clock_pins] SRAMs, expected 10"
}
puts "cts_prepare: detached the clock pins of [llength $::sram_clock_pins] SRAMs"
