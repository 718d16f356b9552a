# ---------------------------------------------------------------------------
# noise_estimate.tcl    Router's coupling estimate on a routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]

# Layout, parasitics and constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(NOISE_LAYOUT)

set ::clock_tree_built 1
read_layout_constraints
set_kit_parasitics {slow fast}
read_spef -corner slow $::env(NOISE_SPEF_SLOW)
read_spef -corner fast $::env(NOISE_SPEF_FAST)

# The estimate comes from design repair. Every net and cell is held, so the
# repair changes nothing and reports each net that it would have to cure.
# It names the worst net only, so the nets named in NOISE_HIDDEN lose their
# loads here, which takes them out of the estimate, and tools/noise.mk runs
# the script again until no net is flagged. The session writes no database.
set block [ord::get_db_block]
foreach name [expr {[info exists ::env(NOISE_HIDDEN)] ? $::env(NOISE_HIDDEN) : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "noise estimate: net $name not in the layout"
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
repair_design
puts "noise estimate: done"
