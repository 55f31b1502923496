# Libraries, final database and parasitics for the view sessions. VIEWS_LIBRARIES names the file
# that views.mk writes from ORFS's lists, one "NAME: files" line per list.

# Corner names as sign-off uses them, and ORFS's list for each
set ::views_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

proc ::views_libraries {corner} {
    set lists {}
    set channel [open $::env(VIEWS_LIBRARIES)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\w+):\s*(.*)$} $line -> name files]} {
            dict set lists $name $files
        }
    }
    close $channel
    set files {}
    foreach name [list [dict get $::views_lists $corner] ADDITIONAL_LIBS] {
        if {![dict exists $lists $name] || ![llength [dict get $lists $name]]} {
            error "views: no $name in $::env(VIEWS_LIBRARIES)"
        }
        lappend files {*}[dict get $lists $name]
    }
    return $files
}

# One corner loads without define_corners, so that the session has exactly that corner.
proc ::views_load {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach file [views_libraries $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
    read_db $::env(VIEWS_ODB)
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $::env(VIEWS_SPEF)
        } else {
            read_spef $::env(VIEWS_SPEF)
        }
    }
}
