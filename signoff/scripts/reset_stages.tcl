foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# first stages of each asynchronous reset pin, by clock domain
# A pin that two registers of one domain sample can be taken at different edges by them, so each domain
# must sample it in exactly one register. Pins of hardened blocks are listed, since each block checks its own.
set failed 0
foreach name $::env(RESET_PINS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        error "no reset port $name"
    }
    set stages {}
    foreach clock $::env(CLOCKS) {
        dict set stages $clock {}
    }
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {![llength $endpoints]} {
        error "reset port $name reaches no register or block pin"
    }
    foreach endpoint $endpoints {
        set cell [get_cells -of_objects $endpoint]
        set master [get_property $cell ref_name]
        if {$master in $::env(BLOCKS)} {
            puts "RESET $name block [get_full_name $endpoint]"
            continue
        }
        set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
        if {[llength $clock_pins] != 1} {
            error "[get_full_name $endpoint] ($master) is neither a register data pin nor a block pin"
        }
        set sources {}
        set frontier $clock_pins
        for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
            set next {}
            foreach pin $frontier {
                set net [get_nets -quiet -of_objects $pin]
                foreach source [get_ports -quiet -of_objects $net] {
                    if {[get_full_name $source] in $::env(CLOCKS)} {
                        lappend sources [get_full_name $source]
                    }
                }
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    lappend next {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                }
            }
            set frontier $next
        }
        set sources [lsort -unique $sources]
        if {[llength $sources] != 1} {
            error "register [get_full_name $cell] is clocked from '$sources', not from one of $::env(CLOCKS)"
        }
        dict lappend stages [lindex $sources 0] [get_full_name $cell]
    }
    dict for {clock cells} $stages {
        set count [llength $cells]
        if {$count > 1} {
            set failed 1
        }
        puts [format "RESET %s %s %d first stage%s %s" $name $clock $count [expr {$count == 1 ? "" : "s"}] [lsort $cells]]
    }
}
puts [expr {$failed ? "RESET FAIL" : "RESET PASS"}]
