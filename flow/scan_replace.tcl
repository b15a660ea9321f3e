# ----------------------------------------------------------------------
# scan_replace.tcl    Plain flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------
# Sourced after the floorplan. Every DFFHQN becomes the SDFH of the same
# drive and threshold, with SE on scan_en. SI stays open until the chains
# are stitched after global placement. The stock scan_replace fails on
# this kit, so the swap is done here on the database.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Reset synchronizers stay out of the chains
# ----------------------------------------------------------------------

# The synchronizers are found from their asynchronously set stages: the
# two plain stages behind them (reached through buffers and inverters only)
# are part of the synchronizer and are not scanned.
proc flops_behind {flops} {
    set found {}
    foreach flop $flops {
        set pending [list [[$flop findITerm QN] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set inst   [$sink getInst]
                set master [[$inst getMaster] getName]
                if {[string match DFFHQN* $master] && [[$sink getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)x} $master]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return $found
}

set release_stages {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend release_stages $inst
    }
}
set first_plain  [flops_behind $release_stages]
set second_plain [flops_behind $first_plain]

set kept {}
foreach inst [concat $first_plain $second_plain] {
    dict set kept [$inst getName] 1
}
puts "scan_replace: [llength $release_stages] asynchronous and [dict size $kept] plain synchronizer stages stay unscanned"

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    if {[dict exists $kept $name]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # A new instance takes the flop's nets and then its name, so that
    # registers keep the names that synthesis gave them.
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan_replace: $swapped flip-flops replaced by SDFH"
