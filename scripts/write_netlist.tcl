# Netlist export

source [file join [file dirname [file dirname [info script]]] flow common.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/own/final.v"}]
if {![file exists $odb]} {
    puts "FAIL database $odb is missing"
    exit 1
}

# Read the database
read_libraries
read_db $odb

# Write the netlist without physical-only cells
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "wrote $netlist from $odb"
