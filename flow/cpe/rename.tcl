# Usage: openroad -exit flow/cpe/rename.tcl with RENAME_DB (read and written in place).
# A written netlist declares a net and an instance of one name twice, which Verilog readers
# reject, so every instance that shares its name with a net takes a suffix. Names alone change,
# so the layout and the GDS stay as they are.
read_db $::env(RENAME_DB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
utl::info FLW 910 "renamed $renamed instances that share a name with a net"
write_db $::env(RENAME_DB)
