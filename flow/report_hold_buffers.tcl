# ----------------------------------------------------------------------
# report_hold_buffers.tcl    Hold buffers by the path they fix
# ----------------------------------------------------------------------

if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
    puts "REPORT HOLD FAIL: no readable database in REPORT_DB"
    exit 1
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# Buffers and inverters are looked through to the port or register
# behind them, so that a port's own buffer counts as the port
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [master_of $inst]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DLL|DHL)} [master_of $inst]
}

proc input_terms {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend terms $iterm
        }
    }
    return $terms
}

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

# Kind of driver behind a net, past repeaters
proc origin {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return [list register [master_of $inst]]
        }
        if {[[$inst getMaster] isBlock]} {
            return [list macro [$inst getName]]
        }
        set inputs [input_terms $inst]
        if {![is_repeater $inst] || ![llength $inputs]} {
            return [list logic [master_of $inst]]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list logic [$net getName]]
}

# Kinds of load a net reaches past repeaters. Hold buffers on the net
# itself belong to the chain and are walked by the caller.
proc loads {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$depth == 0 && [is_hold $inst]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend found macro
        } elseif {[string match ICG* [master_of $inst]]} {
            lappend found gate
        } elseif {[is_register $inst] && $pin eq "SI"} {
            lappend found scan
        } elseif {[is_register $inst] && [string match *_sync.stage_first* [$inst getName]]} {
            lappend found sync
        } elseif {[is_register $inst]} {
            lappend found data
        } elseif {[is_repeater $inst] && $depth < 20} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads $output [expr {$depth + 1}]]
            }
        } else {
            lappend found logic
        }
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set classes {
    port       "port paths"
    macro      "macro inputs"
    gate       "clock-gate enables"
    sync       "synchronizer inputs"
    reset      "reset synchronizer outputs"
    scan       "scan, Q to SI"
    scan_data  "scan and functional, shared"
    functional "functional, register to register"
}

# A chain that also reaches other loads keeps the class of the first of
# them in this order. The reset synchronizers hold the only unscanned
# flip-flops.
proc classify {origin loads} {
    lassign $origin kind what
    if {$kind eq "none" || ![llength $loads]} {
        return ""
    }
    if {$kind eq "port" || "port" in $loads} {
        return port
    }
    foreach class {macro gate sync} {
        if {$class in $loads} {
            return $class
        }
    }
    if {$kind eq "register" && [string match DFF* $what]} {
        return reset
    }
    if {$kind eq "register" && $loads eq "scan"} {
        return scan
    }
    if {$kind eq "register" && "scan" in $loads} {
        return scan_data
    }
    return functional
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

dict for {class title} $classes {
    set chains($class)   0
    set reach_si($class) 0
    set buffers($class)  0
    set area($class)     0.0
    set masters($class)  {}
}

set hold_count   0
set unclassified {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        incr hold_count
    }
}

foreach inst [$block getInsts] {
    if {![is_hold $inst] || [info exists done([$inst getName])]} {
        continue
    }

    # Back to the first hold buffer of the chain
    set root $inst
    while {1} {
        set input [lindex [input_terms $root] 0]
        set driver [expr {$input eq "" ? "NULL" : [[$input getNet] getFirstOutput]}]
        if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
            break
        }
        set root [$driver getInst]
    }

    # Forward through every hold buffer of the chain to its loads
    set members {}
    set chain_loads {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending buffer]
        set done([$buffer getName]) 1
        lappend members $buffer
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
        lappend chain_loads {*}[loads $output]
    }
    set chain_loads [lsort -unique $chain_loads]

    set chain_origin [expr {$input eq "" ? [list none [$root getName]] : [origin [$input getNet]]}]
    set class [classify $chain_origin $chain_loads]
    if {$class eq ""} {
        set ends [expr {[llength $chain_loads] ? $chain_loads : "no load"}]
        lappend unclassified "[$root getName]: [llength $members] in chain, from $chain_origin to $ends"
        continue
    }

    # Chains of any class that also delay a scan input
    incr chains($class)
    if {"scan" in $chain_loads} {
        incr reach_si($class)
    }
    foreach buffer $members {
        set master [$buffer getMaster]
        incr buffers($class)
        set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr masters($class) [$master getName]
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(REPORT_OUT) w]
proc out {line} {
    puts $line
    puts $::report $line
}

set total_chains  0
set total_buffers 0
set total_area    0.0
out [format "%-34s %7s %9s %8s %10s" "Hold buffers by path" chains "reach SI" buffers "area um2"]
dict for {class title} $classes {
    out [format "%-34s %7d %9d %8d %10.2f" $title $chains($class) $reach_si($class) $buffers($class) $area($class)]
    incr total_chains  $chains($class)
    incr total_buffers $buffers($class)
    set total_area [expr {$total_area + $area($class)}]
}
out [format "%-34s %7d %9s %8d %10.2f" total $total_chains "" $total_buffers $total_area]
out [format "%-34s %7s %9s %8d" "hold* instances" "" "" $hold_count]
out "reach SI counts the chains of a class that also delay a scan input."

out ""
out "Buffer masters by path"
dict for {class title} $classes {
    dict for {master count} $masters($class) {
        out [format "  %-32s %-24s %6d" $title $master $count]
    }
}

set failures 0
foreach chain $unclassified {
    out "UNCLASSIFIED chain at $chain"
    incr failures
}
if {$hold_count == 0} {
    out "NONE: no hold* instance in the database"
    incr failures
} elseif {$total_buffers != $hold_count} {
    out "MISMATCH $total_buffers buffers classified of $hold_count hold* instances"
    incr failures
}
close $report

if {$failures} {
    puts "REPORT HOLD FAIL: $failures problems, see $::env(REPORT_OUT)"
    exit 1
}
puts "REPORT HOLD DONE"
