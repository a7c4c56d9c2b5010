# ============================================================================
# clock_gates.tcl
# Sequential Liberty with unconditional clock gate arcs
# ============================================================================

# tclsh flow/views/clock_gates.tcl FOLDER LIBERTY... writes each Liberty file
# into FOLDER under its own name.

# The kit's clock gates give their falling clock arc a condition on the
# enable and scan-enable pins. With scan enable held at 1 in shift mode, the
# timer then leaves paths through the gated clocks untimed, so the condition
# is removed and the gate passes its clock in every mode.
lassign $argv folder
foreach library [lrange $argv 1 end] {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {!$count} {
    error "clock_gates.tcl: no conditional clock gate arc in $library"
  }
  set handle [open [file join $folder [file tail $library]] w]
  puts -nonewline $handle $text
  close $handle
  puts "[file tail $library]: $count clock gate arcs made unconditional"
}
