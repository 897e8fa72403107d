# Hand-off SDC of one level, mode and corner, resolved on its database

# The Liberty is one corner's alone, because that corner's clock arrivals go
# into the numbers. With several corners in one session, the fast corner gets
# the slow corner's delays.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]

# Port delays are held back while the SDC is read. A delay against a register's
# clock pin (-reference_pin) names this layout's clock tree, so each one is set
# again below with that pin's clock arrival folded into its number.
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "lappend ::port_delays \[list $command \$args\]"
}
read_sdc $::env(SDC)
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Arrivals exist once the design has been timed.
report_worst_slack -max

# OpenSTA takes the late arrival at the reference pin for a -max delay and the
# early one for a -min delay. It is added to an input delay and taken from an
# output delay.
set resolved {}
foreach delay $port_delays {
  lassign $delay command words
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set pin [lindex $words $at+1]
    set words [lreplace $words $at $at+1]
    if {("-min" in $words) == ("-max" in $words)} {
      error "$command $words: give -min or -max with a reference pin"
    }
    set side [expr {"-min" in $words ? "min" : "max"}]
    set clock [sta::find_clock [lindex $words [lsearch -exact $words -clock]+1]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      error "no clock reaches the reference pin [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
    set value_at [lsearch -regexp $words {^-?[0-9.]+$}]
    set value [lindex $words $value_at]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lset words $value_at $value
    puts [format "%s -%s: %.1f ps at %s" $command $side $arrival [get_full_name $pin]]
  }
  lappend resolved [list $command $words]
}
foreach delay $resolved {
  lassign $delay command words
  $command {*}$words
}

# Derates take the same digits as times, so fewer than three would round 0.95.
write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
