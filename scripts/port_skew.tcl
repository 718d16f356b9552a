# ---------------------------------------------------------------------------
# port_skew.tcl    Clock arrival at the port registers of a routed layout
# ---------------------------------------------------------------------------

# For one corner: the mean clock arrival at all registers of each clock, and
# the earliest and latest arrival at the registers that capture from an
# input port or launch to an output port, by port group. An arrival is the
# mean of the early and late one, as in the mean that the port budgets
# count from. The neighbouring
# block closes its timing against these. Environment: PORT_SKEW_LAYOUT (a
# DEF), PORT_SKEW_SPEF, PORT_SKEW_CORNER (slow, typ or fast), and
# PORT_SKEW_REPORT. Fails on a missing file or a group without registers.

source [file join [file dirname [info script]] .. flow config.tcl]

proc fail {text} {
  puts "PORT SKEW FAIL: $text"
  exit 1
}

set corner $::env(PORT_SKEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typ     { set libraries [concat $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             [lmap master $macro_masters {kit_view lib ${master}_typ_1p20V_25C.lib}]] }
  default { fail "unknown corner $corner" }
}
foreach file [list $::env(PORT_SKEW_LAYOUT) $::env(PORT_SKEW_SPEF)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PORT_SKEW_LAYOUT)
read_spef $::env(PORT_SKEW_SPEF)
set ::clock_tree_built 1
set ::free_test_inputs 0
read_sdc $::env(SDC_FILE)

# A flip-flop of the kit: a clock pin named CLK and no SRAM
proc is_register {cell} {
  return [expr {![string match RM_* [get_property $cell ref_name]] && [llength [clock_pin_of $cell]] == 1
                && [string match sg13g2_*df* [get_property $cell ref_name]]}]
}

proc clock_pin_of {cell} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

# Port groups by name
set groups {
  sample  {sample_*}
  result  {result_*}
  axi     {s_axi_*}
}

set out [open $::env(PORT_SKEW_REPORT) w]
puts $out "port register clock arrival at $corner (ns)"
foreach clock {clk aclk} {
  set mean [mean_clock_arrival $clock]
  puts $out [format "mean register arrival, %-5s %.3f" $clock $mean]
  set means($clock) $mean
}
foreach {group pattern} $groups {
  set ports [get_ports -quiet $pattern -filter "name != s_axi_aclk"]
  set registers {}
  set inputs  {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] > 0} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      if {[is_register $cell]} {
        lappend registers [get_full_name $cell]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 20000 -endpoint_path_count 20000] {
      set start [get_property $path startpoint]
      if {[get_property $start direction] ne "input"} {
        set cell [get_cells -of_objects $start]
        if {[is_register $cell]} {
          lappend registers [get_full_name $cell]
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    if {[llength $ports] == 0} {
      puts $out [format "%-7s no ports" $group]
      continue
    }
    fail "no registers behind the $group ports"
  }
  set times {}
  foreach name $registers {
    set pin [clock_pin_of [get_cells $name]]
    if {[llength $pin] == 1} {
      lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $out [format "%-7s %3d ports %4d registers  earliest %.3f  latest %.3f  spread %.3f" \
               $group [llength $ports] [llength $times] $low $high [expr {$high - $low}]]
}
close $out
puts "PORT SKEW REPORT $::env(PORT_SKEW_REPORT)"
