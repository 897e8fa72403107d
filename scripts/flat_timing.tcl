# Flat timing of the assembled netlists, one corner a session (sta or openroad)

suppress_msg 1212 198 199
set root [file normalize [file join [file dirname [info script]] ..]]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "bfe_top"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set failures 0
set start [clock seconds]

proc fail {message} {
    global failures
    puts "Error: flat: $message"
    incr failures
}

proc stop {message} {
    puts "Error: flat: $message"
    exit 1
}

proc readable {path {name ""}} {
    if {![file isfile $path] || ![file readable $path]} {
        stop [string trim "$name $path is not a readable file"]
    }
    return $path
}

proc input_file {name default} {
    return [readable [expr {[info exists ::env($name)] ? $::env($name) : $default}] $name]
}

# A case may change the inputs here, or define a proc 'damage' that runs once
# the constraints of a mode are read.
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

# Liberty of the corner
set kit_corners {slow SS typical TT fast FF}
if {![dict exists $kit_corners $corner]} {
    stop "corner $corner is none of [dict keys $kit_corners]"
}
set tag [dict get $kit_corners $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty [readable $library/asap7sc7p5t_$name]
    }
}

# The SRAM views are typical only and serve every corner
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty [readable $library/$sram.lib]
}

# Netlists
# The slice is read as a module, so every u_slice_i is a hierarchical instance
# of the real slice netlist and not its Liberty view.
set slice_results $root/build/flow/bfe_slice/results/asap7/bfe_slice/base
set top_results $root/build/flow/bfe_top/results/asap7/bfe_top/base
read_verilog [input_file SLICE_NETLIST $slice_results/6_final.v]
if {$design eq "bfe_top"} {
    read_verilog [input_file TOP_NETLIST $top_results/6_final.v]
}
link_design $design

# Unlinked instances
# Taps, fill and decap have no Liberty, so only they may stay black boxes.
set physical {TAPCELL_* FILLER* DECAP* TAP_* ENDCAP*}
set cells 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
        incr cells
        continue
    }
    set name [[$instance cell] name]
    set allowed 0
    foreach pattern $physical {
        if {[string match $pattern $name]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend unlinked "[get_full_name $instance] ($name)"
    }
}
if {[llength $unlinked]} {
    foreach item [lrange $unlinked 0 19] {
        puts "  unlinked $item"
    }
    stop "[llength $unlinked] instances are not linked"
}

# Every slice copy must be the netlist, not a leaf
set copies {}
if {$design eq "bfe_top"} {
    for {set index 0} {$index < 8} {incr index} {
        set instance [sta::find_instance u_slice_$index]
        if {$instance eq "NULL" || [$instance is_leaf]} {
            stop "u_slice_$index is not a hierarchical instance of bfe_slice"
        }
        lappend copies u_slice_$index
    }
}
puts [format "Linked %s: %d cells with Liberty, slices %s (%d s)" $design $cells \
          [expr {[llength $copies] ? $copies : "none"}] [expr {[clock seconds] - $start}]]

# Parasitics
# Without SPEF (PARASITICS=none) the wires count as ideal, which serves only
# while the routed netlists do not exist.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
if {$parasitics eq "spef"} {
    set slice_spef [input_file SLICE_SPEF $slice_results/6_final.spef]
    if {$design eq "bfe_top"} {
        read_spef [input_file TOP_SPEF $top_results/6_final.spef]
        foreach copy $copies {
            read_spef -path $copy $slice_spef
        }
    } else {
        read_spef $slice_spef
    }

    # Annotated share of the drivers. A driver without loads, such as the
    # output of a tree's dummy load cell, has no net to extract.
    set drivers 0
    foreach instance [sta::network_leaf_instances] {
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_driver]} {
                incr drivers
            }
        }
        $pins finish
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        stop "report_parasitic_annotation gave no driver counts"
    }
    set unloaded 0
    set listed [string range $report 0 [string first "partially unannotated" $report]]
    foreach line [split $listed "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        set connections 0
        if {$net ne "NULL"} {
            set others [$net pin_iterator]
            while {[$others has_next] && $connections < 2} {
                $others next
                incr connections
            }
            $others finish
            set terms [$net term_iterator]
            while {[$terms has_next] && $connections < 2} {
                $terms next
                incr connections
            }
            $terms finish
        }
        if {$connections < 2} {
            incr unloaded
        }
    }
    set unannotated [expr {$bare + $partial - $unloaded}]
    set minimum [expr {[info exists ::env(MIN_ANNOTATED_PCT)] ? $::env(MIN_ANNOTATED_PCT) : 99.9}]
    set share [expr {$drivers > $unloaded ? 100.0 * ($drivers - $unloaded - $unannotated) / ($drivers - $unloaded) : 0.0}]
    puts [format "Parasitics: %d drivers, %d without loads, %d not or partly annotated, %.2f%% annotated (%d s)" \
              $drivers $unloaded $unannotated $share [expr {[clock seconds] - $start}]]
    if {$share < $minimum} {
        stop [format "only %.2f%% of the drivers have parasitics (at least %.1f%%)" $share $minimum]
    }
} elseif {$parasitics ne "none"} {
    stop "PARASITICS is $parasitics, neither spef nor none"
} else {
    puts "Parasitics: none, wires are ideal"
}

