# ----------------------------------------------------------------------
# supply_connect.tcl    Supply pins of cells added after the grid
# ----------------------------------------------------------------------
# Port, repair and scan cells added in placement join VDD and VSS here,
# by the grid's own global connection rules.

global_connect
