# ---------------------------------------------------------------------------
# reset_aggressors.tcl    Fastest edges of the reset nets' aggressors
# ---------------------------------------------------------------------------

# At the fast corner, on the final DEF and its fast parasitics, with the
# functional constraints. AGGRESSOR_LIST names one net a line; each gets a
# line "edge NET SLEW" with the fastest rising or falling edge at its
# driver, in ns.
source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(AGGRESSOR_LAYOUT)
read_spef $::env(AGGRESSOR_SPEF)

set ::clock_tree_built 1
set ::free_test_inputs 0
read_sdc $::env(SDC_FILE)

set source [open $::env(AGGRESSOR_LIST)]
set output [open $::env(AGGRESSOR_EDGES) w]
set missing 0
while {[gets $source name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $net] == 0} {
    puts "aggressors: no net $name"
    incr missing
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  set fastest 1e9
  foreach driver $drivers {
    foreach property {slew_min_rise slew_min_fall} {
      set slew [get_property $driver $property]
      if {$slew ne "" && $slew < $fastest} {
        set fastest $slew
      }
    }
  }
  if {$fastest == 1e9} {
    puts "aggressors: no edge on $name"
    incr missing
    continue
  }
  puts $output [format "edge %s %.4f" $name $fastest]
}
close $source
close $output
if {$missing > 0} {
  puts "aggressors: $missing nets without an edge"
  exit 1
}
puts "aggressors: done"
