# run by clock_gate_slew.py, which sets the GATE_ variables and reads every line printed here
proc say {args} { puts "gate: [join $args]" }

if {[catch {

say section liberty
# 1212 is a timing group on an output pin of a few kit cells, which the reader skips
suppress_message STA 1212
foreach liberty $::env(GATE_LIBERTY) { read_liberty $liberty }
say unit [sta::unit_scale time]

say section database
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
say gates $gates

say section constraints
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
cd $::env(GATE_ROOT)
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
# The SDC asked for arrivals, and a net keeps the model reduced then, even after a later set_load. Reading the
# parasitics again rebuilds every model.
read_spef $::env(GATE_SPEF)

say section parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found } $line] || [string trim $line] eq ""} continue
    dict set unannotated [string trim $line] 1
}

say section pins
set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    if {![llength $clocks]} { set clocks - }
    set net [get_nets -quiet -of_objects $pin]
    set driver "- -"
    if {$net ne ""} {
        set source [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $source] == 1} {
            set cell [get_cells -of_objects $source]
            set driver "[get_full_name $cell] [get_property $cell ref_name]"
        } elseif {[set port [get_ports -quiet -of_objects $net]] ne ""} {
            set driver "[get_full_name $port] port"
        }
    }

    # every driver from the clock source to the pin needs its wire
    set open 0
    foreach upstream [get_fanin -to $pin -flat] {
        if {[dict exists $unannotated [get_full_name $upstream]]} {
            incr open
            say unannotated $name [get_full_name $upstream]
        }
    }
    say pin $name [get_property $pin slew_max] [get_property $pin arrival_max_rise] [join $clocks ,] $driver $open
}

say section end

} message]} {
    say error [string map {\n " "} $message]
    exit 1
}
exit 0
