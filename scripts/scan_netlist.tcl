read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# The database lets an instance and a net share a name, and Verilog does not. Such instances
# are renamed in this copy only.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
if {$renamed} {
  puts "Renamed $renamed instances that share a name with a net"
}

write_verilog $::env(SCAN_NETLIST)
