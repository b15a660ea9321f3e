# ----------------------------------------------------------------------
# spare_scan_listed.tcl    Flip-flop of group 40 listed in chain 3
# ----------------------------------------------------------------------
# expect: scan_chains
# edits: scan_chains

set channel [open $scan_chains a]
puts $channel [format "  %-5d %-8d %-14s %-28s %s" 3 999 inverting SDFHx1_ASAP7_75t_L spare_g040_sdfh_1]
close $channel
