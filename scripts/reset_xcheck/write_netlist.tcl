#==============================================================================
# write_netlist.tcl : logic netlist of a database for simulation
#==============================================================================

set_thread_count 2
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Physical-only cells
#------------------------------------------------------------------------------

# Taps, fill and decap have supply pins alone, so they are left out of the
# netlist. Every cell with a signal pin stays and must have a model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      dict set physical [$master getName] 0
    }
  }
}

set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $physical $name]} {
    dict incr physical $name
  } else {
    incr kept
  }
}
dict for {name count} $physical {
  if {$count > 0} {
    puts [format "write_netlist: %7d %s left out" $count $name]
  }
}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_OUT)
puts [format "write_netlist: %7d cells of %s in %s" $kept [$block getName] $::env(NETLIST_OUT)]
