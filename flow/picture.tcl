# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a database
# ----------------------------------------------------------------------
# Usage: PICTURE_DB=in.odb PICTURE_PNG=out.png openroad -exit -no_init flow/picture.tcl
# Runs without a display; supply nets are hidden so the cells show.

read_db $::env(PICTURE_DB)

save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
