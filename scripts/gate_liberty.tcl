# ==============================================================================
# gate_liberty.tcl
# Cell Liberty without the clock gates' arc condition
# ==============================================================================

# The kit's clock gates carry a condition on their clock arc. With test_mode
# held at 1, OpenSTA then passes no rising edge, and every register behind a
# gate goes untimed in shift. Sign-off times the gates without that condition,
# so a copy of each library without it is written to the given folder. The
# result is the list of libraries to read and the count of arcs changed.
proc gate_liberty {libs folder} {
  set gate_arc  {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set libraries {}
  set removed   0
  file mkdir $folder
  foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all $gate_arc $text {\1} text]
    if {!$count} {
      lappend libraries $lib
      continue
    }
    set stripped [file join $folder [file tail $lib]]
    set handle [open $stripped w]
    puts -nonewline $handle $text
    close $handle
    lappend libraries $stripped
    incr removed $count
  }
  return [list $libraries $removed]
}
