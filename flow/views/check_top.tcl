# ============================================================================
# check_top.tcl
# LEF and timing model read in a small top
# ============================================================================

# openroad -no_init -exit flow/views/check_top.tcl, with VIEWS_TECH_LEF,
# VIEWS_SITE_LEF (a cell LEF that gives the row site), VIEWS_LEF, VIEWS_LIB
# and VIEWS_LIB_EARLY (the timing model and its early copy), VIEWS_SDC (the
# constraints as handed over), VIEWS_FLAT (the figures of check_flat.tcl at
# the same mode and corner, with ideal inputs) and VIEWS_WORK, a scratch
# folder. Each port path of the top is held to the flat figure.

# The model's check arcs are exact, and its output tables and those of its
# early copy are set to the flat arrivals at the constraints' port load, so
# the two agree to rounding.
set tolerance 0.1

set passed 0
set failed 0

proc verdict {name faults} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

# The top's ports have no driver, so the flat figures must be taken with
# ideal inputs too. A model that kept the constraints' driving cell in its
# arcs then misses them by that cell's delay.
source $::env(VIEWS_FLAT)
if {$flat_inputs ne "ideal"} {
  error "$::env(VIEWS_FLAT) holds figures with $flat_inputs inputs, not ideal ones"
}

# ============================================================================
# Views
# ============================================================================

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_SITE_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty -max $::env(VIEWS_LIB)
read_liberty -min $::env(VIEWS_LIB_EARLY)

set db     [ord::get_db]
set master [$db findMaster amasya_cdef]
if {$master eq "NULL" || ![$master isBlock]} {
  error "The LEF holds no block named amasya_cdef"
}

# ============================================================================
# Wrapper top
# ============================================================================

# The top's ports take the block's names and connect straight to its pins.
set widths [dict create]
set kinds  [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_name [$mterm getName]
  set kind [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $pin_name -> bus bit]} {
    dict lappend widths $bus $bit
    dict set kinds $bus $kind
  } else {
    dict set kinds $pin_name $kind
  }
}
set ports {}
set declarations {}
set connections {}
dict for {port kind} $kinds {
  lappend ports $port
  if {[dict exists $widths $port]} {
    set bits [lsort -integer [dict get $widths $port]]
    lappend declarations "  $kind \[[lindex $bits end]:[lindex $bits 0]\] $port;"
  } else {
    lappend declarations "  $kind $port;"
  }
  lappend connections "    .$port\($port\)"
}
set wrapper [file join $::env(VIEWS_WORK) views_top.v]
set handle [open $wrapper w]
puts $handle "module views_top ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  amasya_cdef block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design views_top

# ============================================================================
# Floorplan and placement of the block
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set site   ""
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {$site eq "" && [$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
set margin 10.0
set width  [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 1 1 [expr {$width - 1}] [expr {$height - 1}]] -site [$site getName]

set inst [$block findInst block]
$inst setOrient R0
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM

set faults {}
set bbox [$inst getBBox]
lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
if {$x0 != round($margin * $dbu) || $y0 != round($margin * $dbu) ||
    $x1 - $x0 != [$master getWidth] || $y1 - $y0 != [$master getHeight]} {
  lappend faults "block lies at ($x0 $y0 $x1 $y1) dbu"
}
set pin_count 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  if {[$iterm getNet] eq "NULL"} {
    lappend faults "pin [[$iterm getMTerm] getName] has no net in the top"
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box xMin] < $x0 || [$pin_box yMin] < $y0 || [$pin_box xMax] > $x1 || [$pin_box yMax] > $y1} {
    lappend faults "pin [[$iterm getMTerm] getName] lies outside the placed block"
  }
}
puts "Block placed at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) um,\
  [expr {($x1 - $x0) / double($dbu)}] x [expr {($y1 - $y0) / double($dbu)}] um, $pin_count signal pins"
verdict placement $faults

# ============================================================================
# Constraints
# ============================================================================

# Clocks, uncertainty and loads come from the constraints as handed over,
# and their driving cells are left out. Their port delays count from a
# register inside the block, which the model does not hold, so each probed
# port gets the delay that check_flat.tcl derived from the flat design.
set handle [open $::env(VIEWS_SDC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} {
    eval $line
  }
}
close $handle

set faults {}
dict for {port_name figures} $flat_ports {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    lappend faults "port $port_name is missing in the top"
    continue
  }
  set clock [get_clocks [dict get $figures clock]]
  set command [expr {[dict get $figures direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
  foreach side {max min} {
    if {[dict exists $figures delay,$side]} {
      $command -$side [dict get $figures delay,$side] -clock $clock -add_delay $port
    }
  }
}
verdict ports $faults

# ============================================================================
# Port paths against the flat design
# ============================================================================

proc top_slack {port_name side} {
  set port [get_ports $port_name]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  set worst {}
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set faults  {}
set worst   [dict create max,top {} max,flat {} min,top {} min,flat {}]
puts [format "%-20s %-6s %-5s %10s %10s %10s %8s" port side clock flat nominal top difference]
dict for {port_name figures} $flat_ports {
  if {[get_ports -quiet $port_name] eq ""} {
    continue
  }
  foreach side {max min} {
    if {![dict exists $figures nominal,$side]} {
      continue
    }
    set flat    [dict get $figures derated,$side]
    set nominal [dict get $figures nominal,$side]
    set top     [top_slack $port_name $side]
    if {$top eq ""} {
      lappend faults "$port_name $side: no constrained path in the top"
      continue
    }
    set difference [expr {$top - $nominal}]
    set remark ""
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s: top %.3f ps, flat %.3f ps nominal" $port_name $side $top $nominal]
      set remark "over $tolerance ps"
    }
    foreach {key value} [list $side,top $top $side,flat $nominal] {
      if {[dict get $worst $key] eq "" || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    puts [format "%-20s %-6s %-5s %10.3f %10.3f %10.3f %8.3f %s" $port_name \
      [dict get {max setup min hold} $side] [dict get $figures clock] $flat $nominal $top $difference $remark]
  }
}
foreach side {max min} {
  set label [dict get {max setup min hold} $side]
  if {[dict get $worst $side,top] ne ""} {
    puts [format "Worst %s slack over the ports: top %.3f ps, flat %.3f ps nominal, difference %.3f ps" \
      $label [dict get $worst $side,top] [dict get $worst $side,flat] \
      [expr {[dict get $worst $side,top] - [dict get $worst $side,flat]}]]
  }
}
puts "Flat worst slack of the block with ideal inputs: setup [dict get $flat_worst max] ps, hold [dict get $flat_worst min] ps\
  (nominal [dict get $flat_nominal max] and [dict get $flat_nominal min] ps)."
verdict port_timing $faults

puts "check_top $flat_mode $flat_corner: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
