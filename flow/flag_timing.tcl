# ---------------------------------------------------------------------------
# flag_timing.tcl    Setup slack and arrival of every net at the start
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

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
read_db $::env(FLAG_ECO_SOURCE)

set ::clock_tree_built 1
read_layout_constraints
read_spef -corner slow $::env(FLAG_ECO_SPEF_SLOW)
read_spef -corner fast $::env(FLAG_ECO_SPEF_FAST)

# Worst setup slack and latest arrival at slow of each net's driver, for
# the choice of the points where the patch joins the start logic
set channel [open $::env(FLAG_ECO_TIMING) w]
puts $channel "# net\tslack_ns\tarrival_ns"
set count 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    set rise  [get_property $pin arrival_max_rise]
    set fall  [get_property $pin arrival_max_fall]
    if {$slack eq "" || $slack eq "INF" || $rise eq "" || $rise eq "INF" || $rise eq "-INF"} {
      continue
    }
    puts $channel [format "%s\t%.4f\t%.4f" [string map {\\ {}} [get_full_name $net]] $slack [expr {max($rise, $fall)}]]
    incr count
  }
}
close $channel
puts "flag timing: $count nets with a timed driver"
