# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  8
set fabric_chain 7

# Height of the bands that a chain sweeps across a strip
set band_height [expr {4.32 * $dbu}]

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# Instances reached from a clock port through buffers, inverters and clock
# gates, as a dict of instance name to domain
proc scan_clock_sinks {block port domain sinks} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[string match ICG* $master]} {
                continue
            } else {
                if {[dict exists $sinks [$inst getName]] && [dict get $sinks [$inst getName]] ne $domain} {
                    error "scan_stitch: [$inst getName] is clocked from clk_core and clk_fabric"
                }
                dict set sinks [$inst getName] $domain
            }
        }
    }
    return $sinks
}

set domain_of {}
set domain_of [scan_clock_sinks $block clk_core   core   $domain_of]
set domain_of [scan_clock_sinks $block clk_fabric fabric $domain_of]

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: SI of $name is already connected"
    }
    if {![dict exists $domain_of $name]} {
        error "scan_stitch: no clock port reaches $name"
    }
    if {[dict get $domain_of $name] eq "fabric"} {
        lappend fabric_flops $inst
    } else {
        lappend core_flops $inst
    }
}
puts "scan_stitch: [llength $core_flops] clk_core and [llength $fabric_flops] clk_fabric scan flip-flops"

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# A first stage is a flop whose D cone, traced through combinational
# cells, starts at a register or macro of the other domain. The fabric
# cones are small, so core first stages are found forwards from the fabric
# registers and fabric first stages backwards from their own D pins.
proc scan_fanout_sinks {instances domain_of} {
    set found {}
    set seen  {}
    set pending {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[dict exists $domain_of [$sink getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set found [$sink getName] 1
                }
                continue
            }
            if {[string match ICG* [[$sink getMaster] getName]]} {
                continue
            }
            foreach output [$sink getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

proc scan_fanin_domains {inst domain_of} {
    set found {}
    set seen  {}
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[dict exists $domain_of [$driver getName]]} {
                dict set found [dict get $domain_of [$driver getName]] 1
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set fabric_sources {}
dict for {name domain} $domain_of {
    if {$domain eq "fabric"} {
        lappend fabric_sources [$block findInst $name]
    }
}
set first_stages {}
foreach name [scan_fanout_sinks $fabric_sources $domain_of] {
    if {[dict get $domain_of $name] eq "core"} {
        dict set first_stages $name 1
    }
}
foreach inst $fabric_flops {
    if {"core" in [scan_fanin_domains $inst $domain_of]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan_stitch: [dict size $first_stages] flip-flops capture from the other domain"

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of the given height, bottom to top (up) or top to bottom
# (down), each band swept in the opposite direction to the one before
proc scan_serpentine {flops band direction} {
    set bands {}
    foreach inst $flops {
        lassign [scan_centre $inst] x y
        dict lappend bands [expr {int($y / $band)}] [list $x $inst]
    }
    set order {}
    set rising 1
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set band_keys [lreverse $band_keys]
    }
    foreach key $band_keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$rising} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set rising [expr {!$rising}]
    }
    return $order
}

# Moves the last flop that is not a first stage to the end of the chain
proc scan_safe_tail {order first_stages} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $order $index] getName]]} {
            set tail [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $tail]]
        }
    }
    error "scan_stitch: every flop of a chain is a synchronizer first stage"
}

# Chain lengths within one flop of each other
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set lengths [lsort -integer -decreasing $lengths]

# One vertical strip of core flops per chain, west to east. The fabric
# chain takes the strip on the side of the fabric flops.
set fabric_x 0
foreach inst $fabric_flops {
    incr fabric_x [lindex [scan_centre $inst] 0]
}
set fabric_x [expr {[llength $fabric_flops] ? $fabric_x / [llength $fabric_flops] : 0}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set strip_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain != $fabric_chain} {
        lappend strip_chains $chain
    }
}
if {$fabric_x < $die_centre} {
    set strip_chains [linsert $strip_chains 0 $fabric_chain]
} else {
    lappend strip_chains $fabric_chain
}

set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [scan_centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]

