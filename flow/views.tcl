# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set script [file normalize [info script]]
set views $build/views
file mkdir $views

# Return the Liberty files of one corner
# The SRAMs have a typical view only, so it stands in at both corners.
proc corner_libs {corner} {
    global macro_libs
    set libs {}
    foreach vt {R L SL} {
        foreach lib [slow_libs $vt] {
            lappend libs [expr {$corner eq "ff" ? [string map {_SS_ _FF_} $lib] : $lib}]
        }
    }
    return [concat $libs $macro_libs]
}

# Write the timing model of one corner
# Each corner gets a session of its own, because with two corners loaded the
# fast model takes clock-to-output times from the slow one.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    source $platform/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $build/final.odb
    source [file join [file dirname $script] common.tcl]
    read_constraints $views/${design}_model.sdc
    read_spef $views/$design.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "wrote $views/${design}_$corner.lib"
    exit
}

# Read the kit at the slow and fast corners
source $platform/liberty_suppressions.tcl
define_corners ss ff
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach corner {ss ff} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Open the final database
read_db $build/final.odb
source [file join [file dirname $script] common.tcl]
set block [ord::get_db_block]

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "wrote $views/$design.lef"

# Write the netlists
# The physical netlist holds every cell and the supply connections. The logic
# netlist leaves out the cells without a Liberty view (taps, fill, decap).
write_verilog -include_pwr_gnd $views/${design}_pg.v
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend physical $master
    }
}
puts "cells without a Liberty view: [join $physical { }]"
write_verilog -remove_cells $physical $views/$design.v
puts "wrote $views/${design}_pg.v and $views/$design.v"

# Extract the parasitics
# The kit's extraction rules hold a single process corner, so one SPEF
# serves both timing corners.
file delete -force $views/$design.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
if {![file exists $views/$design.spef] || ![file size $views/$design.spef]} {
    error "extraction gave no parasitics, so the database has no routing"
}
puts "wrote $views/$design.spef"

# Write the constraints as the flow applies them
foreach corner {ss ff} {
    read_spef -corner $corner $views/$design.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
check_constrained
write_sdc -no_timestamp $views/$design.sdc
puts "wrote $views/$design.sdc"

# Derive the constraints of the timing models
# The port drivers are left out, because write_timing_model adds the clock
# port's driving cell to every arc.
set source [open $views/$design.sdc r]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {[string match *set_driving_cell* [join $kept \n]]} {
    error "a set_driving_cell of the written constraints spans lines or is nested"
}
set model [open $views/${design}_model.sdc w]
puts -nonewline $model [join $kept \n]
close $model
puts "wrote $views/${design}_model.sdc without $dropped set_driving_cell commands"

# Write the timing models, one corner a session
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
foreach corner {ss ff} {
    file delete -force $views/${design}_$corner.lib
    set ::env(VIEW_CORNER) $corner
    set session [open "|[list $openroad -exit -no_init -threads $threads -log $build/views_$corner.log $script] 2>@1" r]
    while {[gets $session line] >= 0} {
        puts "$corner: $line"
    }
    close $session
}
unset ::env(VIEW_CORNER)

# Stop on a model without its pins
set ports [llength [$block getBTerms]]
foreach corner {ss ff} {
    set file [open $views/${design}_$corner.lib r]
    set text [read $file]
    close $file
    set pins [regexp -all {\n\s*pin\s*\(} $text]
    set buses [regexp -all {\n\s*bus\s*\(} $text]
    puts "${design}_$corner.lib: $pins pins and $buses buses for $ports ports"
    if {![regexp "cell \\(\"?$design\"?\\)" $text] || !$pins} {
        error "${design}_$corner.lib has no cell $design with pins"
    }
}
