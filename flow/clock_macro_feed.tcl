# ============================================================================
# clock_macro_feed.tcl
# Macro clock buffers fed straight from the tree level above their leaf
# ============================================================================

# Each macro clock pin has a buffer of its own beside it (clock_leaves.tcl).
# The tree builder treats those buffers as sinks and gives them leaf buffers
# of their own. For the line macros, whose clock pins sit on the core's top
# edge, such a leaf buffer stands beside the macro buffer and is fed over
# about 125 um from an H-tree buffer that drives 16 other loads (run 09
# record): the macro pin then arrives one buffer level later than the
# registers that launch into it, and lagged them by 53 to 57 ps.
#
# A builder buffer whose only loads are macro buffers is therefore taken
# out, and the macro buffers hang on the net that fed it, one level higher.
# The macro buffers are sized afterwards for their lead
# (clock_macro_trim.tcl), so that they drive the pin, and the level above
# drives the long wire.

set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Builder buffers that drive macro buffers and nothing else
set feeders [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_macro_* [$inst getName]]} {
    continue
  }
  set net [[input_iterm $inst] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match clock_macro_* [$driver getName]]
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set only_macros 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_macro_* [[$iterm getInst] getName]]} {
      set only_macros 0
    }
  }
  if {$only_macros} {
    dict set feeders [$driver getName] $driver
  }
}

set moved 0
dict for {name driver} $feeders {
  set out_net [[output_iterm $driver] getNet]
  set in_net  [[input_iterm $driver] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
    incr moved
  }
  utl::info FLW 937 "Clock leaf $name ([[$driver getMaster] getName]) taken out; [llength $loads] macro buffers now on [$in_net getName]."
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $out_net
}
utl::info FLW 938 "Macro buffers fed one level higher: $moved, from [dict size $feeders] leaf buffers."
