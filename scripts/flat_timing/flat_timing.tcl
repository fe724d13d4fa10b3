# run by flat_timing.py, which sets the FLAT_ variables and reads every line printed here
proc say {args} { puts "flat: [join $args]" }

proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} { return "-" }
    return [get_full_name $object]
}

# the worst path end of a find_timing_paths call, as "slack startpoint endpoint"
proc worst {side args} {
    set best ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    if {$best eq ""} { return "none" }
    set start [[[$best path] start_path] pin]
    return "[format %.2f [sta::time_sta_ui [$best slack]]] [name_of $start] [name_of [$best pin]]"
}

proc by_slack {one other} {
    expr {[$one slack] < [$other slack] ? -1 : [$one slack] > [$other slack]}
}

proc leaves {instance} {
    set found {}
    set children [$instance child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {[$child is_leaf]} { lappend found $child } else { lappend found {*}[leaves $child] }
    }
    $children finish
    return $found
}

proc drives_nothing {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
        return [expr {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] <= 1}]
    }
    set net [get_nets -quiet $name]
    return [expr {[get_ports -quiet $name] ne "" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])}]
}

proc read_parasitics {} {
    # The top's file goes first. A net that crosses into a tile is then joined with the tile's half, whereas a
    # later read of the top would replace every such net with the top's half alone.
    if {$::env(FLAT_TOP_SPEF) ne ""} { read_spef $::env(FLAT_TOP_SPEF) }
    if {$::env(FLAT_BLOCK_SPEF) ne ""} {
        foreach copy $::copies { read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF) }
    }
}

set out $::env(FLAT_OUT)
set count $::env(FLAT_PATHS)

if {[catch {

say section liberty
# 1212 is a timing group on an output pin of a few kit cells, which the reader skips
suppress_msg 1212
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }
say libraries [llength $::env(FLAT_LIBERTY)]
say unit [sta::unit_scale time]

say section link
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design -no_black_boxes $::env(FLAT_TOP)
set top [sta::top_instance]
set copies {}
set children [$top child_iterator]
while {[$children has_next]} {
    set child [$children next]
    if {[get_name [$child cell]] eq $::env(FLAT_BLOCK)} { lappend copies $child }
}
$children finish
set all_leaves [leaves $top]
set unmapped 0
foreach leaf $all_leaves {
    if {[$leaf liberty_cell] eq "NULL"} { incr unmapped }
}
say cells [llength $all_leaves] unmapped $unmapped
foreach copy $copies {
    set cells [expr {[$copy is_leaf] ? 0 : [llength [leaves $copy]]}]
    say copy [get_full_name $copy] cells $cells
}
say copies [llength $copies]

say section parasitics
read_parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle
set part unannotated
set explained 0
set unexplained 0
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set part partial; continue }
    if {[regexp {^Found \d+ unannotated drivers} $line] || [string trim $line] eq ""} continue
    if {$part eq "partial"} {
        if {[regexp {^ \S} $line]} {
            incr partial
            say partial [string trim $line]
        }
        continue
    }
    # A driver that reaches no load has no wire to extract (the tree's dummy loads, unused address bits).
    set name [string trim $line]
    if {[drives_nothing $name]} {
        incr explained
    } else {
        incr unexplained
        say unannotated $name
    }
}
say annotation explained $explained unexplained $unexplained partial $partial

