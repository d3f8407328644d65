read_db $::env(FOURSTATE_DATABASE)

# physical-only cells stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]
        || [string match ENDCAP* [$master getType]]
        || [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FOURSTATE_NETLIST)

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] < 0} { incr count }
}
puts "database $::env(FOURSTATE_DATABASE), [llength $physical] physical-only masters removed, $count instances written"
