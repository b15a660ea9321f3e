# ----------------------------------------------------------------------
# corner_libs.tcl    Liberty views of one corner
# ----------------------------------------------------------------------
# Sourced with corner set to SS or FF. The macros have one view, which
# serves both corners.

set libs build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}
