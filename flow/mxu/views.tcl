source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# Each mode's constraints are handed off with the port budgets' reference registers resolved, because the helper
# that finds them belongs to the sign-off tool, which the chip's flow does not have.
if {$view eq "constraints"} {
    namespace eval handoff {
        variable calls {}

        # the lines of a file, and the first line of the command that ends on each line
        proc parse {path} {
            set file [open $path]
            set lines [split [read $file] \n]
            close $file
            set starts {}
            set command ""
            set number 0
            foreach line $lines {
                incr number
                if {$command eq ""} {
                    set first $number
                }
                append command $line \n
                if {[string index $line end] ne "\\" && [info complete $command]} {
                    dict set starts $number $first
                    set command ""
                }
            }
            return [list $lines $starts]
        }

        # the comment lines nearest above a command in its paragraph
        proc reason {lines first} {
            set reason {}
            for {set index [expr {$first - 2}]} {$index >= 0} {incr index -1} {
                set line [string trim [lindex $lines $index]]
                if {$line eq ""} {
                    break
                }
                if {[string index $line 0] eq "#"} {
                    set reason [linsert $reason 0 $line]
                } elseif {[llength $reason]} {
                    break
                }
            }
            return $reason
        }

        proc names {objects} {
            set names {}
            foreach object $objects {
                if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
                    set name $object
                }
                lappend names $name
            }
            return [lsort -unique $names]
        }

        # an exception as its command, its flags and values, and the names in each of its object lists
        proc key {command arguments} {
            set flags {}
            set lists {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                    incr index
                    lappend lists [list $word [names [lindex $arguments $index]]]
                } elseif {[string is double -strict $word]} {
                    lappend flags [expr {double($word)}]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend lists [list objects [names $word]]
                }
            }
            return [list $command [lsort $flags] [lsort -index 0 $lists]]
        }

        # Written and source exceptions match when every object list shares a name, so that one split or merged by
        # write_sdc still finds its reason.
        proc matches {written source} {
            lassign $written command flags lists
            lassign $source source_command source_flags source_lists
            if {$command ne $source_command || $flags ne $source_flags ||
                [llength $lists] != [llength $source_lists]} {
                return 0
            }
            foreach entry $lists source_entry $source_lists {
                lassign $entry kind names
                lassign $source_entry source_kind source_names
                if {$kind ne $source_kind} {
                    return 0
                }
                set shared 0
                foreach name $names {
                    if {$name in $source_names} {
                        set shared 1
                        break
                    }
                }
                if {!$shared} {
                    return 0
                }
            }
            return 1
        }

        proc record {command arguments} {
            variable calls
            lappend calls [list [key $command $arguments] $::sta::include_line]
        }

        # worst slack in ps over the paths that the filter selects, empty where none is constrained
        proc worst {scene side args} {
            set worst ""
            foreach end [find_timing_paths {*}$args -scenes $scene -path_delay $side -group_path_count 1 \
                -sort_by_slack] {
                set slack [expr {[$end slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            return $worst
        }
    }

    # libraries and parasitics of both corners, slow first, so that the netlist links to the slow cells
    set corners [list SS $::env(SLOW_LIB_FILES) slow FF $::env(FAST_LIB_FILES) fast]
    set libraries {}
    foreach {corner files parasitics} $corners {
        foreach library $files {
            if {$library ni $libraries} {
                read_liberty $library
                lappend libraries $library
            }
        }
    }
    read_db $::env(VIEWS_DB)
    foreach {corner files parasitics} $corners {
        read_spef -name $parasitics $views/mxu_$parasitics.spef
    }

    # the mode's constraints as sign-off reads them, with each exception's call recorded
    set mode $::env(VIEWS_MODE)
    set source sdc/mxu.$mode.sdc
    set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing
        set_clock_groups}
    # OpenSTA takes repeated -through options from the text of the calling command, so each wrapper hands over by
    # tailcall, which leaves the SDC's own line as that command.
    foreach command $exceptions {
        rename ::$command ::handoff::tool_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            ::handoff::record COMMAND $args
            tailcall ::handoff::tool_COMMAND {*}$args
        }]
    }
    set_mode signoff
    foreach {corner files parasitics} $corners {
        define_scene signoff_$corner -mode signoff -liberty $files -spef $parasitics
    }
    set ::clock_tree_built 1
    read_sdc -mode signoff $source
    set_propagated_clock [all_clocks]
    set source_calls $handoff::calls
    lassign [handoff::parse $source] source_lines source_starts

    set references {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lappend references [split $key ,]
    }
    if {![llength $references]} {
        error "views: no reference register was resolved from $source"
    }

    # resolved constraints
    set written $::env(VIEWS_WORK)/mxu.$mode.written.sdc
    write_sdc -no_timestamp -digits 6 $written

    # each written exception with the reasons of the source exceptions that it matches
    set handoff::calls {}
    set_mode written
    read_sdc -mode written $written
    lassign [handoff::parse $written] written_lines written_starts
    set notes {}
    set matched {}
    foreach call $handoff::calls {
        lassign $call key last
        set reason {}
        foreach source_call $source_calls {
            lassign $source_call source_key source_last
            if {![handoff::matches $key $source_key]} {
                continue
            }
            lappend matched $source_last
            foreach line [handoff::reason $source_lines [dict get $source_starts $source_last]] {
                if {$line ni $reason} {
                    lappend reason $line
                }
            }
        }
        if {![llength $reason]} {
            error "views: [lindex $key 0] on line $last of $written has no written reason in $source"
        }
        dict set notes [dict get $written_starts $last] $reason
    }
    foreach source_call $source_calls {
        if {[lindex $source_call 1] ni $matched} {
            error "views: write_sdc left out [lindex $source_call 0 0] of line [lindex $source_call 1] of $source"
        }
    }
    foreach command $exceptions {
        rename ::$command {}
        rename ::handoff::tool_$command ::$command
    }

    # hand-off file: write_sdc's banner replaced, and the reasons above their exceptions
    set lines [list \
        "# Constraints of mode $mode of mxu, written by flow/mxu/views.tcl (make views) from $source on the" \
        "# database that MANIFEST names. The port delays count from these registers' clock pins, which are nearest" \
        "# the mean clock arrival at SS and FF in this layout:"]
    foreach reference $references {
        lappend lines "#   [lindex $reference 0]: [lindex $reference 1]"
    }
    lappend lines "# Times are in ps and capacitances in fF."
    set number 0
    set banner 1
    foreach line $written_lines {
        incr number
        if {$banner && [string index $line 0] eq "#"} {
            continue
        }
        set banner 0
        if {[dict exists $notes $number]} {
            lappend lines {*}[dict get $notes $number]
        }
        lappend lines $line
    }
    set constraints [join $lines \n]

    # a faulty hand-off file for check-views-sdc-selftest
    if {[info exists ::env(VIEWS_FAULT)]} {
        switch $::env(VIEWS_FAULT) {
            reference {
                set changed [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints]
            }
            derate {
                set changed [regsub -all -line {^set_timing_derate .*get_lib_cells.*$} $constraints {} constraints]
            }
            default {
                error "views: unknown fault $::env(VIEWS_FAULT)"
            }
        }
        if {!$changed} {
            error "views: the fault $::env(VIEWS_FAULT) changed nothing"
        }
    }
    foreach word {/opt/signoff clock_arrival mean_arrival} {
        if {[string first $word $constraints] >= 0} {
            error "views: the written constraints still name $word"
        }
    }
    set file [open $::env(VIEWS_SDC) w]
    puts -nonewline $file $constraints
    close $file

    # the hand-off file in a mode of its own, with the helper's commands removed
    rename ::at_mean_arrival {}
    rename ::mean_clock_arrival {}
    set_mode handoff
    foreach {corner files parasitics} $corners {
        define_scene handoff_$corner -mode handoff -liberty $files -spef $parasitics
    }
    read_sdc -mode handoff $::env(VIEWS_SDC)

    # worst setup and hold in both modes at both corners
    set_mode signoff
    set rows {}
    foreach {corner files parasitics} $corners {
        foreach side {max min} check {setup hold} {
            foreach scene [list signoff_$corner handoff_$corner] {
                dict set rows [list $corner $check all] $scene [handoff::worst $scene $side]
            }
        }
    }

    # The worst slack at each input port and at each endpoint, the outputs among them, is that of its vertex in each
    # scene. A path that no endpoint requires (an unread input, or one held by case analysis or false) keeps a
    # required time of 0 and is left out, as is an unconstrained one.
    sta::find_requireds
    set pins [lmap port [all_inputs -no_clocks] { sta::get_port_pin $port }]
    foreach pin [concat $pins [sta::endpoints]] {
        set name [get_full_name $pin]
        set vertex [lindex [$pin vertices] end]
        foreach edge {rise fall} {
            foreach side {max min} check {setup hold} {
                set iterator [$vertex path_iterator $edge $side]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    set slack [$path slack]
                    if {[$path required] == 0 || abs($slack) > 1e-3 ||
                        ![regexp {^\S+ (\S+)_(\S+) } [$path tag] -> scene corner]} {
                        continue
                    }
                    set key [list $corner $check $name]
                    set slack [expr {$slack * 1e12}]
                    if {![dict exists $rows $key ${scene}_$corner] || $slack < [dict get $rows $key ${scene}_$corner]} {
                        dict set rows $key ${scene}_$corner $slack
                    }
                }
                $iterator finish
            }
        }
    }

    # every port and every difference in the table
    set file [open $::env(VIEWS_COMPARE) w]
    puts $file [join {corner check path signoff_ps handoff_ps} \t]
    set compared 0
    set ports 0
    set endpoints 0
    set differing 0
    set largest 0.0
    set summary {}
    dict for {key slacks} $rows {
        lassign $key corner check name
        set before [expr {[dict exists $slacks signoff_$corner] ? [dict get $slacks signoff_$corner] : ""}]
        set after [expr {[dict exists $slacks handoff_$corner] ? [dict get $slacks handoff_$corner] : ""}]
        if {$before eq "" && $after eq ""} {
            continue
        }
        set endpoint 0
        if {$name eq "all"} {
            lappend summary "$check at $corner [format %.3f [expr {$before eq "" ? $after : $before}]] ps"
        } elseif {[string first / $name] < 0} {
            incr ports
        } else {
            incr endpoints
            set endpoint 1
        }
        incr compared
        if {$before eq "" || $after eq "" || abs($before - $after) > 0.01} {
            incr differing
        } else {
            set largest [expr {max($largest, abs($before - $after))}]
            if {$endpoint} {
                continue
            }
        }
        puts $file [join [list {*}$key $before $after] \t]
    }
    close $file
    set name [file tail $::env(VIEWS_SDC)]
    if {$differing} {
        error "views: FAIL $differing of $compared slacks of the hand-off constraints $name differ from those of\
            $source by more than 0.01 ps (see $::env(VIEWS_COMPARE))"
    }
    if {!$ports || !$endpoints} {
        error "views: FAIL no port or no endpoint of mode $mode was timed"
    }
    puts "views: $name: the worst setup and hold, $ports port slacks and $endpoints endpoint slacks at SS and FF lie\
        within 0.01 ps of those of $source (largest difference [format %.4f $largest] ps); [join $summary {, }]"
} else {
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(VIEWS_DB)

    # parasitics, extracted as in the final report
    # The kit's extraction rules hold a single corner, so the three files differ only in their date line.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/mxu_$view.spef
    read_spef $views/mxu_$view.spef

    # model constraints
    # The functional constraints are read without their port drivers: write_timing_model counts the clock port's
    # driving cell into every arc, and the chip's own cells drive these pins.
    set file [open sdc/mxu.func.sdc]
    set constraints [read $file]
    close $file
    regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
    if {[string match *set_driving_cell* $constraints]} {
        error "views: sdc/mxu.func.sdc sets a driving cell that is not on a line of its own"
    }
    set file [open $::env(VIEWS_WORK)/mxu_model.sdc w]
    puts -nonewline $file $constraints
    close $file
    read_sdc $::env(VIEWS_WORK)/mxu_model.sdc

    # One view serves both modes, so the scan enable keeps its arcs.
    unset_case_analysis [get_ports scan_en]

    # The arcs count the top's clock tree, which the chip balances against its own. With an ideal clock the arcs of
    # top-r13 were 440 to 620 ps off at SS.
    set_propagated_clock [all_clocks]

    # write_timing_model drops the derates, and the arcs are nominal. Nothing may time the design before it: after a
    # timing update it writes the clock-to-output arcs with the late derate, while the constraint arcs stay nominal
    # (res_data[5] at SS, 10 fF: 711 ps against 676 ps on top-r13). The port budgets' reference registers are therefore
    # not looked up here (::clock_tree_built is left unset); the view's arcs do not depend on the port delays.
    write_timing_model -library_name mxu_$view $views/mxu_$view.lib

    if {$view eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/abstract.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/mxu.v
        write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views/mxu_supply.v

        # supply straps on M8 and M9, which the abstract carries as the supply pins
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]
        set file [open $::env(VIEWS_WORK)/straps.tsv w]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} continue
                    set layer [[$wire getTechLayer] getName]
                    if {$layer ni {M8 M9}} continue
                    puts $file [join [list $name $layer {*}[lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] \
                        [$wire yMax]] { expr {double($value) / $units} }]] \t]
                }
            }
        }
        close $file
    }
}
