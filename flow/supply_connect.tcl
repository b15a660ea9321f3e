# ----------------------------------------------------------------------
# supply_connect.tcl    Supply pins of cells added after the grid
# ----------------------------------------------------------------------
# Port, repair and scan cells added in placement join VDD and VSS here,
# by the grid's own global connection rules. The spares are connected
# already, and global_connect passes over their dont_touch cells with a
# warning each.

global_connect
