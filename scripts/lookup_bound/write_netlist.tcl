#==============================================================================
# write_netlist.tcl : Verilog netlist of a database
#==============================================================================

set_thread_count 2
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: [[ord::get_db_block] getName] from $::env(NETLIST_DB) in $::env(NETLIST_OUT)"