say section constraints
# The objects that start a false path, so that an endpoint fed only by them counts as explained.
set false_from {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
    set index [lsearch -exact $args -from]
    if {$index >= 0 && "-hold" ni $args} {
        foreach object [lindex $args $index+1] {
            if {![catch {get_full_name $object} name]} { dict set ::false_from $name 1 }
        }
    }
    # OpenSTA reads the command text of each calling frame as a list, so the call is built without {*}.
    uplevel 1 [linsert $args 0 sdc_set_false_path]
}
# Sign-off times the top with the tile copies and the SRAMs as macros by their Liberty views, so its port budgets
# count from the mean clock arrival at the top's own flops. The wires into the clock pins of the copies' flops and
# of the SRAMs are disabled while the constraints are read, so that the mean leaves them out here too.
set copy_names {}
foreach copy $copies { dict set copy_names [get_full_name $copy] 1 }
set macro_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $copy_names [lindex [split [get_full_name $pin] /] 0]]
        && ![get_property [[$pin instance] liberty_cell] is_memory]} continue
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} { lappend macro_clocks $edge }
        }
        $edges finish
    }
}
if {[llength $macro_clocks]} { set_disable_timing $macro_clocks }
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
read_sdc $::env(FLAT_SDC)
cd $here
# The clocks are set propagated again below, which also rebuilds the clock network that the disables had cut.
if {[llength $macro_clocks]} { unset_disable_timing $macro_clocks }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    say reference $clock $pin
}
say clocks [llength [all_clocks]]
# The SDC asked for arrivals, and a net keeps the model reduced then, even after a later set_load. Reading the
# parasitics again rebuilds every model. A net that was never timed keeps its detailed network, to which a second
# read_spef adds the same wires again, and the disabled wires left some nets untimed, so every net is timed first.
worst_slack -max
read_parasitics

say section checks
with_output_to_variable setup_text { check_setup -verbose }
set handle [open $out/check_setup.rpt w]
puts $handle $setup_text
close $handle
set kind ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> number words]} {
        set kind [string map {" " _} $words]
        say check $kind $number
        continue
    }
    if {[string trim $line] eq ""} continue
    set name [string trim $line]
    if {$kind eq "unconstrained_endpoints" || $kind eq "unconstrained_endpoint"} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set value [expr {$pin eq "" ? "X" : [sta::pin_sim_logic_value $pin]}]
        set starts [expr {$pin eq "" ? {} : [get_fanin -to $pin -startpoints_only -flat]}]
        set timed 0
        foreach start $starts {
            if {![dict exists $false_from [get_full_name $start]]} { incr timed }
        }
        if {$value in {0 1}} {
            say unconstrained $name constant_$value
        } elseif {[llength $starts] && !$timed} {
            say unconstrained $name false_path
        } else {
            say unconstrained $name open
        }
    } else {
        say check_item $kind $name
    }
}
say section checks_end

foreach {side word} {max setup min hold} {
    say section $word
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    say worst $word [format %.2f [worst_slack -$side]] tns [format %.2f [total_negative_slack -$side]] \
        failing [llength $failing]
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1]
    foreach end [lrange [lsort -command by_slack $ends] 0 $count-1] {
        set start [[[$end path] start_path] pin]
        set role [string map {" " _} [$end check_role]]
        say path $word [format %.2f [sta::time_sta_ui [$end slack]]] $role [name_of $start] [name_of [$end pin]]
    }
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 2 > $out/$word.rpt
}

say section tiles
# Paths that stay in one copy, then paths that cross into or out of any copy. The crossing paths of all copies are
# searched together, because a search through hierarchical pins is slow.
if {[llength $copies]} {
    set every_cell {}
    set every_input {}
    set boundary_in {}
    set boundary_out {}
    foreach copy $copies {
        set cells [leaves $copy]
        set inputs [get_pins -of_objects $cells -filter "direction == input"]
        foreach side {max min} {
            say tile [get_full_name $copy] $side internal [worst $side -from $cells -to $inputs]
        }
        lappend every_cell {*}$cells
        lappend every_input {*}$inputs
        lappend boundary_in {*}[get_pins -of_objects $copy -filter "direction == input"]
        lappend boundary_out {*}[get_pins -of_objects $copy -filter "direction == output"]
    }
    foreach side {max min} {
        say tile all $side entering [worst $side -through $boundary_in -to $every_input]
        say tile all $side leaving [worst $side -from $every_cell -through $boundary_out]
    }
} else {
    set inputs [get_pins -of_objects $all_leaves -filter "direction == input"]
    foreach side {max min} {
        say tile alone $side internal [worst $side -from $all_leaves -to $inputs]
        say tile alone $side entering [worst $side -from [all_inputs] -to $inputs]
        say tile alone $side leaving [worst $side -from $all_leaves -to [all_outputs]]
    }
}

say section end

} message]} {
    say error [string map {\n " "} $message]
    exit 1
}
exit 0
