# Procedures of the ECO stages on the routed top (flow/mxu/eco.tcl, flow/mxu/eco_final.tcl): the pins of every signal
# net, the slack summary, and detailed routing that clears and retries nets left in pieces or cells without pin
# access. flow/mxu/eco.tcl still carries its own copy of the same procedures, since its stage has not run again
# since they moved here.

# every signal net's pins with their cells' masters and positions, to find the nets that the repair touched: a
# resized cell keeps its place, but its pins change shape and place within it
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc report_slack {label} {
    utl::info FLW 960 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The wires of every signal net on a cell and on the cells within 2 um of it are removed (their global routes
# stay). Returns the number of nets cleared.
proc clear_nets_near {block inst} {
    set micron [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set margin [expr {2 * $micron}]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    set cleared 0
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
        if {[[$other getMaster] isBlock]} continue
        foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Pin access again for the cells that moved or are new. In top-r5 the router stopped on an unchanged flop's scan
# enable pin without an access point (DRT-1231), on a net the ECO had not touched. When it stops so, the wires of
# every net on that cell and on the cells within 2 um of it are removed (their global routes stay) and the router
# runs again, up to eight times.
proc route_eco {block} {
    set micron [$block getDbUnitsPerMicron]
    set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "7_eco"}]
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::info FLW 993 "detailed routing attempt $attempt starts"
        utl::teeStringBegin
        set failed [catch {
            pin_access
            detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter 64 -verbose 1
        } result]
        set text [utl::teeStringEnd]
        if {!$failed} return
        # The router prints the nets that it left in pieces outside its logger; they are read from this stage's log,
        # after the marker of this attempt.
        if {[regexp {DRT-0206} $result]} {
            set log $::env(LOG_DIR)/$stem.log
            after 2000
            if {![file exists $log]} {
                utl::error FLW 991 "detailed routing left nets in pieces (DRT-0206), and the log $log that names them is missing"
            }
            set stream [open $log]
            set whole [read $stream]
            close $stream
            set start [string last "detailed routing attempt $attempt starts" $whole]
            if {$start < 0} {
                utl::error FLW 992 "detailed routing left nets in pieces (DRT-0206), and the log $log lacks attempt $attempt"
            }
            append text [string range $whole $start end]
        }
        # A net left in pieces (DRT-0206; three nets, two of them on tile pins, in top-r8's second ECO stage) loses
        # its wires and is routed again from its global route.
        set broken [regexp -all -inline {checkConnectivity break, net (\S+)} $text]
        if {[llength $broken]} {
            set cleared 0
            foreach {- name} $broken {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 986 "detailed routing left net $name in pieces, and the net is not found"
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr cleared
                }
            }
            utl::warn FLW 987 "detailed routing left [expr {[llength $broken] / 2}] nets in pieces (attempt $attempt): $cleared lose their wires"
            continue
        }
        if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
            utl::error FLW 968 "detailed routing stopped: $result"
        }
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 969 "detailed routing stopped on $pin, whose cell is not found"
        }
        set cleared [clear_nets_near $block $inst]
        utl::warn FLW 970 "detailed routing stopped on $pin without access (attempt $attempt): $cleared nets near it lose their wires"
    }
    utl::error FLW 971 "detailed routing stopped on pins without access eight times"
}

# The signal nets named in a detailed-routing marker report lose their wires, so that a further routing run takes
# them again from their global routes. In top-r9 the router ended at its last iteration with three M6 spacing
# markers between input-word nets and the supply straps. With clear 0 the nets are only counted. Returns the number
# of such nets; a report that is missing, or a marker net that cannot be found, stops the stage.
proc clear_marker_nets {block report {clear 1}} {
    if {![file exists $report]} {
        utl::error FLW 980 "the detailed-routing marker report $report is missing"
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set markers 0
    set names {}
    foreach line $lines {
        if {[string match "violation type:*" $line]} {
            incr markers
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set found 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                incr found
                if {$name ni {VDD VSS} && $name ni $names} {
                    lappend names $name
                }
            }
        }
        if {!$found} {
            utl::warn FLW 981 "a marker in $report names no net: $line"
        }
    }
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 982 "the marker report names net $name, which is not found"
        }
        set wire [$net getWire]
        if {$clear && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::info FLW 983 "$markers routing markers in $report on [llength $names] signal nets; $cleared lose their wires"
    return [llength $names]
}
