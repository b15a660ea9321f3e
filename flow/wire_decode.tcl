# ----------------------------------------------------------------------
# wire_decode.tcl    Routed wire decoder and patch rectangles
# ----------------------------------------------------------------------

set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    lset opcodes [set ::odb::dbWireDecoder_$name] $name
}

# Patch rectangles are read from the wire's own entries, because this odb
# gives Tcl neither the decoder's rectangle nor a shape for it. Entry
# layout: the RECT entry holds x1, three operand entries follow with y1,
# x2 and y2, all relative to the last point. Any other layout gives an
# empty list.
proc patch_box {wire id x y} {
    set rect_entry    14
    set operand_entry 11
    if {([$wire getOpcode $id] & 31) != $rect_entry} {
        return {}
    }
    foreach offset {1 2 3} {
        if {([$wire getOpcode [expr {$id + $offset}]] & 31) != $operand_entry} {
            return {}
        }
    }
    lassign [list [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                  [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] x1 y1 x2 y2
    if {$x1 > $x2 || $y1 > $y2} {
        return {}
    }
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
