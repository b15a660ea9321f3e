# ----------------------------------------------------------------------
# vt_check.tcl    SLVT share of a database against its limit
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init scripts/vt_check.tcl
#   env CHECK_DB          database
#   env CHECK_SLVT_LIMIT  largest share in percent

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "VT CHECK FAIL: no database in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
source flow/vt_share.tcl

set share [expr {100.0 * $slvt_cells / $standard_cells}]
if {$standard_cells == 0 || $share > $::env(CHECK_SLVT_LIMIT)} {
    puts [format "VT CHECK FAIL: SLVT %.2f%% over %s%%" $share $::env(CHECK_SLVT_LIMIT)]
    exit 1
}
puts [format "VT CHECK PASS: SLVT %.2f%%, limit %s%%" $share $::env(CHECK_SLVT_LIMIT)]
