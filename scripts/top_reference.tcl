# Sourced by scripts/flat_timing.tcl and scripts/port_budgets.tcl, which time the top's netlist
# with the eight partitions' netlists linked under it.
#
# The port budgets count from the mean clock arrival at the registers. The top's sign-off takes
# that mean over the top's own registers, since the partitions are macros there, and the
# engine's ports are budgeted against it. A session that also holds the partitions' registers
# moves the mean and the register nearest it: in the clean build of 685511d the input budgets
# then counted from a clock 12.6 ps earlier at FF in functional mode. The ports keep the top's
# reference here, the register that the top's sign-off chose at the same mode and corner, read
# from its effective SDC.
#
# top_reference_sdc writes a copy of SDC with each [at_mean_arrival CLOCK] replaced by that
# register, to OUTPUT, and returns the reference pins as a list of {clock pin}. It stops the
# session with exit code 2 and a line that starts with TAG ERROR where the effective SDC is
# missing, names no or several reference pins for a clock, or the SDC has another mean arrival.
proc top_reference_sdc {tag top_out mode corner_code sdc output} {
  foreach path [list $top_out/timing/$mode/$corner_code/effective.sdc $sdc] {
    if {![file exists $path]} {
      puts "$tag ERROR missing $path"
      exit 2
    }
  }
  set file [open $top_out/timing/$mode/$corner_code/effective.sdc]
  set effective_text [read $file]
  close $file
  set file [open $sdc]
  set sdc_text [read $file]
  close $file
  set chosen {}
  foreach clock {clk reg_clk} {
    # A line such as: set_input_delay ... -clock [get_clocks {clk}] ... -reference_pin [get_pins {P}] ...
    set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*"
    append pattern "-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
    set names {}
    foreach {match name} [regexp -all -inline -- $pattern $effective_text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
      puts "$tag ERROR the top's effective SDC names [llength $names] reference pins for $clock"
      exit 2
    }
    set call "\[at_mean_arrival $clock\]"
    if {[string first $call $sdc_text] < 0} {
      puts "$tag ERROR $sdc has no $call"
      exit 2
    }
    set reference "\[list -clock $clock -reference_pin \[get_pins {[lindex $names 0]}\]\]"
    set sdc_text [string map [list $call $reference] $sdc_text]
    lappend chosen [list $clock [lindex $names 0]]
  }
  if {[string first "at_mean_arrival" $sdc_text] >= 0} {
    puts "$tag ERROR $sdc has a mean arrival of another clock"
    exit 2
  }
  file mkdir [file dirname $output]
  set file [open $output w]
  puts $file $sdc_text
  close $file
  return $chosen
}
