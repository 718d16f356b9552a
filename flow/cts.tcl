# ---------------------------------------------------------------------------
# cts.tcl    Clock trees, late read clocks and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

# ---------------------------------------------------------------------------
# Views at both corners
# ---------------------------------------------------------------------------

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
read_db $::env(RESULTS_DIR)/4_place/$::env(DESIGN_NAME).odb

read_layout_constraints
set_kit_parasitics {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so no cluster may be
# larger. Options that only the tool in use has come from its make include.
setting CTS_CLUSTER_SIZE 8
setting CTS_BUF_LIST     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
setting CTS_TOOL_OPTIONS {}
set tree_options [list \
  -buf_list             $::env(CTS_BUF_LIST) \
  -root_buf             sg13g2_buf_16 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}$::env(CTS_TOOL_OPTIONS)]

# A fixed repeater spacing on the trunks from the west edge made the tree
# deeper here (18 levels and 3.3 ns at 150 um, 12 levels and 1.9 ns when
# the builder chose). A builder that needs one takes CTS_BUF_DISTANCE.
# CTS_SINK_BUFFER names the one cell that drives the sink clusters; empty,
# the builder picks among CTS_BUF_LIST by load
setting CTS_SINK_BUFFER {}
if {$::env(CTS_SINK_BUFFER) ne ""} {
  lappend tree_options -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
}

if {[info exists ::env(CTS_BUF_DISTANCE)] && $::env(CTS_BUF_DISTANCE) ne ""} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}

clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# A clock with only a few registers can be left without a tree, with the
# port driving the registers. One buffer then gives it a tree.
foreach port {clk s_axi_aclk} {
  set root_net [get_nets -of_objects [get_ports $port]]
  set loads    [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
  if {[llength [lsearch -all [lmap cell $loads {get_property $cell is_sequential}] 1]] > 0} {
    insert_buffer -net [get_name $root_net] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root -net_name ${port}_root
    puts "$port: root buffer added"
  }
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# aclk root delay
# ---------------------------------------------------------------------------

# Transfers between clk and aclk are timed paths of one core period, so the
# smaller aclk tree is held back at its root until its mean register arrival
# meets that of the clk tree. The gap is the mean of both corners' gaps,
# since wires and cells scale apart between them. Buffers of the tree's own
# kind are added one at a time while the gap exceeds half the last step, and
# are kept from later repair, which would otherwise take them out again.
set ::clock_tree_built 1
setting CLOCK_BALANCE_CELL sg13g2_buf_4
proc clock_gap {} {
  set slow [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  set fast [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival aclk fast]}]
  return [expr {($slow + $fast) / 2.0}]
}

set aclk_root_net [get_name [get_nets -of_objects [get_ports s_axi_aclk]]]
set aclk_delay_cells {}
set gap  [clock_gap]
set step 0.07
while {$gap > $step / 2.0 && [llength $aclk_delay_cells] < 40} {
  set cell [insert_buffer -net $aclk_root_net -buffer_cell $::env(CLOCK_BALANCE_CELL) \
              -buffer_name aclk_balance -net_name aclk_balance]
  set_dont_touch $cell
  lappend aclk_delay_cells $cell
  estimate_parasitics -placement
  set last $gap
  set gap  [clock_gap]
  set step [expr {max($last - $gap, 0.01)}]
  puts [format "clock balance: %d buffers at the aclk root, gap %.3f ns" [llength $aclk_delay_cells] $gap]
}
foreach corner {slow fast} {
  puts [format "mean register arrival at %s: clk %.3f ns, aclk %.3f ns, %d buffers at the aclk root" \
          $corner [mean_clock_arrival clk $corner] [mean_clock_arrival aclk $corner] [llength $aclk_delay_cells]]
}

# ---------------------------------------------------------------------------
# Early clock of the SRAMs
# ---------------------------------------------------------------------------

setting SRAM_CLOCK_TAPS 0
if {$::env(SRAM_CLOCK_TAPS)} {
  source $flow_dir/sram_clock.tcl
}

# ---------------------------------------------------------------------------
# Late clock of the 512-word read registers
# ---------------------------------------------------------------------------

# Each 512-word read lands in a register at the macro's data pins. Those
# registers take their clock about 0.3 ns late through a short chain of
# buffers on each leaf net, inserted after the tree and ahead of timing
# repair, since the tree builder ignores latency set on pins. A single delay
# cell gave the same delay with a slow edge that raised the registers' setup
# time by 0.2 ns, so the chain ends on a buffer with a sharp edge.
setting LATE_CLOCK_CELLS {sg13g2_buf_1 sg13g2_buf_2}

# Registers whose D pin a net reaches straight, or through the buffers and
# inverter pairs that placement repair may have put on a read net
proc registers_behind {net} {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[registers_behind [get_nets -of_objects $output]]
    } elseif {[get_property $cell is_sequential] && [get_property $load lib_pin_name] eq "D"} {
      lappend found $cell
    }
  }
  return $found
}

