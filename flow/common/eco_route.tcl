# Detailed routing on a routed database after an ECO: procedures shared by the lane's and the top's ECO stages
#
# An ECO's detailed route keeps every wire that it does not take off, and three things in such a database stop or
# stall the router (runs/2026-12-26-lane-eco.rst):
# - New cells change the access patterns of their rows, so a routed net can end at a pin's old access point.
# - Clock nets under the tree's spacing rule, read back from the database, break that rule at their own pin vias.
# - A pin of an untouched net can come out without an access point during the route (DRT-1231).

# Wires of the named signal nets removed; returns their count
proc strip_wires {names} {
    set block [ord::get_db_block]
    set unwired 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    return $unwired
}

# Preferred access points of the cell pins of every routed signal net, by pin
proc preferred_access {} {
    set points {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            dict set points $iterm [list [$net getName] [access_of $iterm]]
        }
    }
    return $points
}

proc access_of {iterm} {
    set point {}
    foreach access [$iterm getPrefAccessPoints] {
        lappend point [$access getPoint] [[$access getLayer] getName]
    }
    return $point
}

# Pin access for the new cells; a routed net whose wire ends at a pin's old access point, or that has a cell pin left
# without any, loses its wires. Macro pins keep their access points elsewhere. Returns the names of those nets.
proc strip_moved_access {} {
    set access_before [preferred_access]
    pin_access
    set moved {}
    dict for {iterm state} $access_before {
        lassign $state name point
        if {[access_of $iterm] ne $point} {
            dict set moved $name 1
        }
    }
    set names [dict keys $moved]
    strip_wires $names
    puts "routed nets with a pin whose access point moved: [llength $names] [lrange $names 0 9]"
    return $names
}

# Names of the nets under a non-default rule: the clock tree's spacing rule. They lose their wires before every
# detailed route and are routed again under their rule: read back from the database, the routed nets break its double
# spacing at their own pin vias, beside the M1 and M2 rails and inside the clock gates, which the router had placed as
# access vias and then cannot mend (on the lane, 170 of 670 markers after the second iteration; the 25 on M1 stood
# through every later iteration). Taking the rule off the nets left them as they were.
proc ruled_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# The nets of the pins that DRT-1231 errors name among the router's captured messages, in order and without repeats;
# an empty list where there is none. One route can report several such pins: in the seventh run's top ECO the third
# attempt named two, and only the first net was routed again, so the fourth attempt stopped on the second
# (runs/2026-12-27-signoff-run7.rst). The database keeps the netlist's escaped brackets in instance names, as the
# error does. A pin that cannot be found, or that has no net, is an error.
proc access_error_nets {messages} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names pin $pin_name, which is not in the database"
        }
        set iterm [$inst findITerm [file tail $pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names pin $pin_name, which has no net"
        }
        set name [[$iterm getNet] getName]
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Marker count and the names of the marked nets in a router's marker report
proc marker_nets {report} {
    set nets {}
    set count 0
    set lines [open $report]
    foreach line [split [read $lines] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
        foreach word [regexp -all -inline {net:\S+} $line] {
            dict set nets [string range $word 4 end] 1
        }
    }
    close $lines
    return [list $count [dict keys $nets]]
}

# Detailed route of the nets without wires, every other wire kept
# Pin access runs first (strip_moved_access), and the clock nets under the spacing rule lose their wires before each
# route. A pin without an access point in the route (DRT-1231) takes its net's wires off and the route starts again,
# four attempts at most. While more markers stand than the limit, their nets lose their wires for another pass, up to
# the number of passes given. The router's messages are captured, since a stage's log file is written in blocks.
# Returns the marker count of the last pass.
proc route_unwired {drc_report limit passes} {
    strip_moved_access
    set ruled [ruled_nets]
    for {set pass 1} {1} {incr pass} {
        for {set attempt 1} {1} {incr attempt} {
            puts "clock nets under a spacing rule routed again: [strip_wires $ruled]"
            utl::teeStringBegin
            set failed [catch {detailed_route -droute_end_iter 30 -verbose 1 -output_drc $drc_report \
                -drc_report_iter_step 5} message]
            set messages [utl::teeStringEnd]
            if {!$failed} break
            set nets [access_error_nets $messages]
            if {$attempt >= 4 || ![llength $nets]} {
                error $message
            }
            puts "detailed route, attempt $attempt: pins of [join $nets {, }] have no access point, the nets are routed\
                again"
            strip_wires $nets
        }
        lassign [marker_nets $drc_report] markers nets
        puts "detailed route, pass $pass: $markers markers on [llength $nets] nets"
        if {$markers <= $limit || $pass >= $passes} {
            return $markers
        }
        strip_wires $nets
    }
}
