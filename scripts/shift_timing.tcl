# ---------------------------------------------------------------------------
# shift_timing.tcl    Shift and capture timing of a routed layout
# ---------------------------------------------------------------------------

# One corner a session, as at sign-off. SHIFT_CORNER is slow or fast,
# SHIFT_LAYOUT the final DEF, SHIFT_SPEF that corner's parasitics and
# SHIFT_SDC the constraints. Reports go to SHIFT_REPORT.
source [file join [file dirname [info script]] .. flow config.tcl]

set corner $::env(SHIFT_CORNER)
set report $::env(SHIFT_REPORT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(SHIFT_LAYOUT)
read_spef $::env(SHIFT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# A bad input for the must-fail run: 30 ns of setup uncertainty on a 50 ns
# period leaves the scan-enable paths short
if {[info exists ::env(SHIFT_CORRUPT)] && $::env(SHIFT_CORRUPT) eq "uncertainty"} {
  set_clock_uncertainty -setup 30.0 [all_clocks]
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set scan_enable [get_ports scan_en]
# Path ends are read at once, since a later search frees them. The search
# gives the worst end of each clock group.
proc worst_from {port delay} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "SHIFT $::corner FAIL: no timed path from [get_full_name $port]"
    exit 1
  }
  set worst 1e9
  foreach path_end $ends {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set scan_max [worst_from $scan_enable max]
set scan_min [worst_from $scan_enable min]

set setup     [worst_slack -max]
set hold      [worst_slack -min]

set channel [open $report w]
puts $channel [format "corner %s: setup %.3f ns, hold %.3f ns; from scan_en setup %.3f ns, hold %.3f ns" \
                 $corner $setup $hold $scan_max $scan_min]
close $channel

report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_checks -from $scan_enable -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_checks -from $scan_enable -path_delay min -digits 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -clock_gating_setup -clock_gating_hold -violators >> $report

set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "PASS" : "FAIL"}]
puts [format "SHIFT %s %s: setup %.3f ns, hold %.3f ns; scan_en setup %.3f ns, hold %.3f ns" \
        $corner $verdict $setup $hold $scan_max $scan_min]
if {$verdict ne "PASS"} {
  exit 1
}
