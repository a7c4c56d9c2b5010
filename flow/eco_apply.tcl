# ============================================================================
# eco_apply.tcl
# The ECO stage's swaps and buffers, made on the routed database
# ============================================================================

# Reads the router's own result (5_3_fillcell.odb) without extracting it,
# swaps each cell that eco.tcl listed to its new flavour, inserts the listed
# buffers with a route of their nets alone, and writes 5_route.odb. Each
# line of the swap list holds the cell, its master in the routed database
# and its new master. A cell whose master differs from the list stops the
# stage, and so does a new master with another layout, except at a macro
# clock buffer or clock gate that eco_clock.tcl gave another size.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design 5_3_fillcell.odb 5_route.sdc

# The same names as in eco.tcl, which renamed cells apart from nets before
# its extraction
source [file join $::env(FLOW_DIR) cell_names.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set swaps   0
set resized [dict create]
set handle [open $::env(OBJECTS_DIR)/5_4_eco_swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "The routed database has no cell $name."
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 965 "$name is [[$inst getMaster] getName] in the routed database, not $old."
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_layout
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_layout
  set master [$db findMaster $new]
  set clock_output 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_output 1
    }
  }
  set clock_cell [expr {($clock_output && [string match BUF* $old] && [string match BUF* $new]) ||
                        ([string match ICG* $old] && [string match ICG* $new])}]
  if {$master eq "NULL" || ($old_layout ne $new_layout && !$clock_cell)} {
    utl::error FLW 966 "$name: $new is not another flavour of $old."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 967 "$name could not take $new."
  }
  if {$old_layout ne $new_layout} {
    dict set resized $name $inst
  }
  incr swaps
}
close $handle
utl::report "ECO applied $swaps swaps, of which [dict size $resized] to another size"

# ============================================================================
# Buffers
# ============================================================================

set buffers {}
set handle [open $::env(OBJECTS_DIR)/5_4_eco_buffers.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend buffers $line
  }
}
close $handle

set delays {}
set handle [open $::env(OBJECTS_DIR)/5_4_eco_clock_delays.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend delays $line
  }
}
close $handle

