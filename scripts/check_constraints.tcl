# SDC check: every object it names exists and every endpoint is constrained

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)

# A get_* without -quiet stops the read when any of its patterns, or the
# whole result, finds nothing.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "SDC names nothing: $message"
    }
    ::sta::sta_warn_only $id $message
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind a clock gate untimed in the shift mode. The
# check frees scan_en there to see those registers. Sign-off times the shift
# mode with it held.
if {[info exists ::env(FREE_PORTS)]} {
    foreach port $::env(FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
}

set report [file join [file dirname $::env(DATABASE)] check_setup_[file rootname [file tail $::env(SDC)]].txt]
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    puts "Error: check_setup findings for $::env(SDC) on $::env(DATABASE)"
    exit 1
}
puts "Constraints clean: $::env(SDC) on $::env(DATABASE)"
