# ----------------------------------------------------------------------------
# write_netlist.tcl   Netlist of a placed or routed database
# ----------------------------------------------------------------------------

read_db $::env(NETSIM_DB)
set block [ord::get_db_block]

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [string match ENDCAP* $type]
        || [string match *fill* $name]
        || [string match *decap* $name]
        || [string match *antenna* $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(NETSIM_NETLIST)
puts "Netlist written: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out"