# With early SRAM clocks the read paths gain more than this, and
# LATE_READ_CLOCK at 0 leaves the read registers on the tree.
setting LATE_READ_CLOCK 1
set late_read_macros {}
if {$::env(LATE_READ_CLOCK)} {
  set late_read_macros [get_cells -filter "ref_name =~ RM_IHPSG13_*_512x*" *]
}

set read_registers {}
set read_clock [dict create]
foreach macro $late_read_macros {
  foreach data_pin [get_pins -of_objects $macro -filter "direction == output && lib_pin_name =~ *DOUT*"] {
    set net [get_nets -quiet -of_objects $data_pin]
    if {$net ne ""} {
      set port [string index [get_property $data_pin lib_pin_name] 0]
      set macro_clock [get_pins -of_objects $macro -filter "lib_pin_name == ${port}_CLK"]
      foreach register [registers_behind $net] {
        lappend read_registers $register
        dict set read_clock [get_full_name $register] $macro_clock
      }
    }
  }
}
set read_registers [lsort -unique $read_registers]
puts "late clock: [llength $read_registers] read registers at 512-word macros"

set leaf_pins [dict create]
foreach register $read_registers {
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  dict lappend leaf_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
set late_cells {}
set chain_heads [dict create]
dict for {leaf pins} $leaf_pins {
  set cell [insert_buffer -buffer_cell [lindex $::env(LATE_CLOCK_CELLS) end] -load_pins $pins \
              -buffer_name late_read_clock -net_name late_read_clock]
  lappend late_cells $cell
  foreach buffer [lreverse [lrange $::env(LATE_CLOCK_CELLS) 0 end-1]] {
    set cell [insert_buffer -buffer_cell $buffer -load_pins [get_pins -of_objects $cell -filter "direction == input"] \
                -buffer_name late_read_clock -net_name late_read_clock]
    lappend late_cells $cell
  }
  dict set chain_heads $leaf $cell
}
estimate_parasitics -placement

# The tree can reach a macro's clock pin late too, which takes back part of
# the offset. Each chain grows by one buffer at its head while its earliest
# register clocks less than LATE_CLOCK_GAP after the macro that it reads.
setting LATE_CLOCK_GAP 0.30
proc read_clock_gap {pins} {
  set gap 1e9
  foreach pin $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    set macro_pin [dict get $::read_clock $register]
    set gap [expr {min($gap, [get_property $pin arrival_max_rise] - [get_property $macro_pin arrival_max_rise])}]
  }
  return $gap
}
set added 0
dict for {leaf pins} $leaf_pins {
  set head [dict get $chain_heads $leaf]
  for {set stage 0} {$stage < 3 && [read_clock_gap $pins] < $::env(LATE_CLOCK_GAP)} {incr stage} {
    set head [insert_buffer -buffer_cell [lindex $::env(LATE_CLOCK_CELLS) end] \
                -load_pins [get_pins -of_objects $head -filter "direction == input"] \
                -buffer_name late_read_clock -net_name late_read_clock]
    lappend late_cells $head
    incr added
    estimate_parasitics -placement
  }
}
foreach cell $late_cells {
  set_dont_touch $cell
}
puts "late clock: [llength $late_cells] buffers on [dict size $leaf_pins] leaf nets, $added of them for late macro clocks"
if {[llength $read_registers] > 0} {
  report_checks -path_delay max -format full_clock_expanded \
    -to [get_pins -of_objects [lindex $read_registers 0] -filter "lib_pin_name == D"]
}

# ---------------------------------------------------------------------------
# Scan chains in the order of the tree
# ---------------------------------------------------------------------------

setting SCAN_RESTITCH 0
if {$::env(SCAN_RESTITCH)} {
  source $flow_dir/scan_restitch.tcl
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Port budgets on the built tree
# ---------------------------------------------------------------------------

read_layout_constraints
estimate_parasitics -placement

report_clock_skew
report_clock_latency -clock clk
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)

# Hold cells at the SRAM data pins drive long wires with slow edges, over
# the pins' 0.6 ns slew limit at the slow corner; buffers near the pins
# cure that and only add hold slack.
repair_design
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns        -max -digits 3
report_worst_slack -min -digits 3
report_tns        -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_design_area
report_functional [stage_dir 5_cts] {slow fast}

save_stage 5_cts
