# ============================================================================
# check_flat.tcl
# Flat timing of the final database as reference
# ============================================================================

# openroad -no_init -exit flow/views/check_flat.tcl, from the project's root,
# with VIEWS_DB, VIEWS_MODE, VIEWS_CORNER, VIEWS_LIBS (the corner's Liberty
# files), VIEWS_INPUTS and VIEWS_FLAT, the Tcl file of figures to write. The
# run's own parasitics are read. With VIEWS_INPUTS=driven the constraints
# are read as sign-off reads them, and the netlist check is held to these
# figures. With VIEWS_INPUTS=ideal their input drive is left out, as in the
# timing models, and the small top that reads a model is held to them.

suppress_message STA 1212

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)/6_final.odb
read_spef $::env(VIEWS_DB)/6_final.spef

set MODE $::env(VIEWS_MODE)
source flow/views/constraints.tcl

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Probed ports
# ============================================================================

# Every single-bit port and the end bits of every bus, clocks aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses  [dict create]
set probes {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[get_property $port direction] ni {input output} || $port_name in $clock_ports} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $port_name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend probes $port_name
  }
}
dict for {bus bits} $buses {
  set bits [lsort -integer $bits]
  lappend probes "$bus\[[lindex $bits 0]\]" "$bus\[[lindex $bits end]\]"
}

# The worst clocked path through a port gives its slack and clock, and the
# delay that sets the same required time or arrival on a top port with no
# driver. Paths that only a path-delay exception bounds are left out.
proc port_path {port_name side} {
  set port [get_ports $port_name]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  set worst {}
  foreach path_end $ends {
    if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  if {[get_property $port direction] eq "input"} {
    set clock [get_name [get_property $worst startpoint_clock]]
    set first [lindex [get_property $worst points] 0]
    set delay [get_property $first arrival]
  } else {
    # An output delay counted from a reference pin becomes a plain one
    set clock  [get_name [$worst target_clk]]
    set margin [sta::time_sta_ui [$worst margin]]
    set latency [sta::time_sta_ui [$worst target_clk_delay]]
    set delay  [expr {$side eq "max" ? $margin - $latency : -($margin + $latency)}]
  }
  return [list [ps [$worst slack]] $clock [format %.3f $delay]]
}

proc probe_ports {key} {
  global probes flat_ports
  foreach port_name $probes {
    set direction [get_property [get_ports $port_name] direction]
    foreach side {max min} {
      set found [port_path $port_name $side]
      if {![llength $found]} {
        continue
      }
      lassign $found slack clock delay
      dict set flat_ports $port_name direction $direction
      dict set flat_ports $port_name clock $clock
      dict set flat_ports $port_name $key,$side $slack
      dict set flat_ports $port_name delay,$side $delay
    }
  }
}

# ============================================================================
# Sign-off figures, then the nominal ones that the timing model holds
# ============================================================================

set flat_ports [dict create]
set worst_max [ps [sta::worst_slack_cmd max]]
set worst_min [ps [sta::worst_slack_cmd min]]
probe_ports derated

unset_timing_derate
set nominal_max [ps [sta::worst_slack_cmd max]]
set nominal_min [ps [sta::worst_slack_cmd min]]
probe_ports nominal

# ============================================================================
# Figures
# ============================================================================

set handle [open $::env(VIEWS_FLAT) w]
puts $handle "set flat_mode    $MODE"
puts $handle "set flat_corner  $::env(VIEWS_CORNER)"
puts $handle "set flat_inputs  $inputs"
puts $handle "set flat_worst   {max $worst_max min $worst_min}"
puts $handle "set flat_nominal {max $nominal_max min $nominal_min}"
puts $handle "set flat_ports   [list $flat_ports]"
close $handle
puts "Flat $MODE $::env(VIEWS_CORNER), $inputs inputs: worst setup $worst_max ps, hold $worst_min ps,\
  [dict size $flat_ports] ports probed"
