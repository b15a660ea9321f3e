# ----------------------------------------------------------------------
# synth_keep.tcl    Registers kept as written in the RTL
# ----------------------------------------------------------------------

# Register arrays become flip-flops before the generic pass, which would
# otherwise widen the block FIFO and the output tickets into words that
# pair with the wrong RTL names in the rtl check
memory_collect
memory_map

# Equal flip-flops stay apart, so each RTL register keeps its own cell
setattr -set keep 1 t:$*dff*
