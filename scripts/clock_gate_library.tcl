# The kit's clock gates (ICGx*) time CLK to GCLK only under "(ENA) + (!ENA * SE)", and OpenSTA
# disables that arc with scan_en held at 1, which leaves every register behind a clock gate
# untimed in shift mode. The copy drops the condition from those arcs, as the sign-off's own
# copies do. An ICG cell without it stops the session, so that a changed kit is seen.
proc clock_gate_library {tag library folder} {
  if {![file exists $library]} {
    puts "$tag ERROR missing $library"
    exit 2
  }
  set file [open $library]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $file
  }
  set lines [split [read $file] "\n"]
  close $file

  # Condition lines of the GCLK timing groups
  set kept {}
  set cell ""
  set pin ""
  set group ""
  set gates 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
      set group ""
      if {[string match ICG* $cell]} {
        incr gates
      }
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
      set group ""
    }
    regexp {^\s*(timing|internal_power|leakage_power)\s*\(} $line -> group
    if {[string match ICG* $cell] && $pin eq "GCLK" && $group eq "timing" &&
        [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$removed != $gates} {
    puts "$tag ERROR $library has $gates ICG cells and $removed clock arc conditions to remove"
    exit 2
  }

  set copy $folder/[file tail [regsub {\.gz$} $library {}]]
  if {[catch {
    file mkdir $folder
    set file [open $copy w]
    puts -nonewline $file [join $kept "\n"]
    close $file
  } message]} {
    puts "$tag ERROR cannot write $copy: $message"
    exit 2
  }
  return $copy
}
