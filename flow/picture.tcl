# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a database
# ----------------------------------------------------------------------
# Usage: PICTURE_DB=in.odb PICTURE_PNG=out.png openroad -exit -no_init flow/picture.tcl
#   env PICTURE_CLOCKS  1 to show only the clock nets of a routed design
#   env PICTURE_SPARES  1 to highlight the spare cells
# Runs without a display; supply nets are hidden so the cells show.

read_db $::env(PICTURE_DB)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_CLOCKS)] && $::env(PICTURE_CLOCKS)} {
    lappend options -display_option {Nets/Signal false}
    set width 700
} else {
    set width 900
}

# The headless view cannot highlight, so every other standard cell is
# taken out of the design in memory, which is never written back
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    lappend options -display_option {Nets/Signal false}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

save_image -width $width {*}$options $::env(PICTURE_PNG)
