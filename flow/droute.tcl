# Detailed routing

source [file join [file dirname [info script]] common.tcl]

# Open the global route
open_stage $build/groute.odb $sdc_func
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "groute.odb holds no global route"
}

# Fill the rows
# Decap cells go in first and fillers close the remaining gaps. A gap takes
# the flavour of its neighbours' implant, so each flavour has its own set.
# They go in before routing so that the router sees their rails.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix FILL_ $fill_masters
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file delete -force $build/droute_drc.rpt
detailed_route -output_drc $build/droute_drc.rpt -drc_report_iter_step 10 -verbose 1

# Count the router's markers
# The router writes its report, empty when no marker is left, at the end of
# the route, so a missing report stops the stage rather than count 0. The
# sign-off routing check judges the markers, so the stage reports them and
# goes on.
if {![file exists $build/droute_drc.rpt]} {
    error "the detailed route wrote no marker report $build/droute_drc.rpt"
}
set markers [regexp -all -line {^\s*violation type} [exec cat $build/droute_drc.rpt]]
set report [open $build/droute.rpt w]
puts $report "router markers     $markers"
puts $report "fill cells         [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILL_*]]"
close $report
puts [exec cat $build/droute.rpt]

write_db $build/droute.odb
