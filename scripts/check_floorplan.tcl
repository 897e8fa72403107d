# Floorplan and scan rules of the placed slice and its flow settings

read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
source [file join [file dirname [file normalize $::env(CONFIG)]] geometry.tcl]

set failures 0
proc fail {rule message} {
    global failures
    puts "Error: $rule: $message"
    incr failures
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Flow settings
set settings {}
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

# Routing layers M1 to M6
foreach {name lowest highest} {MIN_ROUTING_LAYER 1 6 MAX_ROUTING_LAYER 6 6} {
    if {![dict exists $settings $name] || ![regexp {^M(\d)$} [dict get $settings $name] -> level]
        || $level < $lowest || $level > $highest} {
        fail layers "$name must be set between M$lowest and M$highest in $::env(CONFIG)"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                fail layers "[$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Core %.3f x %.3f um, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] $utilization]
# The outline is set for 54% after the scan swap. Port buffers and repair may
# add up to ten points by the end of placement.
set max_utilization 64.0
if {$utilization > $max_utilization} {
    fail utilization [format "%.1f%% exceeds %.0f%%" $utilization $max_utilization]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {$aspect < 1.3 || $aspect > 1.7} {
    fail outline [format "height over width is %.2f, not near 1.5" $aspect]
}

# Macros: orientation, edge rule, halo
set orientations {
    u_bift/u_fbm_lo/u_ram MY
    u_bift/u_fbm_hi/u_ram R0
    u_bift/u_entry/u_ram MY
    u_head_buffer/u_bank_0/u_ram R0
    u_head_buffer/u_bank_1/u_ram R0
    u_nbr_table/u_table/u_ram R0
}
dict for {name orientation} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail macros "$name is missing"
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail orientation "$name is [$inst getOrient], must be $orientation"
    }
    if {![$inst isFixed]} {
        fail macros "$name is not fixed"
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set distances [list \
        [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    foreach distance $distances side {west east south north} {
        set distance [microns $distance]
        if {$distance < 0} {
            fail edge "[$inst getName] crosses the $side core edge"
        } elseif {$distance >= $site_width && $distance < $edge_rule} {
            fail edge [format "%s is %.3f um from the %s core edge, neither flush nor %.0f um away" [$inst getName] $distance $side $edge_rule]
        }
    }
}

# Keep-outs: no cell within a macro's halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo_dbu && [$box xMin] < [$keep_out xMax] + $halo_dbu &&
            [$box yMax] > [$keep_out yMin] - $halo_dbu && [$box yMin] < [$keep_out yMax] + $halo_dbu} {
            fail halo "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# Pins by interface
proc expected_side {name} {
    if {[string match head_* $name]} {return north}
    if {[string match copy_* $name] || [string match release_* $name]} {return south}
    return west
}
set layers {north {M3 M5} south {M3 M5} west {M4 M6}}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side east
    }
    set expected [expected_side $name]
    if {$side ne $expected} {
        fail side "$name is on the $side edge, must be on the $expected edge"
    } elseif {$layer ni [dict get $layers $side]} {
        fail pins "$name is on $layer, the $side edge takes [dict get $layers $side]"
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$name eq "clk"} {
        if {abs($middle - ([$die yMin] + [$die yMax]) / 2.0) > $m6_pitch * $dbu} {
            fail pins [format "clk is at %.3f um, not at mid-height" [microns $middle]]
        }
    } elseif {$side eq "west" && $layer ne "M6"} {
        foreach macro $macros {
            set keep_out [$macro getBBox]
            if {[$keep_out xMin] - [$core xMin] < $site_width * $dbu &&
                $middle > [$keep_out yMin] - $halo_dbu && $middle < [$keep_out yMax] + $halo_dbu} {
                fail pins "$name faces [$macro getName] on the west edge"
            }
        }
    }
}

# Scan: every flop a scan flop but the reset synchronizer's asynchronous-clear flops
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {![string match DFFASRHQN* [$master getName]] || ![string match *reset_sync/* [$inst getName]]} {
        fail scan "[$inst getName] ([$master getName]) is not a scan flop"
    }
}

# Scan inputs and scan outputs reachable through buffers and inverters
proc reachable_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName]]
            }
        }
    }
    return $found
}

# Chains: scan_in[i] through SI and QN to scan_out[i]
set chain_count [dict get $settings SCAN_CHAINS]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail chain "scan_in\[$chain\] is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set loads [reachable_loads $net]
        if {[llength $loads] != 1} {
            fail chain "chain $chain branches or stops after [expr {$last eq {} ? {scan_in} : $last}] ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind name
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                fail chain "chain $chain ends on $name"
            }
            break
        }
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fail chain "chain $chain reaches $name twice or through a flop that is not a scan flop"
            break
        }
        dict set scan_flops $name 1
        incr length
        set last $name
        set net [[[$block findInst $name] findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail chain "chain $chain stops at $name"
            break
        }
    }
    if {$last ne ""} {
        set loads {}
        foreach iterm [[[[$block findInst $last] findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            fail chain "chain $chain ends on $last, the first stage of a synchronizer"
        }
    }
    puts "Chain $chain: $length flops"
}
dict for {name stitched} $scan_flops {
    if {!$stitched} {
        fail chain "$name is in no chain"
    }
}

if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check: clean"
