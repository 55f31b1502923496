# Run by make ci-flow through ORFS's run target, on the database in CHECK_ODB, with SIGNOFF_MODE set.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures 0
proc ::fail {message} {
    incr ::failures
    puts "CI-FLOW FAIL: $message"
}

# CONSTRAINTS
# The committed SDC, read afresh. A name that matches nothing shows as a warning such as
# "instance 'u_x' not found" in this log, which the make target rejects.
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc $::env(PROJECT_DIR)/constraints/albion_hsu.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The reset synchronizers' first stages are bounded by set_max_delay from their asynchronous
# pins alone, which check_setup lists as unconstrained.
set bounded {}
foreach pin [get_pins {u_core_reset.stage1_q*/D u_cfg_reset.stage1_q*/D}] {
    lappend bounded [get_full_name $pin]
}
set report $::env(OBJECTS_DIR)/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {$line in $bounded} continue
    fail "check_setup: $line"
}
close $channel

# MACROS
# Placed and locked, on the manufacturing grid, inside the core, clear of the notch and of
# each other.
source $::env(FLOW_SCRIPTS)/outline.tcl
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name is outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        fail "macro $name reaches into the notch"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
}

# SUPPLIES
# Every supply pin on its net, and each net one connected grid that reaches its block pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before legalization the cells don't sit on the rails yet, so the grid is checked with the
# fixed instances only.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "CI-FLOW FAIL: $failures problems"
    exit 1
}
puts "CI-FLOW PASS"
