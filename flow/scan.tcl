# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

# Open the floorplan
open_stage $build/floorplan.odb $sdc_func
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign $tie_low tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each flop for the scan flop of the same drive and threshold
# SDFH samples D while SE is 0 and has the same inverting output, so the
# function does not change. The new flop keeps the old name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    if {![dict exists $scan_map DFFHQN$drive]} {
        error "no scan flop for $master"
    }
    set scan_master [$db findMaster [dict get $scan_map DFFHQN$drive]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

# Check the swap
set plain 0
set scan 0
set enabled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    }
    if {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] eq $scan_enable} {
            incr enabled
        }
    }
}
set report [open $build/scan.rpt w]
puts $report "swapped flops   $swapped"
puts $report "scan flops      $scan"
puts $report "on $scan_enable_port       $enabled"
puts $report "plain flops     $plain"
close $report
puts [exec cat $build/scan.rpt]
if {$plain || $enabled != $scan || $scan != $swapped} {
    error "scan swap is incomplete"
}
check_constrained

write_db $build/scan.odb