# Clocks are propagated once the tree is built. CLOCKS=ideal serves only a
# database without a tree, whose clock nets have one driver for every sink.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
    stop "CLOCKS is $clocks, neither propagated nor ideal"
}

# Constraints of a mode. The SRAM derate of the SDC is applied here too, so
# that it never depends on whether the SDC found their views.
proc read_mode {mode} {
    global root design clocks start
    read_sdc [input_file SDC_$mode $root/constraints/${design}_$mode.sdc]
    set srams [get_lib_cells -quiet */fakeram*]
    if {![llength $srams]} {
        stop "no SRAM Liberty cells to derate"
    }
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }

    # OpenSTA passes no rising edge through a clock gate whose SE is held at
    # 1, which leaves every register behind it untimed in shift. So scan_en's
    # value is moved onto the scan flops' own SE pins, and the chains are
    # still timed with scan enabled.
    set gates {}
    set selects {}
    foreach instance [sta::network_leaf_instances] {
        set gate [string match ICG* [[$instance cell] name]]
        set pin [$instance find_pin ENA]
        if {$gate && $pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
            stop "[get_full_name $pin] is held at 1, so the registers behind it are not timed"
        }
        set pin [$instance find_pin SE]
        if {$pin eq "NULL" || [sta::pin_sim_logic_value $pin] ne "1"} {
            continue
        }
        if {$gate} {
            lappend gates $pin
        } else {
            lappend selects $pin
        }
    }
    if {[llength $gates]} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 $selects

        # scan_en stays static through the whole shift, and the SDC held it
        # constant, so no path starts from it here either.
        set_false_path -from [get_ports scan_en]
        foreach pin $gates {
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                stop "[get_full_name $pin] is still held at 1"
            }
        }
        puts "Scan enable held on [llength $selects] scan flops, not on [llength $gates] clock gates"
    }
    if {[llength [info procs ::damage]]} {
        ::damage
    }
    puts "Constraints of $mode read ([expr {[clock seconds] - $start}] s)"
}

# clock_insertion.tcl stops here
if {[info exists flat_setup_only]} {
    return
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_mode $mode

# Registers without a clock are left untimed
sta::redirect_string_begin
check_setup -no_clock
set unclocked [sta::redirect_string_end]
if {[regexp {(\d+) unclocked register/latch pin} $unclocked -> count]} {
    fail "$mode $corner: $count register clock pins have no clock"
}

# Slack by corner: setup at slow and typical, hold at every corner
set checks [dict get {slow {max min} typical {max min} fast {min}} $corner]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$root/build/sta/flat"}]
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
file mkdir $reports
set file [file join $reports ${design}_${mode}_$corner.rpt]
set channel [open $file w]
foreach check $checks {
    set kind [dict get {max setup min hold} $check]
    set wns [sta::worst_slack_cmd $check]
    set tns [sta::total_negative_slack_cmd $check]
    if {$wns > 1e29} {
        fail "$mode $corner: no $kind check found"
        continue
    }
    set line [format "%-5s %-7s %-5s WNS %8.1f ps  TNS %10.1f ps  (%d s)" $mode $corner $kind \
                  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [expr {[clock seconds] - $start}]]
    puts $line
    puts $channel $line
    sta::redirect_string_begin
    report_checks -path_delay $check -group_path_count $paths -format full_clock_expanded \
        -fields {slew cap} -digits 1
    puts $channel [sta::redirect_string_end]
    if {$wns < 0} {
        fail [format "%s %s: %s slack %.1f ps is negative" $mode $corner $kind [sta::time_sta_ui $wns]]
    }
}
close $channel
puts "Worst paths in $file"

if {$failures} {
    exit 1
}
puts "Flat timing of $design passed in $mode at $corner"
