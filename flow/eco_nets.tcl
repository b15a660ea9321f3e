# ----------------------------------------------------------------------
# eco_nets.tcl    Placement and routing of an ECO's changed nets
# ----------------------------------------------------------------------
# Sourced by the ECO stages after the routed database is read. A stage
# sets results and threads, and the globals block and tech come from here.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source flow/wire_decode.tcl

# Drivers, loads and their places, a net at a time
proc net_shapes {} {
    set shapes [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Parasitics of the present design, extracted apart (eco_extract.tcl) and
# read for each corner of the session, or once in a session of one corner
proc load_extracted {spef corners} {
    write_db $::results/eco_check.odb
    set ::env(ECO_CHECK_DB) $::results/eco_check.odb
    set ::env(ECO_SPEF)     $spef
    exec openroad -exit -no_init -threads $::threads flow/eco_extract.tcl >@ stdout 2>@ stderr
    if {$corners eq {}} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# The wire of a routed net of the other database, written again here. Entry
# numbers differ between the two wires, so junctions are mapped.
proc copy_wire {source net} {
    global decoder opcodes block tech
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    array set junction {}
    set x 0
    set y 0
    $decoder begin $source
    while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            }
            JUNCTION {
                $encoder newPath $junction([$decoder getJunctionValue]) [$decoder getWireType]
            }
            SHORT {
                $encoder newPathShort $junction([$decoder getJunctionValue]) \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            }
            VWIRE {
                $encoder newPathVirtualWire $junction([$decoder getJunctionValue]) \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            }
            POINT {
                lassign [$decoder getPoint] x y
                set junction([$decoder getJunctionId]) [$encoder addPoint $x $y]
            }
            POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                set junction([$decoder getJunctionId]) [$encoder addPoint $x $y $extension]
            }
            VIA {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    error "eco_nets: via [[$decoder getVia] getName] is missing"
                }
                set junction([$decoder getJunctionId]) [$encoder addVia $via]
            }
            TECH_VIA {
                set junction([$decoder getJunctionId]) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            RECT {
                set box [patch_box $source [$decoder getJunctionId] $x $y]
                if {$box eq {}} {
                    error "eco_nets: unreadable patch in [$net getName]"
                }
                lassign $box x1 y1 x2 y2
                $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            }
            ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            RULE {
                error "eco_nets: [$net getName] was routed with a non-default rule"
            }
        }
    }
    $encoder end
}

# Wires of the changed nets, from the routing session's database
proc copy_routed {file changed} {
    global block
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $file
    set routed_block [[$routed getChip] getBlock]
    foreach name $changed {
        set wire [[$routed_block findNet $name] getWire]
        if {$wire eq "NULL"} {
            error "eco_nets: $name was not routed"
        }
        copy_wire $wire [$block findNet $name]
    }
    odb::dbDatabase_destroy $routed
}

proc supply_net {name} {
    expr {[[$::block findNet $name] getSigType] in {POWER GROUND}}
}

# A net named in a router marker, whose brackets may carry escapes
proc marker_net {name} {
    global block
    foreach candidate [list $name [string map {\\ {}} $name]] {
        if {[$block findNet $candidate] ne "NULL"} {
            return $candidate
        }
    }
    error "eco_nets: marker names an unknown net $name"
}

# Pairs of a routed net and a held net that the router's checker finds in
# one violation, around each routed net (eco_check.tcl). The router does not
# check corner spacing between its wires and the held ones, and run 12's
# sign-off found two such corners.
proc checked_pairs {routed stem} {
    write_db $stem.check.odb
    set channel [open $stem.check.txt w]
    puts $channel [join $routed "\n"]
    close $channel
    set ::env(ECO_CHECK_DB)     $stem.check.odb
    set ::env(ECO_NETS)         $stem.check.txt
    set ::env(ECO_CHECK_REPORT) $stem.check
    exec openroad -exit -no_init -threads $::threads flow/eco_check.tcl >@ stdout 2>@ stderr
    file delete $stem.check.odb

    set channel [open $stem.check]
    set report [read $channel]
    close $channel
    set pairs {}
    foreach marker [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
        set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $marker] {marker_net $net}]
        foreach net $nets {
            foreach other $nets {
                if {$net in $routed && $other ni $routed && [list $net $other] ni $pairs} {
                    puts "ECO check: [string trim [lindex [split $marker "\n"] 0]] between $net and $other"
                    lappend pairs [list $net $other]
                }
            }
        }
    }
    return $pairs
}

# ----------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------

# Masters of every instance, taken before the edits
proc instance_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only new and resized cells move in legalisation. Every net whose pins
# changed or moved against the shapes taken before the edits loses its
# wire and is returned.
proc eco_place {masters before} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed {}
    dict for {name pins} [net_shapes] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed $name
        }
    }
    return $changed
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# The changed nets are routed in a session of their own. A held net that
# the router finds in a violation, such as a wire over a new buffer's pin,
# is taken up and the pass is run again. A held net that the checker finds
# in a violation with a routed net is routed again in the next pass
# together with that net, while every other net keeps its new wire. The
# nets routed in the end are returned.
proc eco_route {changed label} {
    set passes  6
    set routing $changed
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set stem $::results/eco_${label}_$pass
        set channel [open $stem.txt w]
        puts $channel [join $routing "\n"]
        close $channel
        write_def $stem.def
        set ::env(ECO_HOLD_DEF)  $stem.def
        set ::env(ECO_NETS)      $stem.txt
        set ::env(ECO_ROUTED_DB) $stem.odb
        set ::env(ECO_DRC)       $stem.drc
        exec openroad -exit -no_init -threads $::threads flow/eco_route.tcl >@ stdout 2>@ stderr

        set markers ""
        if {[file exists $stem.drc]} {
            set channel [open $stem.drc]
            set markers [read $channel]
            close $channel
        }
        set violations [regexp -all {violation type} $markers]
        set next $routing
        foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
            set name [marker_net $name]
            if {![supply_net $name] && $name ni $next} {
                lappend next $name
            }
        }
        if {$violations == 0} {
            copy_routed $stem.odb $routing
            set next [lmap name [lsort -unique [join [checked_pairs $routing $stem]]] {
                if {[supply_net $name]} continue
                set name
            }]
        }
        puts "ECO $label, pass $pass: $violations routing violations,\
              [llength $next] nets to route again"
        if {$violations == 0 && $next eq {}} {
            break
        }
        if {$violations > 0 && [llength $next] == [llength $routing]} {
            error "eco_nets: routing violations left in $stem.drc"
        }
        if {$pass == $passes} {
            error "eco_nets: violations left after $passes passes, see $stem.drc and $stem.check"
        }
        foreach name $next {
            set wire [[$::block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {$name ni $changed} {
                lappend changed $name
            }
        }
        set routing $next
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    return $changed
}
