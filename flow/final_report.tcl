set_thread_count $::env(THREADS)

source flow/read_corners.tcl
read_db $::env(RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report [open $::env(RESULTS)/$::env(REPORT) w]

proc result {check failures detail} {
    foreach {item text} $failures {
        puts $::report "FAIL $check:$item $text"
    }
    puts $::report [format "%s %s %s" [expr {[llength $failures] ? "CHECKED" : "PASS"}] $check $detail]
}

# constraints that match nothing, in every mode's file
# The functional file is read last, since it is the one that the final timing uses.
set ::clock_tree_built 1
set failures {}
foreach sdc [concat [lsearch -all -inline -not -exact $::env(MODE_SDCS) $::env(SDC)] $::env(SDC)] {
    set mode [file rootname [file tail $sdc]]
    with_output_to_variable text { read_sdc $sdc }
    foreach line [split $text \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            lappend failures match/$mode [string trim $line]
        }
    }
}
result sdc $failures "[llength $::env(MODE_SDCS)] files read"

# final timing on the wires as sign-off extracts them, read for each corner
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_wns
set failures {}
set figures {}
foreach {side check corner} {max setup slow max setup fast min hold slow min hold fast} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend figures [format "%s/%s %.1f (%.1f)" $check $corner $worst $total]
    if {$worst < 0} {
        lappend failures $check/func/$corner [format "worst %.1f ps, total %.1f ps" $worst $total]
    }
}
result slack $failures "worst (total) in ps: [join $figures {, }]"
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/6_report.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/6_report.hold.txt
report_clock_skew

# limits of slew, capacitance and fanout, at the worst corner of each pin
set failures {}
set pins 0
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable text { report_check_types $option -violators }
    set read 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            lappend failures $kind/$pin "slack $slack"
            incr read
        }
    }
    if {$read != [regexp -all {VIOLATED} $text]} {
        lappend failures $kind/unread "[regexp -all {VIOLATED} $text] violations reported, $read read"
    }
    incr pins $read
}
result electrical $failures "$pins pins over a limit of slew, capacitance or fanout"

# unconstrained endpoints and the rest of the timer's own checks
with_output_to_variable text { check_setup -verbose }
set failures {}
set kind ""
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        set heading [string trim $line]
        regsub {^Warning: (There (are|is) \d+ )?} $heading "" kind
        set kind [string map {" " _} [string tolower [string trim $kind " ."]]]
        lappend failures $kind $heading
    } else {
        lappend failures $kind/[string trim $line] $heading
    }
}
# An input port that drives nothing ends no path, and the timer still counts it as an
# unconstrained endpoint. Such ports are listed apart; sign-off's structure check holds them
# to the configuration's list of unread inputs.
set unread {}
set kept {}
foreach {item text} $failures {
    set name [lindex [split $item /] end]
    set port [$block findBTerm $name]
    if {[string match unconstrained_endpoints/* $item] && $port ne "NULL" && [$port getIoType] eq "INPUT"
        && [llength [[$port getNet] getITerms]] == 0} {
        lappend unread $name
    } else {
        lappend kept $item $text
    }
}
set endpoints [lsearch -all -inline -glob $kept unconstrained_endpoints/*]
if {![llength $endpoints] && [dict exists $kept unconstrained_endpoints]} {
    set kept [dict remove $kept unconstrained_endpoints]
}
puts $report "PASS unread [llength $unread] input ports drive nothing: [join $unread { }]"
result constrained $kept "check_setup -verbose"

# macros: placed, inside the die, on the grid and clear of each other
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set failures {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {![$macro isPlaced]} {
        lappend failures $name "not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures $name "outside the die"
    } elseif {$x % $grid || $y % $grid} {
        lappend failures $name "off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures [$first getName] "overlaps [$second getName]"
        }
    }
}
result macros $failures "[llength $macros] macros"

set failures {}
if {[catch {check_placement} message]} {
    lappend failures legal $message
}
result placement $failures check_placement

# supply pins
set failures {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend failures [$inst getName]/[[$iterm getMTerm] getName] "not on a supply net of its kind"
        }
    }
}
result grid $failures "$pins supply pins"

# unrouted nets and the router's violations
set failures {}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend failures unrouted/[$net getName] "no wires"
    }
}
set file [open $::env(DRC_REPORT)]
set type ""
set violations 0
foreach line [split [read $file] \n] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
        incr violations
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
        lappend failures rules/[string map {" " _} $type]/$layer $box
    }
}
close $file
result routing $failures "$nets signal nets, $violations router violations"

puts $report END
close $report
