# SCAN CHAINS
# Stitched once cells have places, so that each chain follows the placement.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SUPPLIES
source [file join [file dirname [info script]] supplies.tcl]
