# ============================================================================
# clock_report.tcl
# Clock arrival, skew, macro lead and hold-buffer report
# ============================================================================

# openroad -no_init -exit scripts/clock_report.tcl, with CLOCK_ODB naming the
# database and CLOCK_SLOW_LIBS, CLOCK_FAST_LIBS and CLOCK_TYPICAL_LIBS the
# Liberty files of each corner. CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST and
# CLOCK_SPEF_TYPICAL may name extracted parasitics, and CLOCK_EDIT a script
# that edits the design first.

set script      [file normalize [info script]]
set project_dir [file dirname [file dirname $script]]

# ============================================================================
# Limits, with timing at the slow corner
# ============================================================================

set skew_limit       80
set insertion_limit  350
set lead_limit       20
set lag_limit        0
set hold_share_limit 10
set slvt_share_limit 32
set slew_limit       60

# Macro masters, their count and their clock pins
set macro_masters {
  fakeram_256x128    {18 {clk}}
  fakeregfile_128x64 {2  {rclk wclk}}
}

# Skew, insertion and lead are judged at SS and given at FF, and clock
# slew is judged at TT.
set clocks       {clk hclk}
set corners      {slow SS fast FF typical TT}
set lead_corners {slow SS fast FF}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ============================================================================
# Measurement at one corner
# ============================================================================

