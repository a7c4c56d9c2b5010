# ============================================================================
# damage.tcl
# Damaged views that their checks must reject
# ============================================================================

# tclsh damage.tcl VIEWS BAD reads the views in the folder VIEWS and writes
# one damaged file per case into BAD.

lassign $argv views bad

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc must {count what} {
  if {$count != 1} {
    error "damage.tcl: $what matched $count times, expected once"
  }
}

# ============================================================================
# LEF with a closed M7 track on a reserved one and a pin deleted
# ============================================================================

set text [read_text $views/amasya_cdef.lef]
must [regexp -indices {    LAYER M7 ;\n      RECT  ([0-9.]+) ([0-9.]+) ([0-9.]+) } $text -> x0 y0 x1] "first M7 obstruction"
set left  [expr {[string range $text {*}$x0] - 0.064}]
set right [expr {[string range $text {*}$x1] - 0.064}]
set text  [string replace $text [lindex $x1 0] [lindex $x1 1] [format %.3f $right]]
set text  [string replace $text [lindex $x0 0] [lindex $x0 1] [format %.3f $left]]
must [regsub {  PIN src_tvalid\n.*?  END src_tvalid\n} $text {} text] "pin src_tvalid"
write_text $bad/lef.lef $text

# ============================================================================
# Timing model with a pin deleted or an output arc 10% slower
# ============================================================================

set library [read_text $views/amasya_cdef_func_SS.lib]

must [regsub {    pin\("dbk_tvalid"\) \{\n.*?\n    \}\n} $library {} text] "pin dbk_tvalid"
write_text $bad/liberty_pin.lib $text

set start [string first {pin("stat_tdata[0]")} $library]
set end   [string first {pin("} $library [expr {$start + 1}]]
if {$start < 0} {
  error "damage.tcl: no pin stat_tdata\[0\]"
}
if {$end < 0} {
  set end [string length $library]
}
set group [string range $library $start [expr {$end - 1}]]
set scaled 0
foreach kind {cell_rise cell_fall} {
  set at [string first $kind $group]
  regexp -start $at -indices {values\("([^"]*)"\)} $group -> span
  set values [lmap value [split [string range $group {*}$span] ,] {format %.5f [expr {1.1 * [string trim $value]}]}]
  set group [string replace $group {*}$span [join $values ,]]
  incr scaled
}
must [expr {$scaled / 2}] "the delay tables of stat_tdata\[0\]"
write_text $bad/liberty_arc.lib [string replace $library $start [expr {$end - 1}] $group]

# ============================================================================
# Functional constraints with a faster core clock
# ============================================================================

set text [read_text $views/amasya_cdef_func_SS.sdc]
must [regsub {create_clock -name clk -period 9[0-9]+\.[0-9]+ } $text {create_clock -name clk -period 900.000 } text] \
  "core clock"
write_text $bad/sdc.sdc $text
