# ---------------------------------------------------------------------------
# noise_driver_probe.tcl    Router's estimate with one stronger driver
# ---------------------------------------------------------------------------

# Runs the estimate of noise_estimate.tcl, then swaps the driver of
# NOISE_PROBE_NET for NOISE_PROBE_MASTER and runs it again, in one session
# that writes no database. A net that is no longer flagged after the swap
# shows that the estimate counts the driver's holding resistance.
source [file join [file dirname [info script]] noise_estimate.tcl]

set net [[ord::get_db_block] findNet $::env(NOISE_PROBE_NET)]
if {$net eq "NULL"} {
  error "noise probe: no net $::env(NOISE_PROBE_NET)"
}
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "noise probe: $::env(NOISE_PROBE_NET) has no driving cell"
}
puts "noise probe: [$driver getName] from [[$driver getMaster] getName] to $::env(NOISE_PROBE_MASTER)"
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster $::env(NOISE_PROBE_MASTER)]
$driver setDoNotTouch 1
repair_design
puts "noise probe: done"