# Each corner is timed in a session of its own, because with both corners
# loaded some latency figures mix them. The report session below starts one
# per corner and judges the MEASURE lines that it prints.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner [string toupper $::env(CLOCK_CORNER)]

  read_db $::env(CLOCK_ODB)
  set block [ord::get_db_block]
  if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
  }

  suppress_message STA 1212
  foreach library $::env(CLOCK_${corner}_LIBS) {
    read_liberty $library
  }

  # The port budgets count from the mean register arrival of the built tree.
  set MODE func
  set ::clock_tree_built 1
  source [file join $project_dir constraints amasya_cdef.sdc]
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  set spef CLOCK_SPEF_$corner
  if {[info exists ::env($spef)] && $::env($spef) ne ""} {
    read_spef $::env($spef)
    puts "MEASURE parasitics extracted ([file tail $::env($spef)])"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "MEASURE parasitics estimated from global routing"
  } else {
    # The flow's wire model, fitted to the extraction of a routed run
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
    source [file join $project_dir flow wire_rc.tcl]
    estimate_parasitics -placement
    puts "MEASURE parasitics estimated from placement with the flow's wire model"
  }
  sta::find_timing_cmd 1

  # --------------------------------------------------------------------------
  # Clock arrival
  # --------------------------------------------------------------------------

  # Mean of the early and late arrival of the rising edge, in seconds. The
  # derates are symmetric, so the mean is the arrival without them.
  proc arrival {pin clock} {
    set times [dict create min {} max {}]
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
          dict lappend times $side [$path arrival]
        }
      }
      $paths finish
    }
    if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
      return ""
    }
    return [expr {([tcl::mathfunc::min {*}[dict get $times min]] +
                   [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0}]
  }

  # Latency from the clock port in ps, empty where the clock does not arrive.
  proc latency {pin clock} {
    global port_arrival
    set time [arrival $pin $clock]
    return [expr {$time eq "" ? "" : [ps [expr {$time - $port_arrival($clock)}]]}]
  }

  foreach clock $clocks {
    set port_arrival($clock) [arrival [sta::get_port_pin [get_ports $clock]] $clock]
    if {$port_arrival($clock) eq ""} {
      set port_arrival($clock) 0.0
    }
  }

  # --------------------------------------------------------------------------
  # Register sinks
  # --------------------------------------------------------------------------

  # Clock gates are no sinks, and the macros are taken below by name.
  set register_clock [dict create]
  foreach clock $clocks {
    set sinks($clock) [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[dict exists $macro_masters $cell] || [string match ICG* $cell]} {
        continue
      }
      dict set sinks($clock) [get_full_name $pin] [latency $pin $clock]
      dict set register_clock [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
  }

  # --------------------------------------------------------------------------
  # Macro clock pins and their neighbouring flip-flops
  # --------------------------------------------------------------------------

  proc summary {values} {
    if {![llength $values]} {
      return {0 - - -}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }

  # Data pins timed against a clock pin of the macro, by the arcs of its view
  proc related_pins {pin role} {
    set found {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq $role} {
        lappend found [$edge to_pin]
      }
    }
    $edges finish
    return $found
  }

  # Neighbours are flip-flops only, so the macro pins join the sinks after.
  set macro_sinks [dict create]
  dict for {master entry} $macro_masters {
    lassign $entry count pin_names
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    puts "MEASURE macros $master [llength $cells] $count"
    foreach cell $cells {
      foreach pin_name $pin_names {
        set name "[get_full_name $cell]/$pin_name"
        set pin  [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
        if {$pin eq ""} {
          puts "MEASURE macro $name - 0 - - - 0 - - -"
          continue
        }
        set macro_latency [latency $pin clk]
        dict set macro_sinks $name $macro_latency

        # Launching flip-flops, through combinational logic to the inputs
        set launch {}
        set inputs [related_pins $pin setup]
        if {[llength $inputs]} {
          foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            set start_name [get_full_name $start]
            if {[dict exists $sinks(clk) $start_name]} {
              set time [dict get $sinks(clk) $start_name]
              if {$time ne ""} {
                lappend launch $time
              }
            }
          }
        }

        # Capturing flip-flops, from the outputs
        set capture {}
        set outputs [related_pins $pin "Reg Clk to Q"]
        if {[llength $outputs]} {
          foreach end [get_fanout -from $outputs -endpoints_only -flat] {
            set end_cell [get_full_name [get_cells -of_objects $end]]
            if {[dict exists $register_clock $end_cell] &&
                [dict exists $sinks(clk) [dict get $register_clock $end_cell]]} {
              set time [dict get $sinks(clk) [dict get $register_clock $end_cell]]
              if {$time ne ""} {
                lappend capture $time
              }
            }
          }
        }

        set shown [expr {$macro_latency eq "" ? "-" : $macro_latency}]
        puts "MEASURE macro $name $shown [summary $launch] [summary $capture]"
      }
    }
  }

  # --------------------------------------------------------------------------
  # Skew and insertion delay
  # --------------------------------------------------------------------------

  set sinks(clk) [dict merge $sinks(clk) $macro_sinks]
  foreach clock $clocks {
    set measured  {}
    set unclocked {}
    dict for {name time} $sinks($clock) {
      if {$time eq ""} {
        lappend unclocked $name
      } else {
        lappend measured [list $name $time]
      }
    }
    if {[llength $measured]} {
      set ranked [lsort -real -index 1 $measured]
      lassign [lindex $ranked 0] early_pin early
      lassign [lindex $ranked end] late_pin late
      puts "MEASURE sinks $clock [llength $measured] [llength $unclocked] $early $late $early_pin $late_pin"
    } else {
      puts "MEASURE sinks $clock 0 [llength $unclocked] - - - -"
    }
    foreach name [lrange $unclocked 0 4] {
      puts "MEASURE unclocked $clock $name"
    }
  }

  # --------------------------------------------------------------------------
  # Hold buffers and SLVT cells
  # --------------------------------------------------------------------------

  # repair_timing names every buffer it inserts for hold holdN, and the ECO
  # stage names its own eco_hold_N. Fillers, decaps and tap cells are no
  # standard cells here.
  if {$corner eq "SLOW"} {
    set dbu          [$block getDbUnitsPerMicron]
    set cells        0
    set slvt_cells   0
    set cell_area    0.0
    set hold_area    0.0
    set hold_buffers 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
      if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
      }
    }
    puts "MEASURE hold $hold_buffers $hold_area $cell_area"
    puts "MEASURE slvt $slvt_cells $cells"
  }

  # --------------------------------------------------------------------------
  # Clock slew at the sinks
  # --------------------------------------------------------------------------

  # Worst transition at each register and macro clock pin, in ps, with the
  # sinks taken as for the skew above
  foreach clock $clocks {
    set slews {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![dict exists $macro_masters $cell] && ![string match ICG* $cell]} {
        lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
      }
    }
    if {$clock eq "clk"} {
      foreach name [dict keys $macro_sinks] {
        set cell_name [file dirname $name]
        set pin [get_pins -quiet -of_objects [get_cells -quiet $cell_name] -filter "name == [file tail $name]"]
        if {$pin ne ""} {
          lappend slews [list $name [get_property $pin slew_max]]
        }
      }
    }
    if {[llength $slews]} {
      set ranked [lsort -real -index 1 $slews]
      set mean   [expr {[tcl::mathop::+ {*}[lmap entry $slews {lindex $entry 1}]] / double([llength $slews])}]
      lassign [lindex $ranked end] worst_pin worst
      puts "MEASURE slew $clock [llength $slews] $mean $worst $worst_pin"
    } else {
      puts "MEASURE slew $clock 0 - - -"
    }
  }

  # Each macro clock pin on its own, "-" where the pin is missing
  dict for {name time} $macro_sinks {
    set pin [get_pins -quiet -of_objects [get_cells -quiet [file dirname $name]] \
               -filter "name == [file tail $name]"]
    puts "MEASURE macro_slew $name [expr {$pin eq "" ? "-" : [get_property $pin slew_max]}]"
  }

  # --------------------------------------------------------------------------
  # Clock tree cells by level and master
  # --------------------------------------------------------------------------

  # The tree is walked from the clock port through buffers, inverters and
  # clock gates. Level 1 is driven by the port. A cell whose output drives
  # nothing is a load that the tree builder added for balance. Every other
  # load of a clock net is a sink, and its depth is the number of cells above
  # it.
  if {$corner eq "SLOW"} {
    set dbu [$block getDbUnitsPerMicron]
    foreach clock $clocks {
      set tree_cells [dict create]
      set tree_sinks [dict create]
      set port  [$block findBTerm $clock]
      set nets  [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [list [$port getNet]]}]
      set level 0
      while {[llength $nets]} {
        incr level
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName] -> family]} {
              dict incr tree_sinks $level
              continue
            }
            set outputs {}
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
              }
            }
            set kind [dict get {BUF buffer HB buffer INV inverter CKINV inverter ICG gate} $family]
            if {![llength $outputs]} {
              set kind load
            }
            set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            set key  [list $level $kind [$master getName]]
            lassign [expr {[dict exists $tree_cells $key] ? [dict get $tree_cells $key] : {0 0.0}}] count total
            dict set tree_cells $key [list [incr count] [expr {$total + $area}]]
            lappend next {*}$outputs
          }
        }
        set nets $next
      }
      dict for {key entry} $tree_cells {
        puts "MEASURE tree_cells $clock [join $key] [join $entry]"
      }
      dict for {depth count} $tree_sinks {
        puts "MEASURE tree_sinks $clock [expr {$depth - 1}] $count"
      }
    }
  }

  puts "MEASURE done"
  exit 0
}