if {[llength $buffers] || [dict size $resized] || [llength $delays]} {
  set_propagated_clock [all_clocks]
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
  }
  remove_fillers
  log_cmd global_route -start_incremental

  # Delay buffers in front of macro clock buffers, beside the buffer's input
  set delay_cells {}
  foreach delay $delays {
    lassign $delay name chain
    set input [get_pins "$name/A"]
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    foreach master $chain {
      set buffer [insert_buffer -buffer_cell $master -load_pins $input \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
      set inst [sta::sta_to_db_inst $buffer]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      lappend delay_cells $inst
      utl::report "ECO clock delay buffer $master in front of $name"
    }
  }

  # A slew miss gets a buffer beside the driver of its net, which then
  # drives every load of the net. A hold miss gets a delay buffer beside its
  # endpoint, in front of that pin alone.
  set index 0
  foreach buffer $buffers {
    lassign $buffer kind name
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {$kind eq "slew"} {
      set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
      set place [sta::sta_to_db_pin $driver]
      set cell BUFx4_ASAP7_75t_L
    } else {
      set place [sta::sta_to_db_pin $pin]
      set cell BUFx2_ASAP7_75t_R
    }
    lassign [$place getAvgXY] found x y
    if {!$found} {
      utl::error FLW 969 "No location for [$place getName]."
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$kind eq "slew"} {
      insert_buffer -buffer_cell $cell -net $net -location $location \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    } else {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    }
    utl::report "ECO $kind buffer $cell at $name, location $location"
    incr index
  }

  # Only the new and resized cells move: every other cell is locked while
  # they are legalized into the room that the fillers left.
  set locked {}
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]] || [dict exists $resized [$inst getName]]} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # The nets of the new cells lose their wires and are routed again, and
  # every other signal net keeps its wires and loses its guides, so that the
  # detailed router takes up these nets alone. Clock nets keep their guides:
  # read back from the database, a clock net's M1 shapes can show spacing
  # violations at its buffers, which the router mends by routing that net
  # again and could not mend without its guides.
  set eco_nets [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
  # A resized clock buffer's input and output nets are clock nets, and they
  # are routed again like the signal nets above.
  dict for {name inst} $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set eco_nets [$net getName] $net
        utl::report "ECO: clock net [$net getName] of the resized $name is routed again"
      }
    }
  }
  # So are both nets of each delay buffer.
  foreach inst $delay_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
  # The signal nets of the cells beside each new cell are routed again too.
  # Their pins lost their access points to a new buffer in the first session
  # of run 14's ECO route and in the first two of run 16's (DRT-1231 on the
  # scan enables of neighbouring registers), each found only after the
  # router's pin access step had run.
  set dbu    [$block getDbUnitsPerMicron]
  set near_x [expr {round(0.25 * $dbu)}]
  set near_y [expr {round(0.10 * $dbu)}]
  set bin    [expr {round(5.0 * $dbu)}]
  set bins   [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$other getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx $by" $other
      }
    }
  }
  set neighbours [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $near_x}]
    set y0 [expr {[$box yMin] - $near_y}]
    set x1 [expr {[$box xMax] + $near_x}]
    set y1 [expr {[$box yMax] + $near_y}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx $by"]} {
          continue
        }
        foreach other [dict get $bins "$bx $by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          dict set neighbours [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set eco_nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  set neighbours [dict size $neighbours]
  utl::report "ECO: $neighbours cells beside the new ones, [dict size $eco_nets] nets to route again"
  # The nets to route again lose their wires inside an incremental global
  # route, which gives them new guides, and every other signal net loses its
  # guides afterwards.
  proc eco_reroute {block eco_nets} {
    log_cmd global_route -start_incremental
    dict for {name net} $eco_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    log_cmd global_route -end_incremental
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]]} {
        $net clearGuides
      }
    }
  }
  # The router can stop in its pin access step with DRT-1231 on a pin of an
  # untouched net beside a new cell (run 14: the scan enable of a register
  # next to a hold buffer). Such pins are written to a file and the stage
  # fails; make then starts this script again in a new session, which routes
  # those pins' nets again too. A second detailed route in the same session
  # after the error started from a wrong state (thousands of violations).
  set access_file $::env(OBJECTS_DIR)/5_5_eco_access_pins.txt
  if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach pin [split [string trim [read $handle]] "\n"] {
      if {[string match net:* $pin]} {
        set net [$block findNet [string range $pin 4 end]]
        if {$net eq "NULL"} {
          utl::error FLW 976 "ECO: no net [string range $pin 4 end]."
        }
        if {[$net getSigType] eq "SIGNAL"} {
          dict set eco_nets [$net getName] $net
          utl::report "ECO: net [$net getName] kept a violation, routed again"
        }
        continue
      }
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 972 "ECO: no instance for the pin $pin."
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set eco_nets [[$iterm getNet] getName] [$iterm getNet]
        utl::report "ECO: $pin had no access point, net [[$iterm getNet] getName] is routed again"
      }
    }
    close $handle
  }
  eco_reroute $block $eco_nets
  utl::report "ECO cells added [llength $new_cells], nets routed again [dict size $eco_nets]"

  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route -output_drc $drc_report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[llength $pins]} {
      set handle [open $access_file a]
      foreach {line pin} $pins {
        puts $handle $pin
      }
      close $handle
    }
    error $message
  }
  if {![design_is_routed]} {
    utl::error FLW 970 "The ECO route left nets open."
  }
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  # The nets of a violation that the route left are written to the same
  # file, and the stage fails; make then runs it again in a new session,
  # which routes those nets again as well (run 16's third session left 10
  # end-of-line violations between rerouted nets and kept ones).
  if {$violations} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set handle [open $access_file a]
    foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
      puts $handle "net:$name"
    }
    close $handle
    utl::error FLW 971 "The ECO route left $violations violations ($drc_report)."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
}

log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
