# ============================================================================
# liberty.tcl
# Timing model of one mode and corner
# ============================================================================

# openroad -no_init -exit flow/views/liberty.tcl, from the project's root,
# with VIEWS_DB, VIEWS_OUT, VIEWS_MODE, VIEWS_CORNER, VIEWS_LIBS (the
# corner's Liberty files), VIEWS_SPEF and VIEWS_INPUTS (see constraints.tcl).

suppress_message STA 1212

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# The top drives every pin of the block itself, clocks included, and times
# its own driver into the pin's capacitance. The model is therefore taken
# with ideal inputs. A driving cell at a clock port would stay in every arc
# as clock latency that the top's own tree replaces.
set MODE $::env(VIEWS_MODE)
source flow/views/constraints.tcl

# ============================================================================
# Output arrivals at the port load
# ============================================================================

# The model's output tables shift the driving cell's own load table, which
# leaves out the resistance of the block's wire between that cell and the
# pin, and they hold the latest arrival only. Each table is moved below so
# that it gives the flat arrival at the constraints' port load, the latest
# in the model and the earliest in its early copy, taken nominal and with
# the same inputs as the rest of the model.
unset_timing_derate
set loads [dict create]
set arrivals [dict create max {} min {}]
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  dict set loads $port_name [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side] {
        set clock [get_property $path_end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set key     [list $port_name [get_full_name [lindex [get_property $clock sources] 0]] $edge]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        if {![dict exists $arrivals $side $key] ||
            ($side eq "max" ? $arrival > [dict get $arrivals $side $key] : $arrival < [dict get $arrivals $side $key])} {
          dict set arrivals $side $key $arrival
        }
      }
    }
  }
}

# ============================================================================
# Model
# ============================================================================

# An output's table adds the driver's delay change from the pin's own load,
# so the model is taken with no load outside the block. The timer keeps each
# net's reduced parasitics from before a later load, so they are read again.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)

# The model holds the clock tree's latency from an ideal edge at each clock
# pin. Its arcs are nominal, because the timer sets the port delays and the
# derates aside while it builds one, so the top applies its own on-chip
# variation.
set name    [[ord::get_db_block] getName]
set library ${name}_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER)
set file    $::env(VIEWS_OUT)/$library.lib
write_timing_model -library_name $library -cell_name $name $file

# ============================================================================
# Output tables moved to the flat arrivals
# ============================================================================

# Table value at one load, on a straight line through the nearest two points
proc table_value {axis values load} {
  set index 1
  while {$index < [llength $axis] - 1 && [lindex $axis $index] < $load} {
    incr index
  }
  set x0 [lindex $axis [expr {$index - 1}]]
  set x1 [lindex $axis $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model's text with each clocked output table moved to its arrival
proc move_tables {text arrivals loads} {
  set moved 0
  dict for {key arrival} $arrivals {
    lassign $key port_name clock_pin edge
    set start [string first "pin(\"$port_name\")" $text]
    if {$start < 0} {
      utl::error FLW 985 "The timing model has no pin $port_name"
    }
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set group [string range $text $start [expr {$end - 1}]]
    if {![regexp {capacitance : ([0-9.]+);} $group -> pin_load]} {
      utl::error FLW 986 "Pin $port_name of the timing model has no capacitance"
    }
    set at [regexp -inline -indices "related_pin : \"$clock_pin\";\\s*timing_type : rising_edge;" $group]
    if {![llength $at]} {
      continue
    }
    set table_at [string first "cell_$edge" $group [lindex $at 0 1]]
    if {$table_at < 0 || ![regexp -start $table_at -indices \
        {index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} $group -> axis_span values_span]} {
      utl::error FLW 987 "No cell_$edge table on pin $port_name of the timing model"
    }
    set axis   [lmap value [split [string range $group {*}$axis_span] ,] {string trim $value}]
    set values [lmap value [split [string range $group {*}$values_span] ,] {string trim $value}]
    set load   [expr {$pin_load + [dict get $loads $port_name]}]
    set shift  [expr {$arrival - [table_value $axis $values $load]}]
    set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
    set group  [string replace $group {*}$values_span [join $values ,]]
    set text   [string replace $text $start [expr {$end - 1}] $group]
    incr moved
  }
  if {!$moved} {
    utl::error FLW 988 "No output table of the timing model was moved"
  }
  return [list $text $moved]
}

set handle [open $file]
set model  [read $handle]
close $handle

# The early copy is read with read_liberty -min for hold at the outputs.
foreach {side suffix} {max "" min _early} {
  lassign [move_tables $model [dict get $arrivals $side] $loads] text moved
  if {$suffix ne ""} {
    regsub {^library \(([^)]*)\)} $text "library (\\1$suffix)" text
  }
  set handle [open $::env(VIEWS_OUT)/$library$suffix.lib w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 989 "Wrote $::env(VIEWS_OUT)/$library$suffix.lib, $moved output tables at the $side arrival"
}