# ============================================================================
# Report
# ============================================================================

set passed 0
set failed 0

proc figure {verdict name value unit {limit_word ""} {limit ""} {reason ""}} {
  global passed failed
  switch $verdict {
    PASS { incr passed }
    FAIL { incr failed }
  }
  set shown $value
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set shown [format %.1f $value]
  }
  set line [list CLOCK $verdict $name $shown]
  foreach word [list $unit $limit_word $limit] {
    if {$word ne ""} {
      lappend line $word
    }
  }
  if {$reason ne ""} {
    lappend line "($reason)"
  }
  puts [join $line " "]
}

proc judge {name value unit limit {reason ""}} {
  if {$value eq "" || $value eq "-"} {
    figure FAIL $name none $unit limit $limit [expr {$reason eq "" ? "not measured" : $reason}]
  } else {
    figure [expr {$value <= $limit ? "PASS" : "FAIL"}] $name $value $unit limit $limit $reason
  }
}

puts "Clock report of [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "no database"}]"
puts "Latencies are counted from the clock port, include the delay of the port's driving cell"
puts "in the constraints, and are the mean of the early and late arrival."
puts ""

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set missing {}
foreach variable {CLOCK_ODB CLOCK_SLOW_LIBS CLOCK_FAST_LIBS CLOCK_TYPICAL_LIBS FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
foreach variable {CLOCK_ODB CLOCK_SLOW_LIBS CLOCK_FAST_LIBS CLOCK_TYPICAL_LIBS CLOCK_SPEF_SLOW CLOCK_SPEF_FAST
                  CLOCK_SPEF_TYPICAL CLOCK_EDIT} {
  if {[info exists ::env($variable)]} {
    foreach path $::env($variable) {
      if {![file readable $path]} {
        lappend missing $path
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Sessions per corner
# ----------------------------------------------------------------------------

set measured [dict create]
if {![llength $missing]} {
  foreach {corner key} $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r} session]} {
      puts "$key: no session: $session"
      continue
    }
    set messages 0
    while {[gets $session line] >= 0} {
      if {[regexp {^MEASURE (\S+) ?(.*)$} $line -> kind fields]} {
        dict lappend measured $key $kind $fields
      } elseif {[regexp {^(\[ERROR|\[WARNING|Error|Warning)} $line] && [incr messages] <= 20} {
        puts "$key: $line"
      }
    }
    if {[catch {close $session} message]} {
      puts "$key: session ended with an error: [lindex [split $message \n] end]"
    }
  }
  unset ::env(CLOCK_CORNER)
}

# Values of one kind of MEASURE line at a corner
proc lines_of {key kind} {
  global measured
  set found {}
  if {[dict exists $measured $key]} {
    foreach {name fields} [dict get $measured $key] {
      if {$name eq $kind} {
        lappend found $fields
      }
    }
  }
  return $found
}

foreach {corner key} $corners {
  set parasitics [lindex [lines_of $key parasitics] 0]
  puts "Parasitics at $key: [expr {$parasitics eq "" ? "none" : $parasitics}]"
}
puts ""

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

set worst_lead  [dict create]
set worst_lag   [dict create]
set lead_faults [dict create]
foreach {corner key} $lead_corners {
  puts "Macro clock pins at $key (ps). Lead is the mean arrival at the launching flip-flops less the pin's."
  puts [format "%-48s %8s %6s %8s %8s %8s %7s %7s %8s %8s %8s" pin arrival launch earliest mean latest \
    lead capture earliest mean latest]
  set leads {}
  dict set lead_faults $key {}
  foreach fields [lines_of $key macro] {
    lassign $fields name time launch_count launch_min launch_mean launch_max \
      capture_count capture_min capture_mean capture_max
    set lead -
    if {$time eq "-"} {
      dict lappend lead_faults $key "$name has no clk arrival"
    } elseif {$launch_count == 0} {
      dict lappend lead_faults $key "$name has no launching flip-flop on clk"
    } else {
      set lead [expr {$launch_mean - $time}]
      lappend leads [list $name $lead]
    }
    set row [list $name]
    foreach value [list $time $launch_count $launch_min $launch_mean $launch_max $lead \
                     $capture_count $capture_min $capture_mean $capture_max] {
      lappend row [expr {[string is double -strict $value] && ![string is integer -strict $value] ?
                         [format %.1f $value] : $value}]
    }
    puts [format "%-48s %8s %6s %8s %8s %8s %7s %7s %8s %8s %8s" {*}$row]
  }
  if {[llength $leads]} {
    set ranked [lsort -real -index 1 $leads]
    dict set worst_lead $key [lindex $ranked end]
    dict set worst_lag  $key [lindex $ranked 0]
  }
  puts ""
}

# ----------------------------------------------------------------------------
# Clock tree cells
# ----------------------------------------------------------------------------

set tree_totals [dict create]
foreach clock $clocks {
  set levels  [dict create]
  set masters [dict create]
  foreach fields [lines_of SS tree_cells] {
    lassign $fields name level kind master count area
    if {$name ne $clock} {
      continue
    }
    dict update levels $level row {
      if {![info exists row]} {
        set row [dict create buffer 0 inverter 0 gate 0 load 0 sinks 0]
      }
      dict incr row $kind $count
    }
    if {![dict exists $masters $master]} {
      dict set masters $master [list 0 0 0.0]
    }
    lassign [dict get $masters $master] cells loads total
    incr cells $count
    if {$kind eq "load"} {
      incr loads $count
    }
    dict set masters $master [list $cells $loads [expr {$total + $area}]]
  }
  set deepest 0
  foreach fields [lines_of SS tree_sinks] {
    lassign $fields name depth count
    if {$name ne $clock} {
      continue
    }
    set deepest [expr {max($deepest, $depth)}]
    dict update levels $depth row {
      if {![info exists row]} {
        set row [dict create buffer 0 inverter 0 gate 0 load 0 sinks 0]
      }
      dict incr row sinks $count
    }
  }

  puts "Clock tree of $clock at SS by level. Level 1 is driven by the clock port, a load drives nothing,"
  puts "and a sink is counted at its depth, the number of cells above it."
  puts [format "%-6s %8s %10s %6s %6s %7s" level buffers inverters gates loads sinks]
  foreach level [lsort -integer [dict keys $levels]] {
    set row [dict get $levels $level]
    puts [format "%-6s %8s %10s %6s %6s %7s" $level [dict get $row buffer] [dict get $row inverter] \
      [dict get $row gate] [dict get $row load] [dict get $row sinks]]
  }
  puts ""

  puts "Clock tree cells of $clock at SS by master (area in um2)"
  puts [format "%-28s %6s %6s %9s" master cells loads area]
  set tree_cells 0
  set tree_loads 0
  set tree_area  0.0
  foreach master [lsort [dict keys $masters]] {
    lassign [dict get $masters $master] cells loads area
    puts [format "%-28s %6d %6d %9.3f" $master $cells $loads $area]
    incr tree_cells $cells
    incr tree_loads $loads
    set tree_area [expr {$tree_area + $area}]
  }
  puts ""
  dict set tree_totals $clock [list $tree_cells $tree_loads $tree_area $deepest]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Every expected macro clock pin must be found and reached by clk.
set expected 0
dict for {master entry} $macro_masters {
  lassign $entry count pin_names
  incr expected [expr {$count * [llength $pin_names]}]
}
foreach {corner key} $lead_corners {
  set found 0
  set faults {}
  foreach fields [lines_of $key macros] {
    lassign $fields master count wanted
    if {$count != $wanted} {
      lappend faults "$count $master, expected $wanted"
    }
  }
  foreach fields [lines_of $key macro] {
    if {[lindex $fields 1] ne "-"} {
      incr found
    }
  }
  set verdict [expr {$found == $expected && ![llength $faults] ? "PASS" : "FAIL"}]
  figure $verdict macro_pins_[string tolower $key] $found pins expected $expected [join $faults ", "]
}

foreach {corner key} $lead_corners {
  set suffix [string tolower $key]
  set judged [expr {$key eq "SS"}]
  foreach clock $clocks {
    set sinks [lindex [lines_of $key sinks] [lsearch -index 0 [lines_of $key sinks] $clock]]
    lassign $sinks name count unclocked early late early_pin late_pin
    set reason ""
    set skew      ""
    set insertion ""
    if {$sinks eq "" || $count == 0} {
      set reason "no sinks measured"
    } elseif {$unclocked > 0} {
      set reason "$unclocked sinks not reached, e.g. [lindex [lsearch -inline -index 0 [lines_of $key unclocked] $clock] 1]"
    } else {
      set skew      [expr {$late - $early}]
      set insertion $late
      set reason    "$count sinks, earliest $early_pin, latest $late_pin"
    }
    if {$judged} {
      judge ${clock}_skew_$suffix $skew ps $skew_limit $reason
      judge ${clock}_insertion_$suffix $insertion ps $insertion_limit
    } else {
      figure INFO ${clock}_skew_$suffix [expr {$skew eq "" ? "none" : $skew}] ps "" "" $reason
      figure INFO ${clock}_insertion_$suffix [expr {$insertion eq "" ? "none" : $insertion}] ps
    }
  }

  # The lead of every macro clock pin must lie between 0 and 20 ps, so the
  # largest lead and the largest lag are judged.
  set faults [dict get $lead_faults $key]
  foreach {figure_name worst sign limit} [list lead $worst_lead 1 $lead_limit lag $worst_lag -1 $lag_limit] {
    set value ""
    set where ""
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] pin lead
      set value [expr {$sign * $lead}]
      set where "at $pin"
    }
    if {!$judged} {
      figure INFO clk_${figure_name}_$suffix [expr {$value eq "" ? "none" : $value}] ps "" "" $where
    } elseif {[llength $faults]} {
      figure FAIL clk_${figure_name}_$suffix none ps limit $limit [join [lrange $faults 0 2] ", "]
    } else {
      judge clk_${figure_name}_$suffix $value ps $limit $where
    }
  }
}

lassign [lindex [lines_of SS hold] 0] hold_buffers hold_area cell_area
if {$cell_area eq "" || $cell_area == 0} {
  figure FAIL hold_buffer_share none % limit $hold_share_limit "no standard-cell area measured"
} else {
  judge hold_buffer_share [expr {100.0 * $hold_area / $cell_area}] % $hold_share_limit \
    [format "%.1f of %.1f um2" $hold_area $cell_area]
  figure INFO hold_buffer_count $hold_buffers cells
}

lassign [lindex [lines_of SS slvt] 0] slvt_cells cells
if {$cells eq "" || $cells == 0} {
  figure FAIL slvt_share none % limit $slvt_share_limit "no standard cells counted"
} else {
  judge slvt_share [expr {100.0 * $slvt_cells / $cells}] % $slvt_share_limit "$slvt_cells of $cells cells"
}

# The slew limit of the specification applies at the typical corner, and
# the slow and fast figures are given only.
foreach {corner key} $corners {
  foreach clock $clocks {
    set name   ${clock}_slew_[string tolower $key]
    set slew   [lsearch -inline -index 0 [lines_of $key slew] $clock]
    lassign $slew clock_name count mean worst worst_pin
    if {$slew eq "" || $count == 0} {
      set worst  ""
      set reason "no sinks measured"
    } else {
      set reason [format "%d sinks, mean %.1f, at %s" $count $mean $worst_pin]
    }
    if {$key eq "TT"} {
      judge $name $worst ps $slew_limit $reason
    } else {
      figure INFO $name [expr {$worst eq "" ? "none" : $worst}] ps "" "" $reason
    }
  }
}

# The macro clock pins at TT are listed and judged by themselves, since the
# sign-off timer takes only flip-flop clock pins as clock sinks.
puts ""
puts "Macro clock pin slew at TT (ps)"
puts [format "%-48s %8s" pin slew]
set macro_slews {}
set faults      {}
foreach fields [lines_of TT macro_slew] {
  lassign $fields name slew
  if {[string is double -strict $slew]} {
    lappend macro_slews [list $name $slew]
    puts [format "%-48s %8.1f" $name $slew]
  } else {
    lappend faults "$name has no slew"
    puts [format "%-48s %8s" $name -]
  }
}
puts ""
if {[llength $macro_slews] != $expected} {
  lappend faults "[llength $macro_slews] pins measured, expected $expected"
}
if {[llength $faults]} {
  figure FAIL clk_macro_slew_tt none ps limit $slew_limit [join [lrange $faults 0 2] ", "]
} else {
  set ranked [lsort -real -index 1 $macro_slews]
  lassign [lindex $ranked end] worst_pin worst
  set over 0
  foreach entry $macro_slews {
    if {[lindex $entry 1] > $slew_limit} {
      incr over
    }
  }
  judge clk_macro_slew_tt $worst ps $slew_limit "$over of $expected pins over, largest at $worst_pin"
}

dict for {clock totals} $tree_totals {
  lassign $totals tree_cells tree_loads tree_area deepest
  figure INFO ${clock}_tree_cells $tree_cells cells "" "" \
    [format "%.3f um2, %d loads, sinks down to depth %d" $tree_area $tree_loads $deepest]
}

# ----------------------------------------------------------------------------
# Inputs and sessions
# ----------------------------------------------------------------------------

if {[llength $missing]} {
  figure FAIL inputs [llength $missing] missing "" "" [join [lrange $missing 0 4] ", "]
}
foreach {corner key} $corners {
  if {![llength [lines_of $key done]]} {
    figure FAIL session_[string tolower $key] none "" "" "" "the $key session did not finish"
  }
}

puts "clock_report: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
