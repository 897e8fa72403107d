# Clock insertion and skew from the clock ports, on the flat setup of flat_timing.tcl

set flat_setup_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc stop {message} {
    puts "Error: clock: $message"
    exit 1
}

if {$clocks ne "propagated"} {
    stop "clocks are ideal, so there is no insertion to measure"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_mode $mode

# Sinks: flip-flops and SRAM clock pins. Clock gates pass the clock on and
# are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach instance [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [sta::find_pin [get_full_name $instance]/clk]
    if {$pin eq "NULL"} {
        stop "[get_full_name $instance] has no clk pin"
    }
    dict set sinks [get_full_name $pin] $pin
}
if {![dict size $sinks]} {
    stop "no clock sinks found"
}

# Late arrival of each sink's rising clock edge, by clock, in ps. The path
# iterators are empty until a search has run.
sta::worst_slack_cmd max
set arrivals {}
set missing {}
dict for {name pin} $sinks {
    set found 0
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind]} {
            continue
        }
        if {$kind ne "prop"} {
            stop "$clock reaches $name as an ideal clock"
        }
        set time [expr {1e12 * [$path arrival]}]
        if {![dict exists $arrivals $clock $name] || $time > [dict get $arrivals $clock $name]} {
            dict set arrivals $clock $name $time
        }
        set found 1
    }
    $iterator finish
    if {!$found} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    foreach name [lrange $missing 0 9] {
        puts "  no clock at $name"
    }
    stop "[llength $missing] of [dict size $sinks] sinks have no rising clock arrival"
}
puts "Arrivals at [dict size $sinks] sinks ([expr {[clock seconds] - $start}] s)"

# Sink groups: the top's own registers and each slice copy
proc group_of {name} {
    global design
    if {$design eq "bfe_slice"} {
        return slice
    }
    if {[regexp {^(u_slice_\d+)/} $name -> copy]} {
        return $copy
    }
    return top
}

proc spread {times} {
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc extreme {times pick} {
    set best ""
    dict for {name time} $times {
        if {$best eq "" || ($pick eq "max" ? $time > [dict get $times $best] : $time < [dict get $times $best])} {
            set best $name
        }
    }
    return $best
}

set failures 0
proc miss {message} {
    global failures
    puts "Error: clock: $message"
    incr failures
}

# Limits of the specification, flat from the clock ports
set insertion_limit 595.0
set skew_limit 100.0
puts [format "%-10s %-10s %7s %8s %8s %8s %8s" clock group sinks min mean max skew]
foreach clock [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $clock]
    set groups {}
    dict for {name time} $times {
        dict set groups [group_of $name] $name $time
    }
    foreach group [lsort [dict keys $groups]] {
        lassign [spread [dict get $groups $group]] count low mean high width
        puts [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high $width]
    }
    lassign [spread $times] count low mean high width
    puts [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock all $count $low $mean $high $width]
    puts [format "  latest   %s %.1f ps" [extreme $times max] $high]
    puts [format "  earliest %s %.1f ps" [extreme $times min] $low]
    if {$high > $insertion_limit} {
        miss [format "%s insertion %.1f ps is over %.0f ps" $clock $high $insertion_limit]
    }
    if {$width > $skew_limit} {
        miss [format "%s skew %.1f ps is over %.0f ps" $clock $width $skew_limit]
    }
}

# Budgets of the architecture, reported against, not judged
if {$design eq "bfe_slice" && $mode eq "func"} {
    if {![dict exists $arrivals clk]} {
        stop "clk reaches no sink"
    }
    lassign [spread [dict get $arrivals clk]] count low mean high width
    puts [format "Slice budget: insertion %.1f ps against 200 ps (%s), skew %.1f ps against 30 ps (%s)" \
              $high [expr {$high <= 200 ? "within" : "over"}] $width [expr {$width <= 30 ? "within" : "over"}]]
} elseif {$mode eq "func"} {

    # The AXI crossings see the largest gap between an axil_clk sink and a
    # top register on clk
    foreach clock {clk axil_clk} {
        if {![dict exists $arrivals $clock]} {
            stop "$clock reaches no sink"
        }
    }
    set top_registers {}
    dict for {name time} [dict get $arrivals clk] {
        if {[group_of $name] eq "top"} {
            dict set top_registers $name $time
        }
    }
    if {![dict size $top_registers]} {
        stop "clk reaches no top register"
    }
    lassign [spread $top_registers] - core_low core_mean core_high
    lassign [spread [dict get $arrivals axil_clk]] - axil_low - axil_high
    set gap [expr {max($axil_high - $core_low, $core_high - $axil_low)}]
    puts [format "axil_clk against clk top registers: %.1f ps against 25 ps (%s)" $gap \
              [expr {$gap <= 25 ? "within" : "over"}]]

    # Every copy has the same netlist and SPEF, so the spread of their mean
    # arrivals is the skew between the slice clock pins.
    set slice_times {}
    set means {}
    set inside 0.0
    dict for {name time} [dict get $arrivals clk] {
        set group [group_of $name]
        if {$group ne "top"} {
            dict lappend slice_times $group $time
        }
    }
    dict for {group times} $slice_times {
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set inside [expr {max($inside, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    set pins [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set offset [expr {abs($core_mean - [tcl::mathop::+ {*}$means] / [llength $means])}]
    puts [format "Budgets: inside a slice %.1f ps against 30, between slice pins %.1f ps against 25,\
                  top registers against the slices' mean %.1f ps against 25" $inside $pins $offset]
}

if {$failures} {
    exit 1
}
puts "Clock insertion and skew of $design within $insertion_limit and $skew_limit ps"
