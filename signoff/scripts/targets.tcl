set utilization_target 63.0
set slvt_target 35.0
set partitions 4
set failures 0

proc result {name passed detail} {
    puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# the floorplan check's own lines, read from its log of each final layout
proc check_line {level pattern} {
    set file [open $::env([string toupper $level]_CHECK)]
    set text [read $file]
    close $file
    set found [regexp -inline -line $pattern $text]
    if {![llength $found]} {
        error "no line like '$pattern' in the floorplan check of $level"
    }
    return [lrange $found 1 end]
}

# "at 63%" is taken as any figure that rounds to it
lassign [check_line l1c_part {^(?:PASS|FAIL)\s+utilization\s+([0-9.]+)%}] used
result "utilization l1c_part" [expr {abs($used - $utilization_target) < 0.5}] \
    [format "%.1f%% of cells, taps and macros over the core, target %.0f%%" $used $utilization_target]

lassign [check_line l1c_part {^(?:PASS|FAIL)\s+slvt share\s+(\d+) of (\d+) cells}] part_slvt part_cells
lassign [check_line l1c_top {^(?:PASS|FAIL)\s+slvt share\s+(\d+) of (\d+) cells}] top_slvt top_cells
set slvt [expr {$partitions * $part_slvt + $top_slvt}]
set cells [expr {$partitions * $part_cells + $top_cells}]
set share [expr {100.0 * $slvt / $cells}]
set part_share [expr {100.0 * $part_slvt / $part_cells}]
set top_share [expr {100.0 * $top_slvt / $top_cells}]
result "slvt share" [expr {$part_share <= $slvt_target && $top_share <= $slvt_target && $share <= $slvt_target}] \
    [format "%.1f%% in l1c_part, %.1f%% in l1c_top, %d of %d cells (%.1f%%) in the whole design, at most %.0f%%" \
        $part_share $top_share $slvt $cells $share $slvt_target]

# grid as built, the tables of the hand-off
foreach report $::env(GRID_REPORTS) {
    set file [open $report]
    set rows [llength [regexp -all -inline -line {^\s*"M\d+", "(?:VDD|VSS)",} [read $file]]]
    close $file
    result "grid [lindex [split [file tail $report] .] 0]" [expr {$rows > 0}] "$rows strap groups in $report"
}

puts "targets: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
