# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, then the constraint check
# ============================================================================

set block [ord::get_db_block]

set clk_chains  15
set hclk_chain  15

# ============================================================================
# Clock of each scan flip-flop
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers, inverters and clock gates to a port.
# Returns the port name and the number of inversions, or an empty list.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] [expr {$inversions % 2}]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    set inst   [$driver getInst]
    switch -regexp -- [$master getName] {
      {^ICG}              { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB|CKBUF)}   { set net [[$inst findITerm A] getNet] }
      {^(INV|CKINV)}      { set net [[$inst findITerm A] getNet]; incr inversions }
      default             { return {} }
    }
  }
  return {}
}

# A first stage takes its data from a flip-flop of another clock.
proc data_source_clock {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $name]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      return {}
    }
    return [lindex [clock_source [$clock_pin getNet]] 0]
  }
  return {}
}

set domain_flops [dict create]
set first_stage  [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![llength $source]} {
    utl::error FLW 960 "No clock port found for [$inst getName]"
  }
  lassign $source port inverted
  if {$inverted} {
    utl::error FLW 961 "[$inst getName] is clocked on the falling edge of $port"
  }
  dict lappend domain_flops $port $inst
  set data_clock [data_source_clock [[$inst findITerm D] getNet]]
  if {$data_clock ne "" && $data_clock ne $port} {
    dict set first_stage $inst 1
  }
}

foreach port [dict keys $domain_flops] {
  if {$port ni {clk hclk}} {
    utl::error FLW 962 "Scan flip-flops clocked from $port"
  }
}

# ============================================================================
# Order by location
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near the south edge. Inside
# each 10 um band the flip-flops are grouped by clock net, because
# a hop between two branches of the clock tree is where shift hold fails.
set ::scan_band_height [expr {10 * [$block getDbUnitsPerMicron]}]

proc band_order {flops direction} {
  set band_height $::scan_band_height
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set clock [[[$flop findITerm CLK] getNet] getName]
    lappend keyed [list [expr {$y / $band_height}] $clock $x $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -dictionary -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc u_order {flops} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} $flops]
  set half  [expr {[llength $by_x] / 2}]
  set north [band_order [lrange $by_x 0 [expr {$half - 1}]] increasing]
  set south [band_order [lrange $by_x $half end] decreasing]
  return [concat $north $south]
}

# Strips of equal flop count, west to east, go to the clk chains in the order
# of their scan_in pins.
set clk_flops [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} [dict get $domain_flops clk]]

set chain_ports {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend chain_ports [list $chain [$pin_box xMin]]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_ports] {lindex $entry 0}]

set chains [dict create]
set count  [llength $clk_flops]
for {set strip 0} {$strip < $clk_chains} {incr strip} {
  set first [expr {$strip * $count / $clk_chains}]
  set last  [expr {($strip + 1) * $count / $clk_chains - 1}]
  dict set chains [lindex $chain_order $strip] [u_order [lrange $clk_flops $first $last]]
}
dict set chains $hclk_chain [u_order [dict get $domain_flops hclk]]

# A chain never ends on a synchronizer's first stage: the last flip-flop that
# is not one moves to the end.
dict for {chain flops} $chains {
  if {![dict exists $first_stage [lindex $flops end]]} {
    continue
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [lindex $flops $index]]} {
      set moved [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $moved
      break
    }
  }
  dict set chains $chain $flops
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that drove an output port before the
# chain took it over.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Each chain port gets a buffer of its own beside its pin, as every switching
# port has one.
proc port_buffer {bterm input output name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x   [expr {max([$pin xMin], [[$block getCoreArea] xMin])}]
  set y   [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setLocation [expr {min($x, [[$block getCoreArea] xMax] - 1000)}] \
    [expr {min($y, [[$block getCoreArea] yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
}

dict for {chain flops} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer $scan_in [$scan_in getNet] $net "scan_chain_${chain}_in_buffer"
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old_net
  }
  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $scan_out connect $port_net
  port_buffer $scan_out $net $port_net "scan_chain_${chain}_out_buffer"

  utl::info FLW 963 "Chain $chain: [llength $flops] flip-flops."
}

# ============================================================================
# Constraint check
# ============================================================================

# Every endpoint and every input must be constrained before timing repair.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp -line {^Warning: .*$} $setup_report problem]} {
  utl::error FLW 964 "Constraint check failed: $problem"
}

utl::report "Slack after global placement"
source [file join $::env(FLOW_DIR) report_slack.tcl]
