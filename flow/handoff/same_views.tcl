set stamp_dir [lindex $argv 0]
set stamps [lsort [glob -nocomplain -directory $stamp_dir *.sha]]
if {![llength $stamps]} {
    puts "FAIL no stage stamps in $stamp_dir"
    exit 1
}

# hash of every file that a stage of the top read, by stage
set recorded {}
foreach stamp $stamps {
    set file [open $stamp]
    foreach line [split [read $file] \n] {
        if {[regexp {^([0-9a-f]{64})  (.+)$} $line -> hash path]} {
            dict set recorded $path [file rootname [file tail $stamp]] $hash
        }
    }
    close $file
}

set failures 0
foreach pair [lrange $argv 1 end] {
    lassign [split $pair =] built final
    if {![dict exists $recorded $built]} {
        puts "FAIL $built: no stage of the top records it"
        incr failures
        continue
    }
    if {![file exists $final]} {
        puts "FAIL $final: missing"
        incr failures
        continue
    }
    set hash [lindex [exec sha256sum $final] 0]
    dict for {stage used} [dict get $recorded $built] {
        if {$used eq $hash} {
            puts "PASS [file tail $final] equals the $built of stage $stage"
        } else {
            puts "FAIL [file tail $final] differs from the $built of stage $stage ([string range $used 0 11] against [string range $hash 0 11])"
            incr failures
        }
    }
}
puts "same views: [expr {$failures ? "FAIL, $failures differ or are missing" : "PASS"}]"
exit [expr {$failures > 0}]
