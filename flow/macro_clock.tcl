# ============================================================================
# macro_clock.tcl
# Macro clock pins hung on the register tree
# ============================================================================

global macro_clock_pins

set block [ord::get_db_block]

# ============================================================================
# Ungated register tree
# ============================================================================

# Nets reached from clk through the tree's buffers only. Branches behind a
# clock gate are left out, because a macro must see every clock edge.
proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

set clock_net [[$block findBTerm clk] getNet]
set ungated   [list $clock_net]
set leaves    {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
  set net [lindex $ungated $index]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {![regexp {^BUFx} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend ungated [$output getNet]
      }
    }
  }
}

# A leaf buffer drives register clock pins on the ungated tree.
foreach net $ungated {
  set driver ""
  set drives_registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[is_register [$inst getMaster]]} {
      set drives_registers 1
    }
  }
  if {$driver ne "" && $drives_registers} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  utl::error FLW 922 "No leaf buffer of the ungated register tree was found."
}
utl::info FLW 923 "Ungated register tree: [llength $ungated] nets, [llength $leaves] leaf buffers."

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin gets a buffer of its own, a twin of the nearest leaf
# buffer and driven from the same net. The macro then sees the clock at the
# leaf level of the register tree, and the leaf's own load is unchanged.
proc signal_mterm {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  utl::error FLW 925 "[$master getName] has no $direction signal pin"
}

set index 0
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  set macro  [$block findInst $inst_name]
  set iterm  [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest ""
  set best    ""
  foreach leaf $leaves {
    set box      [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                        abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best    $distance
      set nearest $leaf
    }
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  set input  [signal_mterm $master INPUT]
  set output [signal_mterm $master OUTPUT]
  [$buffer findITerm $input] connect [[$nearest findITerm $input] getNet]
  [$buffer findITerm $output] connect $net
  $iterm connect $net

  # The twin starts on top of its leaf buffer and is legalized below.
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 924 [format "%s/%s on the tree beside %s (%.1f um away)" \
    $inst_name $pin_name [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
