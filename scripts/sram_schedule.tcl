# ---------------------------------------------------------------------------
# sram_schedule.tcl    Clock schedule of the 512-word SRAMs
# ---------------------------------------------------------------------------

# At the slow corner, for each 512-word SRAM: the clock arrival and edge at
# its clock pins, the buffers between the clock port and them, the worst
# setup slack of its reads and of the paths into it, and the clock arrival
# at its read registers, against the registers' mean. Arrivals are the mean
# of early and late. Environment: SCHEDULE_LAYOUT (a DEF), SCHEDULE_SPEF
# and SCHEDULE_REPORT. Fails on a missing file or a macro without paths.

source [file join [file dirname [info script]] .. flow config.tcl]

proc fail {text} {
  puts "SRAM SCHEDULE FAIL: $text"
  exit 1
}

foreach file [list $::env(SCHEDULE_LAYOUT) $::env(SCHEDULE_SPEF)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SCHEDULE_LAYOUT)
read_spef $::env(SCHEDULE_SPEF)
set ::clock_tree_built 1
set ::free_test_inputs 0
read_sdc $::env(SDC_FILE)

proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Buffers from the clock port to a pin
proc clock_levels {pin} {
  set levels 0
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $levels
    }
    incr levels
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set net [get_nets -of_objects [lindex $input 0]]
  }
  return $levels
}

# Mean arrival of the registers on clk
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "lib_pin_name == CLK"] {
  set sum [expr {$sum + [arrival $pin]}]
  incr count
}
if {$count == 0} {
  fail "no registers"
}
set mean [expr {$sum / $count}]

set report [open $::env(SCHEDULE_REPORT) w]
puts $report "Clock schedule of the 512-word SRAMs at the slow corner, ns"
puts $report "layout $::env(SCHEDULE_LAYOUT)"
puts $report "parasitics $::env(SCHEDULE_SPEF)"
puts $report [format "registers' mean clock arrival %.3f ns over %d registers" $mean $count]
puts $report ""
puts $report [format "%-58s %7s %6s %6s %6s %7s %7s %8s" macro clock lead edge levels read input register]

foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*_512x*" *] {get_full_name $cell}]] {
  set cell [get_cells $macro]
  set clocks [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]
  set clock [tcl::mathfunc::max {*}[lmap pin $clocks {arrival $pin}]]
  set edge [tcl::mathfunc::max {*}[lmap pin $clocks {get_property $pin slew_max}]]
  set levels [tcl::mathfunc::max {*}[lmap pin $clocks {clock_levels $pin}]]
  set outputs [get_pins -of_objects $cell -filter "direction == output && lib_pin_name =~ *DOUT*"]
  set inputs  [get_pins -of_objects $cell -filter "direction == input && lib_pin_name !~ *CLK && lib_pin_name !~ *BIST* && lib_pin_name !~ *DLY*"]
  set reads  [find_timing_paths -path_delay max -from $clocks -through $outputs -group_path_count 1]
  set writes [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
  if {[llength $reads] == 0 || [llength $writes] == 0} {
    fail "no read or input path at $macro"
  }
  set read_path [lindex $reads 0]
  set register [get_pins -of_objects [get_cells -of_objects [get_property $read_path endpoint]] -filter "lib_pin_name == CLK"]
  puts $report [format "%-58s %7.3f %6.3f %6.3f %6d %7.3f %7.3f %8.3f" $macro $clock [expr {$mean - $clock}] $edge $levels \
                  [get_property $read_path slack] [get_property [lindex $writes 0] slack] [arrival $register]]
}
puts $report ""
puts $report "clock and register: arrival at the macro's clock pins and at the worst read's register"
puts $report "lead: registers' mean less the macro's clock; read and input: worst setup slack"
close $report
puts "SRAM SCHEDULE written to $::env(SCHEDULE_REPORT)"
