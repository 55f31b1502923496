# Names of the registers on port paths, as a dict with the instance names as keys. Clocks, the
# scan enable and the asynchronous resets carry no port budget, so their fanout is left out.
proc ::port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk cfg_clk scan_en core_rst_n cfg_rst_n}} { lappend inputs $port }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        dict set found [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin instance] ne "NULL"} { dict set found [get_full_name [$pin instance]] 1 }
    }
    return $found
}
