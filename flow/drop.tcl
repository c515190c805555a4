# The solver takes each layer's resistance per micron times its minimum width. Only the platform's
# layer and via values are read, since its wire estimates need a linked Liberty. The platform gives
# M8 and M9 none, so both take the value that sign-off uses.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[string match "set_layer_rc *" $line]} {
        eval $line
    }
}
close $file
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# worst drop over every instance pin of a voltage file, as {percent millivolts place}
proc worst_drop {path volts supply} {
    set file [open $path]
    gets $file
    set worst -1.0
    set pins 0
    while {[gets $file line] >= 0} {
        if {[llength [set fields [split $line ,]]] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "drop: unread line in $path: $line"
        }
        lassign $fields inst terminal layer x y voltage
        incr pins
        if {abs($voltage - $volts) > $worst} {
            set worst [expr {abs($voltage - $volts)}]
            set where "$inst at $x $y"
        }
    }
    close $file
    if {!$pins} {
        error "drop: no instance pin in $path"
    }
    return [list [expr {100.0 * $worst / $supply}] [expr {1e3 * $worst}] $where]
}
