# STAGE CHECKS
# Unconstrained endpoints, macros off the core, off the grid or on each other, and supply pins
# without a net stop the stage with a list. Before the cells stand in rows, the grid is checked
# without them.
proc check_stage {legal} {
    set faults {}

    tee -variable text {check_setup -unconstrained_endpoints}
    if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
        lappend faults "$count unconstrained endpoints"
        check_setup -verbose -unconstrained_endpoints
    }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net" }
                incr open
            }
        }
    }
    if {$open} {
        lappend faults "$open supply pins without a net"
    }
    # A Verilog module can't hold a cell and a wire of one name, so the netlist that the stage
    # writes would not read back.
    set inst_names {}
    foreach inst [$block getInsts] {
        dict set inst_names [$inst getName] 1
    }
    set shared {}
    foreach net [$block getNets] {
        if {[dict exists $inst_names [$net getName]]} {
            lappend shared [$net getName]
        }
    }
    if {[llength $shared]} {
        lappend faults "[llength $shared] nets named as a cell: [join [lrange $shared 0 4] {, }]"
    }

    set grid_options [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
            lappend faults "$net: $message"
        }
    }

    if {[llength $faults]} {
        error "stage checks failed: [join $faults {; }]"
    }
    puts "stage checks passed"
}
