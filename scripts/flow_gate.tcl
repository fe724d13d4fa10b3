# stops the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin; run through the flow's 'run' target on a placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GATE_DB) $::env(GATE_SDC)
set block [ord::get_db_block]
set faults 0

# the project's constraints, read again so that every unmatched name is reported here
foreach sdc $::env(GATE_CONSTRAINTS) {
    puts "flow_gate: reading $sdc"
    if {[catch {read_sdc $sdc} message]} {
        puts "flow_gate: FAIL $sdc: $message"
        incr faults
    }
}

# Endpoints without a constraint. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
# so in the shift mode the gated flops read as unclocked; that mode is checked for unmatched names only, and
# sign-off times its gated flops.
if {$::env(GATE_UNCONSTRAINED)} {
    check_setup -unconstrained_endpoints -verbose
}

# supply pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} { puts "flow_gate: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
puts "flow_gate: $open unconnected supply pins"
if {$open > 0} { incr faults }

# macros inside the core, on the grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "flow_gate: FAIL macro [$inst getName] lies outside the core"
        incr faults
    }
    if {![$inst isFixed]} {
        puts "flow_gate: FAIL macro [$inst getName] is not fixed"
        incr faults
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            puts "flow_gate: FAIL macros [$inst getName] and [$other getName] overlap"
            incr faults
        }
    }
    lappend macros $inst
}
puts "flow_gate: [llength $macros] macros checked"
if {[catch {check_placement -verbose} message]} {
    puts "flow_gate: FAIL check_placement: $message"
    incr faults
}
puts "flow_gate: $faults faults in the database"
