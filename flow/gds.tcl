# GDS stream-out

source [file join [file dirname [info script]] settings.tcl]

# Write the DEF
read_db $build/final.odb
write_def $build/final.def

# Merge the kit's cell layouts in KLayout
# The SRAMs have no layout in the kit, so they go into the GDS as phantoms.
set lefs [list $tech_lef]
foreach vt {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set command [list $python $root/flow/gds.py --def $build/final.def --top $design \
    --tech $platform/KLayout/asap7.lyt --lef {*}$lefs --gds {*}[lsort [glob $platform/gds/*.gds]] \
    --phantom {*}$macro_masters --out $build/final.gds]

# Pass the merge's progress on as it runs
set merge [open |[concat $command 2>@1] r]
while {[gets $merge line] >= 0} {
    puts $line
}
close $merge
