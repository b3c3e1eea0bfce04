# ==================================================================
# write_netlist.tcl   Verilog netlist of a saved layout database
# ==================================================================

set db_file  $::env(NETLIST_DB)
set out_file $::env(NETLIST_OUT)

if {![file isfile $db_file]} {
    error "netlist: no database at $db_file"
}

read_db $db_file
write_verilog $out_file
