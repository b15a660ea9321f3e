# ----------------------------------------------------------------------
# kit_setup.tcl    Run-time ASAP7 platform without the withdrawn RAM
# ----------------------------------------------------------------------
#
# Usage: tclsh flow/kit_setup.tcl SOURCE_PLATFORM KIT_DIR
#
# The flow reads the platform from KIT_DIR only. The 256x128 RAM shape is
# withdrawn by the current memory release, so its views are left out of the
# copy and no synthesis, placement or stream-out step can pick it up.

lassign $argv source kit
if {$source eq "" || $kit eq ""} {
    puts stderr "usage: tclsh kit_setup.tcl SOURCE_PLATFORM KIT_DIR"
    exit 2
}
if {![file exists $source/config.mk]} {
    puts stderr "kit_setup: no platform at $source"
    exit 1
}

set withdrawn fakeram_256x128

# ----------------------------------------------------------------------
# Fresh copy
# ----------------------------------------------------------------------

set staging $kit.partial
file delete -force $staging
file mkdir [file dirname $kit]
file copy $source $staging

# ----------------------------------------------------------------------
# Withdrawn views
# ----------------------------------------------------------------------

# LEF, Liberty, Verilog model and any GDS of the shape, wherever they lie
proc views_named {dir name} {
    set found {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path]} {
            lappend found {*}[views_named $path $name]
        } elseif {[string match "$name.*" [file tail $path]]} {
            lappend found $path
        }
    }
    return $found
}

set removed [views_named $staging $withdrawn]
foreach view $removed {
    file delete $view
    puts "kit_setup: removed [string range $view [string length $staging/] end]"
}
if {[llength $removed] < 3} {
    puts stderr "kit_setup: expected the LEF, Liberty and Verilog views of $withdrawn, found [llength $removed]"
    file delete -force $staging
    exit 1
}

# ----------------------------------------------------------------------
# No reference left
# ----------------------------------------------------------------------

# A GDS library or a list file could still name the cell; fail rather than
# hand the flow a kit that can place it.
proc files_under {dir} {
    set found {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

set referencing {}
foreach path [files_under $staging] {
    if {[file extension $path] eq ".gz"} {
        set channel [open "|gzip -dc [list $path]" rb]
    } else {
        set channel [open $path rb]
    }
    set content [read $channel]
    close $channel
    if {[string first $withdrawn $content] >= 0} {
        lappend referencing $path
    }
}
if {[llength $referencing]} {
    puts stderr "kit_setup: $withdrawn is still named in:"
    foreach path $referencing {
        puts stderr "  $path"
    }
    file delete -force $staging
    exit 1
}

# ----------------------------------------------------------------------
# Publish
# ----------------------------------------------------------------------

file delete -force $kit
file rename $staging $kit
puts "kit_setup: platform ready in $kit"
