lassign $argv level report_path pending_path

set checks {constrained sdc macros placement grid routing slack electrical}

set rows {}
if {[file exists $pending_path]} {
    set file [open $pending_path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        lappend rows $key $reason
    }
    close $file
}

proc pending {key} {
    lassign [split $key :] name check
    foreach {pattern reason} $::rows {
        if {[string match $pattern $key] || [string match $pattern $name:$check]} {
            return $reason
        }
    }
    return ""
}

set file [open $report_path]
set lines [split [string trim [read $file]] \n]
close $file

set failed 0
set seen {}
foreach line $lines {
    if {$line eq "END"} {
        dict set seen END 1
        continue
    }
    if {![regexp {^(PASS|CHECKED|FAIL) (\S+) ?(.*)$} $line -> status key detail]} {
        puts "FAIL unreadable line: $line"
        incr failed
        continue
    }
    if {$status ne "FAIL"} {
        dict set seen $key 1
        puts [format "%-7s %-12s %s" $status $key $detail]
        continue
    }
    set key $level:$key
    set reason [pending $key]
    if {$reason ne ""} {
        puts "pending $key $detail ($reason)"
    } else {
        puts "FAIL    $key $detail"
        incr failed
    }
}
foreach check [concat $checks END] {
    if {![dict exists $seen $check]} {
        puts "FAIL    $level:$check missing from $report_path"
        incr failed
    }
}

puts "gate $level: [expr {$failed ? "FAIL ($failed)" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
