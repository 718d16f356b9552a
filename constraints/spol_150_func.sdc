# ---------------------------------------------------------------------------
# spol_150_func.sdc    Functional mode constraints of the 150 MHz grade
# ---------------------------------------------------------------------------

# The final revision's functional constraints (spol_func.sdc) with the
# grade's clocks: clk at 150 MHz, aclk divided by two from it. Port budgets
# stay in nanoseconds, as the grade's specification gives them; the scan
# ports keep 40% of the period. Everything else is as in spol_func.sdc, and
# a change there is made here too.

# The flow sets clock_tree_built to 1 and reads this file again after clock
# tree synthesis. Port delays then count from the registers' mean arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 6.666
set axi_period  13.332

create_clock -name clk  -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]

# The AXI4-Lite clock is divided from clk by the chip's clock generator and
# rises with every other clk edge, so both clocks start at 0.
create_clock -name aclk -period $axi_period  -waveform [list 0 [expr {$axi_period / 2}]]  [get_ports s_axi_aclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Clock edges at most 0.20 ns at the slow corner on every pin of the trees,
# which is about 0.13 ns at typical, under sign-off's 150 ps with room for
# routed wire, and keeps the SRAM access times near their budgets.
set_max_transition 0.20 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The layout flow sets free_test_inputs to 1 so that scan_en and test_mode
# stay free there, and the shift paths get hold repair with the functional
# ones. Synthesis and sign-off hold them by case analysis.
if {![info exists ::free_test_inputs]} {
  set ::free_test_inputs 0
}

if {!$::free_test_inputs} {
  # Functional mode: the scan enable is low, so flip-flops take functional
  # data and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]

  # Functional mode: test_mode is low, so every register is reset through its
  # domain's reset synchronizer.
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival  [at_mean_arrival aclk]

# ---------------------------------------------------------------------------
# clk: sample input and result output
# ---------------------------------------------------------------------------

set sample_inputs [get_ports {sample_data[*] sample_valid sample_sync}]
set_input_delay {*}$core_arrival -max 3.1 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs

set result_outputs [get_ports {result_data[*] result_valid result_tag[*]}]
set_output_delay {*}$core_arrival -max 3.5 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# ---------------------------------------------------------------------------
# aclk: AXI4-Lite
# ---------------------------------------------------------------------------

set axi_names   {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set axi_inputs  [get_ports -filter "direction == input"  $axi_names]
set axi_outputs [get_ports -filter "direction == output" $axi_names]
set_input_delay  {*}$axi_arrival -max 7.7 $axi_inputs
set_input_delay  {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max 7.7 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# ---------------------------------------------------------------------------
# Scan and test ports
# ---------------------------------------------------------------------------

# Scan stitching gives the aclk registers the last chain, chain 15, so its
# ends are timed against aclk
set axi_chain   15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set test_inputs  [get_ports [concat scan_en test_mode $core_scan_in]]
set scan_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_arrival -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay  {*}$core_arrival -min 0.0                          $test_inputs
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core_arrival -min 0.0                          $scan_outputs

set axi_scan_in  [get_ports "scan_in\[$axi_chain\]"]
set axi_scan_out [get_ports "scan_out\[$axi_chain\]"]
set_input_delay  {*}$axi_arrival -max [expr {0.4 * $axi_period}] $axi_scan_in
set_input_delay  {*}$axi_arrival -min 0.0                         $axi_scan_in
set_output_delay {*}$axi_arrival -max [expr {0.4 * $axi_period}] $axi_scan_out
set_output_delay {*}$axi_arrival -min 0.0                         $axi_scan_out

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n asserts at any time and is released through a two-stage synchronizer
# in each domain, so it has no input delay. Its paths to the synchronizers are
# bounded by the 60% of the core period that a 40% port budget leaves.
set_max_delay [expr {0.6 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]

# rst_n: asynchronous, so no hold check applies from it.
set_false_path -hold -from [get_ports rst_n]
