# Hand-off SDC check: it reads alone in plain OpenSTA and every port but the clocks has a delay

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# A name that matches nothing drops its constraint with a warning only, so it
# stops the read here. Outside the project no other file can be sourced, so a
# source stops it too.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "the SDC names nothing: $message"
  }
  ::sta::sta_warn_only $id $message
}
rename source {}
proc source {args} {
  error "the SDC sources [lindex $args end], which the hand-off does not hold"
}
read_sdc $::env(SDC)

# Clock ports and ports that the SDC holds constant are left out by check_setup
# itself.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set findings [sta::redirect_string_end]
set undelayed [expr {[info exists ::env(UNDELAYED_PORTS)] ? $::env(UNDELAYED_PORTS) : {}}]
set missing {}
foreach line [split $findings \n] {
  if {[string match "  *" $line]} {
    set port [string trim $line]
    if {$port ni $undelayed} {
      lappend missing $port
    }
  }
}
if {[llength $missing]} {
  error "ports without a delay: [join $missing]"
}
puts "Hand-off SDC reads alone and delays every port: $::env(SDC)"
