set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SCAN_OUT)
set top $::env(SCAN_TOP)

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# CHAIN WALK
# Buffers and inverters are followed, and every other load ends the search. Each result is a
# scan flop or the output port, with the number of inverters passed on the way.
proc chain_loads {net inversions stop_port} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set step [expr {[regexp {^INV} $master] ? 1 : 0}]
        lappend loads {*}[chain_loads $output [expr {$inversions + $step}] $stop_port]
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $stop_port} {
      lappend loads [list port $inversions]
    }
  }
  return $loads
}

set failures 0
set table [open $out/chains.txt w]
set index 0
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] in_port out_port
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    puts "Chain $pair: no such port"
    incr failures
    incr index
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set visited [dict create]
  set status ok
  while 1 {
    set loads [chain_loads $net 0 $out_port]
    if {[llength $loads] != 1} {
      set status "branches or breaks after $length flops"
      break
    }
    lassign [lindex $loads 0] next passed
    incr inversions $passed
    if {$next eq "port"} {
      break
    }
    if {[dict exists $visited [$next getName]]} {
      set status "loops at [$next getName]"
      break
    }
    dict set visited [$next getName] 1
    incr length

    # SDFH flops have only QN, so every flop inverts.
    incr inversions
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set status "ends at [$next getName], whose QN is open"
      break
    }
  }
  if {$status ne "ok"} {
    puts "Chain $pair: $status"
    incr failures
  } else {
    puts "Chain $pair: $length flops, $inversions inversions"
  }
  puts $table "$index $in_port $out_port $length [expr {$inversions % 2}] [expr {$status eq {ok}}]"
  incr index
}
close $table

# SHIFT-MODE WRAPPER
# Every clock takes the shift clock, scan_en and test_mode are 1, resets are inactive and every
# other input is 0. The chains under test are gathered into two vectors in the order given.
set directions [dict create]
set port_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base $name
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  dict set directions $base [$bterm getIoType]
  dict lappend port_bits $base $bit
}

set chain_bits [dict create]
set index 0
foreach pair $::env(SCAN_CHAINS) {
  foreach port [split $pair :] {
    dict set chain_bits $port $index
  }
  incr index
}

set connections {}
set open_wires {}
foreach base [lsort [dict keys $directions]] {
  set direction [dict get $directions $base]
  set pieces {}
  foreach bit [lsort -integer -decreasing [dict get $port_bits $base]] {
    set name [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
    if {[dict exists $chain_bits $name]} {
      set vector [expr {$direction eq "INPUT" ? "chain_in" : "chain_out"}]
      lappend pieces "$vector\[[dict get $chain_bits $name]\]"
    } elseif {$direction ne "INPUT"} {
      set wire "open_[llength $open_wires]"
      lappend open_wires $wire
      lappend pieces $wire
    } elseif {$base in {clk reg_clk}} {
      lappend pieces clock
    } elseif {$base in {scan_en test_mode rst_n reg_rst_n}} {
      lappend pieces "1'b1"
    } else {
      lappend pieces "1'b0"
    }
  }
  lappend connections "    .$base ({[join $pieces {, }]})"
}

set wrapper [open $out/scan_shift_dut.v w]
set last [expr {$index - 1}]
puts $wrapper "module scan_shift_dut (input clock, input \[$last:0\] chain_in, output \[$last:0\] chain_out);"
foreach wire $open_wires {
  puts $wrapper "  wire $wire;"
}
puts $wrapper "  $top dut ("
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper "endmodule"
close $wrapper

if {$failures} {
  puts "Chain walk failed on $failures chains"
  exit 1
}
