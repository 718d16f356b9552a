# ---------------------------------------------------------------------------
# failing_paths.tcl    Setup paths by unit and logic depth
# ---------------------------------------------------------------------------

# Units are the first two levels of the endpoint's name, with indices and
# the x and y of the two polarizations folded. Depth counts the cells of a
# path other than buffers, inverters and delay cells.

source [file join [file dirname [info script]] .. flow config.tcl]

set layout $::env(PATHS_LAYOUT)
set report $::env(PATHS_REPORT)
setting PATHS_SLACK 0.30

if {![file exists $layout]} {
  puts "FAILING PATHS FAIL: no layout at $layout"
  exit 1
}
read_kit_views
read_db $layout
set_kit_parasitics

set block [ord::get_db_block]
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match *cts* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set ::clock_tree_built $has_tree
set ::free_test_inputs 0
read_sdc $::env(PATHS_SDC)
estimate_parasitics -placement

proc fold_unit {name} {
  set name [string map {\\ {}} $name]
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  regsub -all {_[xy](\.|$)} $unit {_*\1} unit
  regsub -all {stage[0-9]+} $unit {stage*} unit
  regsub -all {twiddle[0-9]+} $unit {twiddle*} unit
  return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK)]
set rows {}
set unparsed 0
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  set slack     [get_property $end slack]
  set start_name [get_full_name $start_pin]
  set end_name   [get_full_name $end_pin]
  set start_kind register
  if {[get_property $start_pin is_port]} {
    set start_kind port
  } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $start_pin] ref_name]]} {
    set start_kind macro
  }
  if {[get_property $end_pin is_port]} {
    set end_unit port
  } else {
    set end_unit [fold_unit [get_name [get_cells -of_objects $end_pin]]]
  }
  set depth 0
  set buffers 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] || [string match sg13g2_dly* $cell]} {
      incr buffers
    } elseif {![string match *df* $cell] && ![string match RM_* $cell]} {
      incr depth
    }
  }
  lappend rows [list $end_unit $start_kind $depth $buffers $slack $start_name $end_name \
                  [get_property [get_property $end endpoint_clock] full_name]]
}

set out [open $report w]
puts $out "Setup endpoints under $::env(PATHS_SLACK) ns of slack at the slow corner"
puts $out "layout $layout"
puts $out "constraints $::env(PATHS_SDC), clock tree [expr {$has_tree ? {built, clocks propagated} : {not built, clocks ideal}}]"
puts $out "endpoints listed [llength $rows]"
set failing 0
foreach row $rows {
  if {[lindex $row 4] < 0} {
    incr failing
  }
}
puts $out "endpoints failing (slack < 0): $failing"
puts $out ""
puts $out [format "%-40s %-8s %7s %7s %9s %9s" unit start ends failing worst_ns depth_max]
set groups [dict create]
foreach row $rows {
  lassign $row unit kind depth buffers slack
  dict lappend groups "$unit $kind" $row
}
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set worst [tcl::mathfunc::min {*}[lmap row $members {lindex $row 4}]]
  set deep  [tcl::mathfunc::max {*}[lmap row $members {lindex $row 2}]]
  set fail  [llength [lmap row $members {expr {[lindex $row 4] < 0 ? 1 : [continue]}}]]
  puts $out [format "%-40s %-8s %7d %7d %9.3f %9d" {*}$key [llength $members] $fail $worst $deep]
}
puts $out ""
puts $out "By logic depth (cells other than buffers and inverters)"
puts $out [format "%-8s %7s %7s %9s" depth ends failing worst_ns]
set depths [dict create]
foreach row $rows {
  dict lappend depths [lindex $row 2] $row
}
foreach depth [lsort -integer [dict keys $depths]] {
  set members [dict get $depths $depth]
  set worst [tcl::mathfunc::min {*}[lmap row $members {lindex $row 4}]]
  set fail  [llength [lmap row $members {expr {[lindex $row 4] < 0 ? 1 : [continue]}}]]
  puts $out [format "%-8d %7d %7d %9.3f" $depth [llength $members] $fail $worst]
}
puts $out ""
puts $out "Worst 60 endpoints"
puts $out [format "%8s %5s %4s %-8s %s" slack depth bufs start "startpoint -> endpoint (clock)"]
foreach row [lrange [lsort -real -index 4 $rows] 0 59] {
  lassign $row unit kind depth buffers slack start end clock
  puts $out [format "%8.3f %5d %4d %-8s %s -> %s (%s)" $slack $depth $buffers $kind $start $end $clock]
}
puts $out ""
puts $out "Worst 40 endpoints of paths that start at a register or a port"
foreach row [lrange [lsort -real -index 4 [lmap row $rows {expr {[lindex $row 1] ne "macro" ? $row : [continue]}}]] 0 39] {
  lassign $row unit kind depth buffers slack start end clock
  puts $out [format "%8.3f %5d %4d %-8s %s -> %s (%s)" $slack $depth $buffers $kind $start $end $clock]
}
close $out
puts "FAILING PATHS written to $report: [llength $rows] endpoints under $::env(PATHS_SLACK) ns, $failing failing"