set start 0
foreach chain $strip_chains {
    set length [lindex $lengths $chain]
    if {$chain == $fabric_chain} {
        set length [expr {$length - [llength $fabric_flops]}]
    }
    set strip {}
    foreach entry [lrange $by_x $start [expr {$start + $length - 1}]] {
        lappend strip [lindex $entry 1]
    }
    incr start $length

    # Ordinary chains go up the west half of their strip and come back down
    # the east half, so both ends lie on the south edge with the scan pins.
    # The fabric chain climbs its whole strip towards the fabric flops.
    if {$chain == $fabric_chain} {
        set order [scan_serpentine $strip $band_height up]
        set tail  [scan_serpentine $fabric_flops $band_height down]
        dict set chains $chain [list $order [scan_safe_tail $tail $first_stages]]
    } else {
        set half [expr {[llength $strip] / 2}]
        set west [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height up]
        set east [scan_serpentine [lrange $strip $half end] $band_height down]
        dict set chains $chain [list [scan_safe_tail [concat $west $east] $first_stages] {}]
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# SDFH has only QN, so every flop inverts and a chain of odd length
# delivers the inverse of what was shifted in. The latch does not invert.

proc scan_output_net {block inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set core_clock   [[$block findBTerm clk_core] getNet]

if {[info exists ::env(SCAN_CHAIN_LIST)]} {
    set list_path $::env(SCAN_CHAIN_LIST)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set list_path $::env(RESULTS_DIR)/scan_chains.txt
} else {
    set list_path build/scan/scan_chains.txt
}
file mkdir [file dirname $list_path]
set list_file [open $list_path w]
puts $list_file "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $list_file "# Every SDFH drives the next SI from QN and inverts. The lockup latch does not."
puts $list_file [format "# %-5s %-8s %-14s %-28s %s" chain position output cell instance]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $chains $chain] core_order fabric_order
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set flops 0
    set elements {}

    foreach inst $core_order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst QN]
        lappend elements $inst
    }

    # Lockup latch ahead of the fabric flops. It is clocked by clk_core and
    # transparent while clk_core is low, so a bit that the last core flop
    # launches on a rising edge reaches the first fabric flop only after the
    # falling edge. In shift both ports carry the tester clock, and the
    # fabric tree may then arrive up to half a period after the core tree
    # without a hold failure. On clk_fabric the latch would take a core flop
    # on its D pin as a functional crossing, whereas on clk_core the only
    # path out of the core domain is the SI pin that scan_en blocks.
    if {[llength $fabric_order]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_fabric]
        lassign [scan_centre [lindex $fabric_order 0]] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $core_clock
        set previous [odb::dbNet_create $block scan_lockup_fabric_q]
        [$latch findITerm Q] connect $previous
        lappend elements $latch
        foreach inst $fabric_order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst QN]
            lappend elements $inst
        }
    }

    # scan_out is tied low in the RTL, perhaps through a port buffer. The
    # tie and its buffers go, and the port moves onto the last QN net, where
    # the flow's port buffering picks it up.
    set port    [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    while {$old_net ne "NULL"} {
        set drivers [$old_net getITerms]
        if {[llength $drivers] != 1 || [llength [$old_net getBTerms]]} {
            error "scan_stitch: scan_out\[$chain\] is not tied low by a cell of its own"
        }
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        odb::dbNet_destroy $old_net
        if {[string match TIELO* $master]} {
            set old_net NULL
        } elseif {[string match BUF* $master]} {
            set old_net [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
        } else {
            error "scan_stitch: scan_out\[$chain\] is driven by $master [$driver getName], not a tie"
        }
        odb::dbInst_destroy $driver
    }
    $port connect $previous

    set span 0
    foreach from [lrange $elements 0 end-1] to [lrange $elements 1 end] {
        lassign [scan_centre $from] x1 y1
        lassign [scan_centre $to] x2 y2
        incr span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    dict set chain_spans $chain [expr {double($span) / $dbu}]

    foreach inst $elements {
        set master [[$inst getMaster] getName]
        set output [expr {[string match SDFH* $master] ? "inverting" : "non-inverting"}]
        puts $list_file [format "  %-5d %-8d %-14s %-28s %s" $chain $position $output $master [$inst getName]]
        incr position
        if {[string match SDFH* $master]} {
            incr flops
        }
    }
    dict set chain_lengths $chain $flops
}
close $list_file

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
set longest  [tcl::mathfunc::max {*}[dict values $chain_lengths]]
dict for {chain flops} $chain_lengths {
    set polarity [expr {$flops % 2 ? "inverting" : "non-inverting"}]
    set tail     [expr {$chain == $fabric_chain ? ", [llength $fabric_flops] clk_fabric flops behind the lockup latch" : ""}]
    set span     [dict get $chain_spans $chain]
    puts [format "scan_stitch: chain %d  %4d flops  %6.0f um  %s%s" $chain $flops $span $polarity $tail]
}
puts "scan_stitch: chain list in $list_path"
if {$longest > 1.05 * $shortest} {
    error "scan_stitch: chain lengths $shortest to $longest differ by more than 5%"
}
