# ============================================================================
# pdn.tcl
# Power grid: rails, M5/M6 straps, M8/M9 mesh with M9 pins
# ============================================================================

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions
# ============================================================================

# Vertical straps keep the 0.192 um period of the reserved M7 tracks, and each
# one is centred on a free M7 track. Its via stack to M8 then lands on an M7
# pad of one track width that touches no reserved track.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_x0   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_first  [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_pitch  0.064
set period    0.192

# pdngen counts an offset from the core edge to the centre of the first strap,
# which is the power strap with -starts_with POWER.
proc strap_offset {wanted} {
  upvar core_x0 core_x0 m7_first m7_first m7_pitch m7_pitch period period
  set free_track [expr {$m7_first + $m7_pitch}]
  set steps      [expr {ceil(($core_x0 + $wanted - $free_track) / $period)}]
  return [expr {$free_track + $steps * $period - $core_x0}]
}

set m5_width  0.120
set m5_pitch  [expr {28 * $period}]
set m9_width  0.960
set m9_pitch  [expr {56 * $period}]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$period - $m5_width}] \
  -pitch $m5_pitch -offset [strap_offset 0.3] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_stripe -grid core -layer M8 -width 0.960 -spacing 0.600 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {8 * $period - $m9_width}] \
  -pitch $m9_pitch -offset [strap_offset 2.0] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# One cut column keeps the M7 pad to one track, and eight rows at the V6 and
# V7 rule pitch keep the M6 pad at 0.600 um, under the 0.64 um M6 width limit.
# Equal rows let the M7 pad of V6 cover the end cuts of V7 by 0.011 um.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 8 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# The M5 straps of the core grid cross every macro and take its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
