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

# Pieces of a routed wire in order: {segment LAYER ENTRY X1 Y1 X2 Y2},
# {via VIA X Y} and {patch LAYER BOX}. A segment's shape is the wire's
# getShape of ENTRY, and BOX is empty where a patch cannot be read. The
# first point of each path only places the pen, and virtual wires have no
# metal, so neither gives a segment.
proc wire_pieces {wire} {
    global decoder opcodes
    set pieces {}
    set points 0
    set virtual 0
    set x 0
    set y 0
    $decoder begin $wire
    while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set virtual [expr {$opcode eq "VWIRE"}]
                set points 0
            }
            POINT - POINT_EXT {
                set last_x $x
                set last_y $y
                if {$opcode eq "POINT"} {
                    lassign [$decoder getPoint] x y
                } else {
                    lassign [$decoder getPoint_ext] x y
                }
                if {[incr points] > 1 && !$virtual} {
                    lappend pieces [list segment $layer [$decoder getJunctionId] $last_x $last_y $x $y]
                }
            }
            VIA - TECH_VIA {
                if {$opcode eq "VIA"} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lappend pieces [list via $via $x $y]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            RECT {
                lappend pieces [list patch $layer [patch_box $wire [$decoder getJunctionId] $x $y]]
            }
        }
    }
    return $pieces
}
