# Detailed routing

source [file join [file dirname [info script]] common.tcl]

# Open the global route
open_stage $build/groute.odb $sdc_func
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "groute.odb holds no global route"
}

# Fill the rows
# Decap cells go in first and fillers close the remaining gaps, all RVT.
# They go in before routing so that the router sees their rails.
set fill_masters {
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
filler_placement -prefix FILL_ $fill_masters
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -drc_report_iter_step 10 -verbose 1

# Count the router's markers
# The sign-off routing check judges them, so the stage reports them and goes on.
set markers 0
if {[file exists $build/droute_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build/droute_drc.rpt]]
}
set report [open $build/droute.rpt w]
puts $report "router markers     $markers"
puts $report "fill cells         [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILL_*]]"
close $report
puts [exec cat $build/droute.rpt]

write_db $build/droute.odb
