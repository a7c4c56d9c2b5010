# ============================================================================
# pin_centres.tcl
# Centre of each signal pin of a database, in um, for the integration notes
# Usage: PIN_ODB=<database> [PIN_PATTERN=<glob>] openroad -no_init -exit scripts/pin_centres.tcl
# ============================================================================

if {![info exists ::env(PIN_ODB)] || ![file exists $::env(PIN_ODB)]} {
  puts "pin_centres: no database (PIN_ODB)"
  exit 1
}
set pattern [expr {[info exists ::env(PIN_PATTERN)] ? $::env(PIN_PATTERN) : "*"}]
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || ![string match $pattern [$term getName]]} {
    continue
  }
  set box [$term getBBox]
  puts [format "PIN %s %.3f %.3f" [$term getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  incr count
}
if {$count == 0} {
  puts "pin_centres: no pin matches $pattern"
  exit 1
}
