# run by clock_notes.py, which sets the NOTES_ variables and reads every line printed here
proc say {args} { puts "notes: [join $args]" }

proc time_ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return - }
    return [format %.4f $value]
}

# every register clock pin with its late and early rise arrival, the tile copies and the SRAMs by kind
proc arrivals {frame} {
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        set kind [expr {$cell in $::macros ? ($cell eq $::tile ? "tile" : "macro") : "register"}]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $clocks]} { set clocks - }
        say arrival $frame $kind [join [lsort $clocks] ,] [get_full_name $pin] \
            [time_ps [get_property $pin arrival_max_rise]] [time_ps [get_property $pin arrival_min_rise]]
    }
}

if {[catch {

say section liberty
# 1212 is a timing group on an output pin of a few kit cells, which the reader skips
suppress_message STA 1212
foreach library $::env(NOTES_LIBERTY) { read_liberty $library }
say unit [sta::unit_scale time]

say section database
read_db $::env(NOTES_ODB)
read_spef $::env(NOTES_SPEF)

# A driver whose net reaches no load has no wire to extract (the tree's dummy loads, unused inputs). Any other
# driver without parasitics means a file of another database.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
        set own 1
    } else {
        set net [get_nets -quiet $name]
        set own 0
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own} {
        say unannotated $name
    }
}

set tile $::env(NOTES_TILE)
set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}
say macros [llength $macros]

say section constraints
set ::clock_tree_built 1
set here [pwd]
cd $::env(NOTES_ROOT)
read_sdc $::env(NOTES_SDC)
cd $here
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    say reference {*}[split $key ,]
}
say clocks [llength [all_clocks]]

# sign-off's frame, derates included
say section signoff
arrivals signoff

# the capture register's clock pin on each input's worst paths, and the launch register's output pin on each output's
if {$::env(NOTES_PORTS)} {
    foreach port [all_inputs -no_clocks] {
        foreach side {max min} {
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
                set clock_path [$end target_clk_path]
                if {$clock_path eq "NULL"} continue
                say port input [get_full_name $port] $side [get_full_name [$clock_path pin]]
            }
        }
    }
    foreach port [all_outputs] {
        foreach side {max min} {
            foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
                set start [[$end path] start_path]
                if {$start eq "NULL"} continue
                say port output [get_full_name $port] $side [get_full_name [$start pin]]
            }
        }
    }
}

# the same constraints without their derates
say section nominal
unset_timing_derate
arrivals nominal

say section end

} message]} {
    say error [string map {\n " "} $message]
    exit 1
}
exit 0
