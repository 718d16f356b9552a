# ---------------------------------------------------------------------------
# spol_shift_capture.sdc    Scan shift and capture constraints of spol
# ---------------------------------------------------------------------------

# The flow sets clock_tree_built to 1 and reads this file again after clock
# tree synthesis. Port delays then count from the registers' mean arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester runs both clocks at 20 MHz, in phase
set shift_period 50.0

create_clock -name clk  -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports s_axi_aclk]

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

# The scan enable is left free, so that shift (scan_en high), capture
# (scan_en low) and the scan-enable tree into every scan flop and clock gate
# are timed together at the tester's clock. scan_en must settle within its
# port budget ahead of the capture edge.
#
# test_mode is high in both, so the reset synchronizers are bypassed and
# rst_n reaches every register directly.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival  [at_mean_arrival aclk]

set port_budget [expr {0.4 * $shift_period}]

# ---------------------------------------------------------------------------
# clk: sample input, result output and scan chains 0 to 14
# ---------------------------------------------------------------------------

# Scan stitching gives the aclk registers the last chain, chain 15
set axi_chain     15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {sample_data[*] sample_valid sample_sync scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {result_data[*] result_valid result_tag[*]} $core_scan_out]]
set_input_delay  {*}$core_arrival -max $port_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0.0          $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0          $core_outputs

# ---------------------------------------------------------------------------
# aclk: AXI4-Lite and scan chain 15
# ---------------------------------------------------------------------------

set axi_names   {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set axi_inputs  [get_ports -filter "direction == input"  $axi_names]
set axi_outputs [get_ports -filter "direction == output" $axi_names]
set_input_delay  {*}$axi_arrival -max $port_budget $axi_inputs
set_input_delay  {*}$axi_arrival -min 0.0          $axi_inputs
set_output_delay {*}$axi_arrival -max $port_budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0          $axi_outputs

set axi_scan_in  [get_ports "scan_in\[$axi_chain\]"]
set axi_scan_out [get_ports "scan_out\[$axi_chain\]"]
set_input_delay  {*}$axi_arrival -max $port_budget $axi_scan_in
set_input_delay  {*}$axi_arrival -min 0.0          $axi_scan_in
set_output_delay {*}$axi_arrival -max $port_budget $axi_scan_out
set_output_delay {*}$axi_arrival -min 0.0          $axi_scan_out

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n asserts at any time, so it has no input delay. In shift mode it
# reaches every register's reset pin, and those paths are bounded by the 60%
# of the shift period that a 40% port budget leaves.
set_max_delay [expr {0.6 * $shift_period}] -ignore_clock_latency -from [get_ports rst_n]

# rst_n: asynchronous, so no hold check applies from it.
set_false_path -hold -from [get_ports rst_n]
