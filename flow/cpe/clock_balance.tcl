# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now. Repair here
# runs with scan enable free, so that it also sees the shift paths.
set ::clock_tree_built 1
read_sdc $::env(CPE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# A partition's registers see its clk pin later by the insertion delay that its Liberty view
# of each corner states, taken midway between min_ and max_clock_tree_path of the rising edge
# as the mean arrival at the top's own registers is taken midway between early and late.
proc liberty_insertion {file} {
  set text [read [open $file]]
  set values {}
  foreach type {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 931 "no ${type}_clock_tree_path in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
}
set partition_insertion [dict create slow [liberty_insertion $::env(CPE_BANK_SLOW_LIB)] \
  fast [liberty_insertion $::env(CPE_BANK_FAST_LIB)]]

# Follow a clock pin up the tree to the trunk buffer whose leaf it is on.
proc leaf_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set hop 0} {$hop < 40 && $iterm ne "NULL"} {incr hop} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clk_leaf_* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

# Mean latency of each leaf tree's registers and of the partitions, in seconds, per corner.
proc group_latencies {partition_insertion} {
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set leaf [leaf_of $pin]
      dict for {corner time} $corners {
        dict lappend sums $leaf $corner $time
      }
    }
  }
  foreach inst [get_cells -filter "ref_name == cpe_bank"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $arrival clk] {
      dict lappend sums partitions $corner [expr {$time + [dict get $partition_insertion $corner]}]
    }
  }
  set means [dict create]
  dict for {group pairs} $sums {
    set values [dict create]
    foreach {corner time} $pairs {
      dict lappend values $corner $time
    }
    dict for {corner times} $values {
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

proc report_groups {label means} {
  dict for {group corners} $means {
    set text [lmap {corner time} $corners {format "%s %.1f ps" $corner [expr {$time * 1e12}]}]
    utl::info FLW 932 "$label: $group [join $text {, }]"
  }
}

# BALANCE
# A group whose registers see the clock more than 10 ps before the latest group gets a chain of
# buffers ahead of its leaf driver (or ahead of every partition tap), one for each 16 ps
# missing (a BUFx4f with one load at the slow corner), and is measured again. Only delay is added, so the latest group sets the target.
set tolerance 10e-12
set step 16e-12
set means [group_latencies $partition_insertion]
report_groups "latency before balancing" $means
for {set round 0} {$round < 6} {incr round} {
  set target [tcl::mathfunc::max {*}[lmap {group corners} $means {dict get $corners slow}]]
  set inserted 0
  dict for {group corners} $means {
    set missing [expr {$target - [dict get $corners slow]}]
    if {$missing <= $tolerance || $group eq ""} {
      continue
    }
    set drivers [expr {$group eq "partitions" ? [get_cells clk_tap_bank*] : [get_cells $group]}]
    set count [expr {max(1, int(round($missing / $step)))}]
    foreach driver $drivers {
      set current [[ord::get_db_block] findInst [get_full_name $driver]]
      set base [$current getName]
      lassign [$current getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set index 0} {$index < $count} {incr index} {
        set name "clk_delay_${base}_${round}_$index"
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$current getName]/A] \
          -location $location -buffer_name $name -net_name ${name}_net
        foreach iterm [[[$current findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set current [$iterm getInst]
          }
        }
        incr inserted
      }
    }
  }
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [group_latencies $partition_insertion]
}
report_groups "latency after balancing" $means
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
# Setup repair stops after 300 moves. The lane-buffer paths that are left gain only a few
# picoseconds for each further hundred, and global routing repairs again.
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Scan enable is held low again for the later stages. Free, its 800 um net to the partitions
# stopped the resizer in placement (RSZ-2008).
read_sdc $::env(CPE_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
