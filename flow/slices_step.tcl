# Placement of the sliced registers as a step of its own (make slices).
# Reads a floorplanned database whose macros, rows and taps are placed and whose sliced registers
# are not, runs flow/slices.tcl, the same script that the floorplan stage runs after the supply
# grid, and writes the site list and the database into SLICES_OUT.
foreach name {SLICES_ODB SLICES_OUT} {
    if {![info exists ::env($name)]} {
        error "slices_step: $name is not set"
    }
}
file mkdir $::env(SLICES_OUT)
read_db $::env(SLICES_ODB)
set ::env(RESULTS_DIR) $::env(SLICES_OUT)
source [file join [file dirname [info script]] slices.tcl]
write_db [file join $::env(SLICES_OUT) sliced.odb]
puts "slices_step: [file join $::env(SLICES_OUT) sliced_registers.csv]"
