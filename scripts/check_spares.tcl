# Usage: openroad -exit scripts/check_spares.tcl with SPARE_START (the database written by the
# spare stage) and SPARE_FINAL (the level's final database) in the environment. Every spare of
# the start must stand in the final database with its master, place, orientation and status,
# its inputs on its cluster's tie-low net and its flops' clock pins on a clock tree net.
set failures {}

proc fail {text} {
  global failures
  if {[llength $failures] < 20} {
    puts "SPARES FAIL $text"
  }
  lappend failures $text
}

proc spares {path} {
  if {![file exists $path]} {
    puts "SPARES FAIL missing $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
      }
      if {$net eq "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [list open {}]
      } else {
        dict set pins [[$iterm getMTerm] getName] [list [$net getName] [$net getSigType]]
      }
    }
    dict set result $name [dict create master [[$inst getMaster] getName] \
      location [$inst getLocation] orient [$inst getOrient] status [$inst getPlacementStatus] \
      dont_touch [$inst isDoNotTouch] pins $pins]
  }
  return $result
}

set start [spares $::env(SPARE_START)]
set final [spares $::env(SPARE_FINAL)]
if {![dict size $start]} {
  fail "$::env(SPARE_START) holds no spare"
}

# PLACES AND PINS
# A flop's clock pin moves from the clock port's net to a leaf of the tree, and any other pin
# must keep its net.
set flops 0
set gates 0
dict for {name record} $start {
  if {![dict exists $final $name]} {
    fail "$name is gone"
    continue
  }
  set now [dict get $final $name]
  foreach key {master location orient status dont_touch} {
    if {[dict get $record $key] ne [dict get $now $key]} {
      fail "$name: $key [dict get $record $key] became [dict get $now $key]"
    }
  }
  if {[dict get $now status] ne "FIRM"} {
    fail "$name is [dict get $now status], not FIRM"
  }
  set flop [string match SDF* [dict get $now master]]
  if {$flop} {
    incr flops
  } else {
    incr gates
    if {![dict get $now dont_touch]} {
      fail "$name is not dont_touch"
    }
  }
  dict for {pin connection} [dict get $record pins] {
    lassign [dict get [dict get $now pins] $pin] net type
    if {$flop && $pin eq "CLK"} {
      if {$type ne "CLOCK"} {
        fail "$name/CLK is on $net, not a clock net"
      }
    } elseif {$net ne [lindex $connection 0]} {
      fail "$name/$pin moved from [lindex $connection 0] to $net"
    }
  }
}

puts "SPARES [dict size $start] spares in the start database, [dict size $final] in the final one,\
  $flops flops and $gates gates and tie cells checked"
if {[llength $failures]} {
  puts "SPARES FAIL [llength $failures] failures"
  exit 1
}
puts "SPARES PASS"
