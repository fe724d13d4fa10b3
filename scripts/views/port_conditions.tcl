# Conditions at the top's pins for scripts/views/port_check.py. PORT_FRAME = signoff reads the functional
# constraints as sign-off does, PORT_FRAME = view without their port drivers, as the timing views are written.
source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set frame $::env(PORT_FRAME)

set file [open sdc/mxu.func.sdc]
set constraints [read $file]
close $file
if {$frame eq "view"} {
    regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
}
set file [open $::env(PORT_OUT).sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $::env(PORT_OUT).sdc
set_propagated_clock [all_clocks]

proc extreme {pin edge side} {
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
            set best $time
        }
    }
    $paths finish
    return $best
}

# late rise, late fall, early rise, early fall, in ps
proc arrivals {pin} {
    set times {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set time [extreme $pin $edge $side]
            lappend times [expr {$time eq "" ? "-" : [format %.4f [expr {$time * 1e12}]]}]
        }
    }
    return $times
}

proc emit {args} {
    puts $::out [join $args \t]
}

proc iterm_pins {port} {
    set pins {}
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
        lappend pins [list [$iterm isInputSignal] [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    return $pins
}

set out [open $::env(PORT_OUT) w]
sta::worst_slack_cmd max

# clock arrival at sign-off's reference registers
set file [open $::env(PORT_SIGNOFF_TSV)]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
        emit clock_pin [lindex $fields 2] {*}[arrivals [get_pins [lindex $fields 2]]]
    }
}
close $file
if {$frame eq "signoff"} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        emit reference {*}[split $key ,]
    }
}

# input ports, their first cells and the arcs through those cells (delays before derating)
foreach port [all_inputs] {
    set name [get_full_name $port]
    emit input $name {*}[arrivals [sta::get_port_pin $port]]
    foreach entry [iterm_pins $port] {
        lassign $entry is_input load
        if {!$is_input} continue
        emit load $name [get_full_name $load] {*}[arrivals $load]
        foreach edge [get_timing_edges -from $load] {
            set delays [lmap property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
                get_property $edge $property
            }]
            emit arc $name [get_full_name $load] [get_full_name [get_property $edge to_pin]] \
                [get_property $edge sense] {*}$delays
        }
    }
}

if {$frame eq "signoff"} {
    # each input port's worst path, with the clock arrival at its capture register
    foreach port [all_inputs] {
        foreach side {max min} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set clock_path [$end target_clk_path]
            if {$clock_path eq "NULL"} continue
            set clock_pin [$clock_path pin]
            emit capture [get_full_name $port] $side [get_full_name [[$end path] pin]] [get_name [$end target_clk]] \
                [get_full_name $clock_pin] \
                [format %.4f [expr {[$end slack] * 1e12}]] {*}[arrivals $clock_pin]
        }
    }

    # output ports: required times, and the wire from each port's driver
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        set required {}
        foreach side {max min} sign {1 -1} {
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                set slack [get_property $pin slack_${side}_$edge]
                if {[catch {lappend required [format %.4f [expr {$arrival + $sign * $slack}]]}]} {
                    lappend required -
                }
            }
        }
        set name [get_full_name $port]
        emit output $name {*}$required {*}[arrivals $pin]
        foreach entry [iterm_pins $port] {
            lassign $entry is_input driver
            if {$is_input} continue
            emit driver $name [get_full_name $driver] {*}[arrivals $driver]
        }
    }
}
close $out
