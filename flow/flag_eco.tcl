# ---------------------------------------------------------------------------
# flag_eco.tcl    Metal-only ECO from spare cells on a routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

# ---------------------------------------------------------------------------
# Released design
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
read_db $::env(FLAG_ECO_SOURCE)

set ::clock_tree_built 1
read_layout_constraints
set_kit_parasitics {slow fast}
read_spef -corner slow $::env(FLAG_ECO_SPEF_SLOW)
read_spef -corner fast $::env(FLAG_ECO_SPEF_FAST)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set eco_dir [stage_dir flag_eco]
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

set start_setup [worst_slack -max]
set start_hold  [worst_slack -min]
puts [format "flag eco: start setup %.3f ns, hold %.3f ns" $start_setup $start_hold]

# Nets on paths within FLAG_ECO_WATCH of their limit at the start, with
# the worst slack through them, for the nets that the router may move
setting FLAG_ECO_WATCH 0.15
proc watch_nets {min_max} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $min_max -slack_max [expr {$::env(FLAG_ECO_WATCH) + 0.1}] \
                  -group_path_count 20000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach net [get_nets -quiet -of_objects $pin] {
        set name [get_full_name $net]
        if {![dict exists $slacks $name] || [dict get $slacks $name] > $slack} {
          dict set slacks $name $slack
        }
      }
    }
  }
  return $slacks
}
set watch_setup [watch_nets max]
set watch_hold  [watch_nets min]
puts "flag eco: [dict size $watch_setup] nets on setup paths and [dict size $watch_hold] on hold paths within [expr {$::env(FLAG_ECO_WATCH) + 0.1}] ns"

source $::env(FLAG_ECO_DIFF)

# Master, place and nets of every instance, fill included
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getOrigin] $nets]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# Routed wire of every signal net, to find the nets that the router moves
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc wire_states {} {
  set states [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set states [$net getName] [wire_state $net]
    }
  }
  return $states
}
set start_wires [wire_states]
puts "flag eco: [dict size $before] start instances, fill included, [dict size $start_wires] signal nets"

# The router's session opens ahead of the edits, so that it sees them
global_route -start_incremental

# ---------------------------------------------------------------------------
# Shared procedures
# ---------------------------------------------------------------------------

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Macros block Metal1 to Metal4, so a vertical run crosses the macro
# field only in a channel. The distance between two points is Manhattan
# where one of the two L-shaped routes has its vertical leg clear of the
# macros, and goes through the nearest channel otherwise.
setting FLAG_ECO_CHANNELS {755 1460}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc leg_clear {x y1 y2} {
  set low  [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $high > $y_min && $low < $y_max} {
      return 0
    }
  }
  return 1
}

proc route_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  set plain [expr {abs($ax - $bx) + abs($ay - $by)}]
  if {[leg_clear $ax $ay $by] || [leg_clear $bx $ay $by]} {
    return $plain
  }
  set best 1e30
  foreach channel $::env(FLAG_ECO_CHANNELS) {
    set cx [expr {round($channel * $::dbu)}]
    set best [expr {min($best, abs($ax - $cx) + abs($bx - $cx) + abs($ay - $by))}]
  }
  return $best
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Places of a net's pins, its port included
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_xy [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc nearest_point {points here} {
  set best 1e30
  foreach point $points {
    set best [expr {min($best, [manhattan $point $here])}]
  }
  return $best
}

proc sinks_mean {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_xy [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Kept nets (reset and clock trees) are released for the one connection
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  if {$kept} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$kept} {
    $net setDoNotTouch 1
  }
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  if {$kept} {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  if {$kept} {
    $net setDoNotTouch 1
  }
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "flag eco: no net $name in the start layout"
  }
  return $net
}

set start_sinks [dict create]
foreach net [$block getNets] {
  dict set start_sinks [$net getName] [sink_count $net]
}

# ---------------------------------------------------------------------------
# Free spare cells
# ---------------------------------------------------------------------------

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(nand2|nor2|inv|mux2|buf|flop)} [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $free]] {
  puts "flag eco: [llength [dict get $free $master]] free spare $master"
}

proc take_spare {master here} {
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::free $master] {
    set distance [route_distance [inst_xy $inst] $here]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flag eco: no free spare $master"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

proc give_back {inst} {
  dict lappend ::free [[$inst getMaster] getName] $inst
}

# ---------------------------------------------------------------------------
# Side of the new registers
# ---------------------------------------------------------------------------

# The registers stand beside the detector or beside the register block,
# as the trial route of the crossing nets chose
setting FLAG_ECO_SIDE register
set anchor_patterns [dict create \
  detector {u_rfi.decision_valid* u_rfi.decision_flag* u_rfi.decision_stream*} \
  register {u_ctrl.response_rdata[[]8]* u_ctrl.response_rdata[[]9]* u_ctrl.response_rdata[[]10]* u_ctrl.response_rdata[[]11]*}]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern [dict get $anchor_patterns $::env(FLAG_ECO_SIDE)] {
    if {[string match $pattern $name] && [[$inst getMaster] getType] eq "CORE"} {
      lassign [inst_xy $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
      break
    }
  }
}
if {$count == 0} {
  error "flag eco: no register of side $::env(FLAG_ECO_SIDE)"
}
set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "flag eco: registers beside the %s, anchor (%.1f, %.1f) um" $::env(FLAG_ECO_SIDE) \
        [microns [lindex $anchor 0]] [microns [lindex $anchor 1]]]

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the used spare flops
# ---------------------------------------------------------------------------

setting FLAG_ECO_MAX_FANOUT   8
setting FLAG_ECO_CLOCK_REACH  60
setting FLAG_ECO_RESET_REACH  150
setting FLAG_ECO_ENABLE_REACH 150
setting FLAG_ECO_CHAIN_REACH  300
setting FLAG_ECO_LEAF_SLEW    0.17
setting FLAG_ECO_LEAF_HOLD    0.08

# A leaf of the clk tree that reaches the port through buffers alone and
# feeds registers only: no clock gate, SRAM tap, repeater or late read
# clock on the way
proc plain_clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock])} {
      return 0
    }
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [regexp {sram_clock|late_read|early} [$inst getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set scan_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && ![string match spare_* [$inst getName]]} {
    dict set scan_masters $master 1
  }
}
set clock_leaves [dict create]
set enable_nets  [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set clock_leaves [$net getName] $net
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    dict set enable_nets [$net getName] $net
  }
}
set plain_leaves {}
foreach net [dict values $clock_leaves] {
  if {[plain_clock_leaf $net]} {
    lappend plain_leaves $net
  }
}
puts "flag eco: [llength $plain_leaves] plain clk leaves of [dict size $clock_leaves]"

# Worst clock edge at a leaf's sinks at slow, and worst hold slack at fast
# of the registers that it clocks
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc leaf_hold {net} {
  set worst 1e30
  set endpoints {}
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {D SCD}} {
        lappend endpoints $pin
      }
    }
  }
  if {[llength $endpoints] == 0} {
    return $worst
  }
  foreach path [find_timing_paths -path_delay min -corner fast -to $endpoints -group_path_count 100 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Reset leaves of the register block: nets of the new registers' reset
# tree that feed register block resets
set reset_nets {}
foreach name [lindex [dict get [lindex [dict get $difference flops] 0] reset] 1] {
  set net [find_net $name]
  set block_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B" &&
        [string match {u_ctrl.*} [string map {\\ {}} [[$iterm getInst] getName]]]} {
      incr block_loads
    }
  }
  if {$block_loads > 0} {
    lappend reset_nets $net
  }
}
puts "flag eco: [llength $reset_nets] reset leaves of the register block"

# Scan chains
proc scan_inputs {net {depth 0}} {
  set found {}
  if {$depth > 12} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_inputs [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set chain {}
    set next [scan_inputs [$bterm getNet]]
    while {[llength $next] == 1} {
      set inst [[lindex $next 0] getInst]
      lappend chain $inst
      set next [scan_inputs [[$inst findITerm Q] getNet]]
    }
    if {[llength $next] > 1} {
      error "flag eco: chain from [$bterm getName] forks after [llength $chain] flops"
    }
    set root [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
    lappend chains [list [$bterm getName] $root $chain]
  }
  return $chains
}

proc chain_lengths {chains} {
  set lengths {}
  foreach chain $chains {
    lassign $chain port root members
    lappend lengths "$port/$root/[llength $members]"
  }
  return [join $lengths {, }]
}

set chains [trace_chains]
puts "flag eco: chains before: [chain_lengths $chains]"

# Nearest member of a clk chain within reach, the shortest chains first
proc chain_slot {here} {
  set lengths {}
  foreach chain $::chains {
    lassign $chain port root members
    if {$root eq "clk"} {
      lappend lengths [llength $members]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  foreach limit [list $shortest [expr {$shortest + 1}]] {
    set best ""
    set best_distance 1e30
    foreach chain $::chains {
      lassign $chain port root members
      if {$root ne "clk" || [llength $members] > $limit} {
        continue
      }
      foreach member $members {
        set distance [manhattan $here [inst_xy $member]]
        if {$distance < $best_distance} {
          set best [list $port $member [llength $members]]
          set best_distance $distance
        }
      }
    }
    if {$best ne "" && [microns $best_distance] <= $::env(FLAG_ECO_CHAIN_REACH)} {
      return [list {*}$best $best_distance]
    }
  }
  return ""
}

# Each new register takes the free spare flop nearest the anchor whose
# clock, reset, scan enable and chain are all legal there
set flop_of [dict create]
set new_clock_leaves {}
set flop_report {}
set leaf_cache [dict create]
foreach entry [dict get $difference flops] {
  set name [dict get $entry name]
  set candidates [lsort -real -index 1 [lmap inst [dict get $free sg13g2_sdfrbpq_1] {
    list $inst [manhattan [inst_xy $inst] $anchor]
  }]]
  set chosen ""
  foreach candidate $candidates {
    set inst [lindex $candidate 0]
    set here [inst_xy $inst]
    set clock ""
    foreach net [lsort -real -index 1 [lmap leaf $plain_leaves {list $leaf [nearest_point [net_points $leaf] $here]}]] {
      lassign $net leaf distance
      if {[microns $distance] > $::env(FLAG_ECO_CLOCK_REACH)} {
        break
      }
      if {[sink_count $leaf] >= $::env(FLAG_ECO_MAX_FANOUT)} {
        continue
      }
      if {![dict exists $leaf_cache [$leaf getName]]} {
        dict set leaf_cache [$leaf getName] [list [leaf_slew $leaf] [leaf_hold $leaf]]
      }
      lassign [dict get $leaf_cache [$leaf getName]] slew hold
      if {$slew <= $::env(FLAG_ECO_LEAF_SLEW) && $hold >= $::env(FLAG_ECO_LEAF_HOLD)} {
        set clock [list $leaf $distance $slew $hold]
        break
      }
    }
    if {$clock eq ""} {
      continue
    }
    set reset ""
    foreach net [lsort -real -index 1 [lmap net $reset_nets {list $net [nearest_point [net_points $net] $here]}]] {
      lassign $net net distance
      if {[microns $distance] > $::env(FLAG_ECO_RESET_REACH)} {
        break
      }
      if {[sink_count $net] < $::env(FLAG_ECO_MAX_FANOUT) - 0} {
        set reset [list $net $distance]
        break
      }
    }
    if {$reset eq ""} {
      continue
    }
    set enable ""
    foreach net [lsort -real -index 1 [lmap net [dict values $enable_nets] {list $net [nearest_point [net_points $net] $here]}]] {
      lassign $net net distance
      if {[microns $distance] > $::env(FLAG_ECO_ENABLE_REACH)} {
        break
      }
      if {[sink_count $net] < $::env(FLAG_ECO_MAX_FANOUT)} {
        set enable [list $net $distance]
        break
      }
    }
    if {$enable eq ""} {
      continue
    }
    set slot [chain_slot $here]
    if {$slot eq ""} {
      continue
    }
    set chosen [list $inst $clock $reset $enable $slot]
    break
  }
  if {$chosen eq ""} {
    error "flag eco: no spare flop with legal clock, reset, scan enable and chain for $name"
  }
  lassign $chosen inst clock reset enable slot
  dict set free sg13g2_sdfrbpq_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_sdfrbpq_1] $inst]
  dict set flop_of $name $inst
  $inst setDoNotTouch 0

  foreach pin {CLK RESET_B SCE D SCD} {
    disconnect_pin [$inst findITerm $pin]
  }
  lassign $clock leaf distance slew hold
  connect_pin [$inst findITerm CLK] $leaf
  lappend new_clock_leaves [$leaf getName]
  lassign $reset net reset_distance
  connect_pin [$inst findITerm RESET_B] $net
  lassign $enable enable_net enable_distance
  connect_pin [$inst findITerm SCE] $enable_net

  lassign $slot port member length chain_distance
  set scan_in   [$member findITerm SCD]
  set shift_net [$scan_in getNet]
  disconnect_pin $scan_in
  connect_pin [$inst findITerm SCD] $shift_net
  set q_net [odb::dbNet_create $block [db_name [regsub {\$.*$} $name {}]]]
  connect_pin [$inst findITerm Q] $q_net
  connect_pin $scan_in $q_net
  set chains [trace_chains]

  set line [format "%s as %s: clock %s (%d sinks, %.3f ns edge, %.3f ns hold) %.1f um, reset %s %.1f um, scan enable %s %.1f um, ahead of %s in %s (%d flops) %.1f um" \
              [$inst getName] $name [$leaf getName] [sink_count $leaf] $slew $hold [microns $distance] \
              [$net getName] [microns $reset_distance] [$enable_net getName] [microns $enable_distance] \
              [$member getName] $port $length [microns $chain_distance]]
  puts "flag eco: $line"
  lappend flop_report $line
}
puts "flag eco: chains after: [chain_lengths $chains]"

# ---------------------------------------------------------------------------
# Spare gates
# ---------------------------------------------------------------------------

set spare_report {}
set gates [dict get $difference gates]
set gate_count [llength $gates]

# Consumers of each gate: other gates, new registers and changed registers
set consumers [dict create]
for {set id 0} {$id < $gate_count} {incr id} {
  dict set consumers $id {}
}
foreach gate $gates {
  dict for {pin signal} [dict get $gate inputs] {
    if {[lindex $signal 0] eq "gate"} {
      dict lappend consumers [lindex $signal 1] [list gate [dict get $gate id]]
    }
  }
}
foreach entry [dict get $difference registers] {
  set signal [dict get $entry signal]
  if {[lindex $signal 0] eq "gate"} {
    set names [list [dict get $entry name]]
    if {[dict exists $entry rewire]} {
      set names [lmap pin [dict get $entry rewire] {lindex $pin 0}]
    }
    foreach name $names {
      dict lappend consumers [lindex $signal 1] [list register $name]
    }
  }
}
foreach entry [dict get $difference flops] {
  set signal [dict get $entry signal]
  if {[lindex $signal 0] eq "gate"} {
    dict lappend consumers [lindex $signal 1] [list flop [dict get $entry name]]
  }
}

# A start signal with several equal nets (buffered copies) takes the one
# with room nearest the point that asks for it
set split_of [dict create]
set split_report {}
set split_count 0
set tap_count 0
set repeater_count 0
proc start_net {names here} {
  set best ""
  set best_distance 1e30
  set fallback ""
  set fallback_distance 1e30
  foreach name $names {
    set net [find_net $name]
    if {[dict exists $::split_of [$net getName]]} {
      set net [dict get $::split_of [$net getName]]
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set distance [nearest_point [net_points $net] $here]
    if {$distance < $fallback_distance} {
      set fallback $net
      set fallback_distance $distance
    }
    if {[sink_count $net] >= $::env(FLAG_ECO_MAX_FANOUT)} {
      continue
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$fallback eq ""} {
    error "flag eco: no start net among $names"
  }
  return [split_net $fallback]
}

# A start net at the fanout limit hands the load with the most setup slack
# to a spare buffer beside its driver, whose output then takes the ECO's
# loads
proc split_net {net} {
  set best ""
  set best_slack -1e30
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK RESET_B SCE SCD}} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $hold < 0.1} {
      continue
    }
    if {$setup > $best_slack} {
      set best $pin
      set best_slack $setup
    }
  }
  if {$best eq ""} {
    error "flag eco: no load of [$net getName] can move behind a buffer"
  }
  set load [sta::sta_to_db_pin $best]
  set driver [driver_iterm $net]
  set buffer [take_spare sg13g2_buf_1 [inst_xy [$driver getInst]]]
  $buffer setDoNotTouch 0
  disconnect_pin [$buffer findITerm A]
  connect_pin [$buffer findITerm A] $net
  set split [odb::dbNet_create $::block flag_eco_split_[incr ::split_count]]
  connect_pin [$buffer findITerm X] $split
  disconnect_pin $load
  connect_pin $load $split
  dict set ::split_of [$net getName] $split
  lappend ::spare_report [list $buffer [$split getName] [inst_xy [$driver getInst]]]
  set line [format "%s split by %s: %s moves behind it (%.3f ns setup slack)" [$net getName] [$buffer getName] \
              [get_full_name $best] $best_slack]
  puts "flag eco: $line"
  lappend ::split_report $line
  return $split
}

proc signal_point {signal here} {
  lassign $signal kind value
  switch $kind {
    start {
      set net [start_net $value $here]
      set driver [driver_iterm $net]
      if {$driver ne ""} {
        return [inst_xy [$driver getInst]]
      }
      return [lindex [net_points $net] 0]
    }
    gate {
      return [dict get $::position $value]
    }
    flop {
      return [inst_xy [dict get $::flop_of $value]]
    }
  }
  error "flag eco: signal $signal has no place"
}

proc consumer_point {consumer} {
  lassign $consumer kind value
  switch $kind {
    gate {
      return [dict get $::position $value]
    }
    register {
      return [inst_xy [find_inst $value]]
    }
    flop {
      return [inst_xy [dict get $::flop_of $value]]
    }
  }
}

# Ideal places: the mean of the gate's neighbours, with unplaced gates
# starting at the anchor
set position [dict create]
for {set id 0} {$id < $gate_count} {incr id} {
  dict set position $id $anchor
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {([llength $sorted] - 1) / 2}]]
}

# The median of the neighbours in x and in y, which gives the shortest
# wire to them, so that a gate between two distant groups stands at one
# group and not over the macros between them
proc ideal_places {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach gate $::gates {
      set id [dict get $gate id]
      set points {}
      dict for {pin signal} [dict get $gate inputs] {
        lappend points [signal_point $signal [dict get $::position $id]]
      }
      foreach consumer [dict get $::consumers $id] {
        lappend points [consumer_point $consumer]
      }
      dict set ::position $id [list [median [lmap point $points {lindex $point 0}]] \
                                    [median [lmap point $points {lindex $point 1}]]]
    }
  }
}
ideal_places 20

# Each gate takes the nearest free spare of its master to its ideal
# place; the places are worked out again with the spares taken, twice
set spare_of [dict create]
set ideal    [dict create]
for {set round 0} {$round < 3} {incr round} {
  dict for {id inst} $spare_of {
    give_back $inst
  }
  set spare_of [dict create]
  if {$round > 0} {
    set position $ideal
    ideal_places 10
  }
  set ideal $position
  foreach gate $gates {
    set id [dict get $gate id]
    dict set spare_of $id [take_spare [dict get $gate master] [dict get $ideal $id]]
  }
  dict for {id inst} $spare_of {
    dict set position $id [inst_xy $inst]
  }
}

# Local search: a gate moves to another free spare of its master, or
# swaps spares with a gate of the same master, where that shortens the
# wires to its inputs and loads, counted round the macros
proc gate_cost {gate here} {
  set id [dict get $gate id]
  set cost 0
  dict for {pin signal} [dict get $gate inputs] {
    if {[lindex $signal 0] eq "start"} {
      set best 1e30
      foreach name [lindex $signal 1] {
        set net [find_net $name]
        if {[dict exists $::split_of [$net getName]]} {
          set net [dict get $::split_of [$net getName]]
        }
        set best [expr {min($best, [nearest_point [net_points $net] $here])}]
      }
      set cost [expr {$cost + $best}]
    } else {
      set cost [expr {$cost + [route_distance [signal_point $signal $here] $here]}]
    }
  }
  foreach consumer [dict get $::consumers $id] {
    set cost [expr {$cost + [route_distance $here [consumer_point $consumer]]}]
  }
  return $cost
}

setting FLAG_ECO_SEARCH_REACH 700
set gate_by_id [dict create]
foreach gate $gates {
  dict set gate_by_id [dict get $gate id] $gate
}
for {set pass 0} {$pass < 6} {incr pass} {
  set gained 0
  foreach gate $gates {
    set id     [dict get $gate id]
    set master [dict get $gate master]
    set inst   [dict get $spare_of $id]
    set here   [inst_xy $inst]
    set now    [gate_cost $gate $here]
    set best ""
    set best_cost $now
    foreach spare [dict get $free $master] {
      set there [inst_xy $spare]
      if {[manhattan $there $here] > $::env(FLAG_ECO_SEARCH_REACH) * $dbu} {
        continue
      }
      set cost [gate_cost $gate $there]
      if {$cost < $best_cost - 1} {
        set best [list move $spare]
        set best_cost $cost
      }
    }
    foreach other $gates {
      set other_id [dict get $other id]
      if {$other_id == $id || [dict get $other master] ne $master} {
        continue
      }
      set there [dict get $position $other_id]
      set change [expr {[gate_cost $gate $there] + [gate_cost $other $here] - $now - [gate_cost $other $there]}]
      if {$now + $change < $best_cost - 1} {
        set best [list swap $other_id]
        set best_cost [expr {$now + $change}]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best kind target
    if {$kind eq "move"} {
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $target]
      give_back $inst
      dict set spare_of $id $target
      dict set position $id [inst_xy $target]
    } else {
      set other_inst [dict get $spare_of $target]
      dict set spare_of $id $other_inst
      dict set spare_of $target $inst
      dict set position $id [inst_xy $other_inst]
      dict set position $target $here
    }
    incr gained
  }
  set total 0
  foreach gate $gates {
    set total [expr {$total + [gate_cost $gate [dict get $position [dict get $gate id]]]}]
  }
  puts [format "flag eco: placement pass %d, %d gates moved, %.0f um of wire to inputs and loads" $pass $gained [microns $total]]
  if {$gained == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

set output_pin [dict create sg13g2_nand2_1 Y sg13g2_nor2_1 Y sg13g2_inv_1 Y sg13g2_mux2_1 X sg13g2_buf_1 X]
set gate_net [dict create]
foreach gate $gates {
  set id   [dict get $gate id]
  set inst [dict get $spare_of $id]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block flag_eco_net_$id]
  connect_pin [$inst findITerm [dict get $output_pin [dict get $gate master]]] $net
  dict set gate_net $id $net
}

# A start net is tapped where it runs; a gate further than
# FLAG_ECO_TAP_REACH from it takes the signal through a spare buffer
# beside the net, so that the start net carries no long new wire
setting FLAG_ECO_TAP_REACH 120
set tap_of [dict create]
proc signal_net {signal here} {
  lassign $signal kind value
  switch $kind {
    start {
      set net [start_net $value $here]
      set points [net_points $net]
      if {[microns [nearest_point $points $here]] <= $::env(FLAG_ECO_TAP_REACH)} {
        return $net
      }
      set best ""
      set best_distance 1e30
      foreach point $points {
        set distance [manhattan $point $here]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      foreach tap [dict get [dict merge [dict create [$net getName] {}] $::tap_of] [$net getName]] {
        set buffer [[driver_iterm $tap] getInst]
        if {[sink_count $tap] < $::env(FLAG_ECO_MAX_FANOUT) &&
            [microns [route_distance [inst_xy $buffer] $here]] <= 2 * $::env(FLAG_ECO_TAP_REACH)} {
          return $tap
        }
      }
      if {[sink_count $net] >= $::env(FLAG_ECO_MAX_FANOUT)} {
        set net [split_net $net]
      }
      set buffer [take_spare sg13g2_buf_1 $best]
      $buffer setDoNotTouch 0
      disconnect_pin [$buffer findITerm A]
      connect_pin [$buffer findITerm A] $net
      set tap [odb::dbNet_create $::block flag_eco_tap_[incr ::tap_count]]
      connect_pin [$buffer findITerm X] $tap
      dict lappend ::tap_of [$net getName] $tap
      lappend ::spare_report [list $buffer [$tap getName] $best]
      puts [format "flag eco: %s tapped through %s, %.1f um from the net" [$net getName] [$buffer getName] \
              [microns [manhattan [inst_xy $buffer] $best]]]
      return $tap
    }
    gate {
      return [dict get $::gate_net $value]
    }
    flop {
      return [[[dict get $::flop_of $value] findITerm Q] getNet]
    }
  }
  error "flag eco: signal $signal cannot be connected"
}

foreach gate $gates {
  set id   [dict get $gate id]
  set inst [dict get $spare_of $id]
  set here [inst_xy $inst]
  dict for {pin signal} [dict get $gate inputs] {
    set iterm [$inst findITerm $pin]
    disconnect_pin $iterm
    connect_pin $iterm [signal_net $signal $here]
  }
  lappend spare_report [list $inst "flag_eco_net_$id" [dict get $ideal $id]]
}
foreach entry [dict get $difference flops] {
  set inst [dict get $flop_of [dict get $entry name]]
  connect_pin [$inst findITerm D] [signal_net [dict get $entry signal] [inst_xy $inst]]
  lappend spare_report [list $inst [dict get $entry name] $anchor]
}
# A patch inside a cone takes the load pins of the net where it joins;
# one at the register takes its D pin
foreach entry [dict get $difference registers] {
  set pins [list [list [dict get $entry name] [dict get $entry pin]]]
  if {[dict exists $entry rewire]} {
    set pins [dict get $entry rewire]
  }
  foreach pin $pins {
    lassign $pin name pin_name
    set inst  [find_inst $name]
    set iterm [$inst findITerm $pin_name]
    set old   [[$iterm getNet] getName]
    disconnect_pin $iterm
    connect_pin $iterm [signal_net [dict get $entry signal] [inst_xy $inst]]
    puts "flag eco: [$inst getName]/$pin_name from $old to [[$iterm getNet] getName]"
  }
}

# Start gates whose output lost every load
set unloaded {}
dict for {name state} $before {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [string match spare_* $name]} {
      continue
    }
    set net [$iterm getNet]
    if {[sink_count $net] == 0 && [llength [$net getBTerms]] == 0 && [dict exists $start_sinks [$net getName]] &&
        [dict get $start_sinks [$net getName]] > 0} {
      lappend unloaded $name
    }
  }
}
puts "flag eco: [llength $gates] spare gates and [dict size $flop_of] spare flops taken, [llength $unloaded] start gates left without loads"

setting FLAG_ECO_SLEW_TARGET 1.2
setting FLAG_ECO_REPEAT_GAIN  0.85
setting FLAG_ECO_REPEAT_LENGTH 300
set repeater_of [dict create]

# A spare buffer takes every load of a net where it shortens the longest
# of the driver's and its own runs by FLAG_ECO_REPEAT_GAIN
proc insert_repeater {net} {
  set driver [inst_xy [[driver_iterm $net] getInst]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set now 0
  foreach iterm $loads {
    set now [expr {max($now, [route_distance $driver [inst_xy [$iterm getInst]]])}]
  }
  set best ""
  set best_cost 1e30
  foreach inst [dict get $::free sg13g2_buf_1] {
    set here [inst_xy $inst]
    set cost [route_distance $driver $here]
    foreach iterm $loads {
      set cost [expr {max($cost, [route_distance $here [inst_xy [$iterm getInst]]])}]
    }
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq "" || $best_cost > $::env(FLAG_ECO_REPEAT_GAIN) * $now} {
    puts [format "flag eco: no spare buffer shortens %s (%.1f um)" [$net getName] [microns $now]]
    return ""
  }
  dict set ::free sg13g2_buf_1 [lsearch -all -inline -not -exact [dict get $::free sg13g2_buf_1] $best]
  $best setDoNotTouch 0
  disconnect_pin [$best findITerm A]
  set output [odb::dbNet_create $::block flag_eco_repeater_[incr ::repeater_count]]
  foreach iterm $loads {
    disconnect_pin $iterm
    connect_pin $iterm $output
  }
  connect_pin [$best findITerm A] $net
  connect_pin [$best findITerm X] $output
  dict set ::repeater_of [$net getName] [$output getName]
  lappend ::spare_report [list $best [$output getName] [inst_xy $best]]
  puts [format "flag eco: %s repeated by %s, longest run %.1f -> %.1f um" [$net getName] [$best getName] \
          [microns $now] [microns $best_cost]]
  return [$output getName]
}


# Long ECO nets take spare buffers before routing, one at a time, while
# the longest run from a driver stays over FLAG_ECO_REPEAT_LENGTH
proc longest_run {net} {
  set driver [inst_xy [[driver_iterm $net] getInst]]
  set longest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set longest [expr {max($longest, [route_distance $driver [inst_xy [$iterm getInst]]])}]
    }
  }
  return $longest
}

set pending [lmap net [dict values $gate_net] {$net getName}]
lappend pending {*}[lmap net [concat {*}[dict values $tap_of]] {$net getName}] {*}[lmap net [dict values $split_of] {$net getName}]
foreach entry [dict get $difference flops] {
  lappend pending [[[[dict get $flop_of [dict get $entry name]] findITerm Q] getNet] getName]
}
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {[microns [longest_run $net]] > $::env(FLAG_ECO_REPEAT_LENGTH)} {
    set added [insert_repeater $net]
    if {$added ne ""} {
      lappend pending $added
    }
  }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_options [list \
  -output_drc           $eco_dir/drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -bridge_antennas \
  -verbose              1]

proc touched_nets {before} {
  set touched [dict create]
  dict for {name state} $before {
    set inst [$::block findInst $name]
    if {[instance_state $inst] ne $state} {
      foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
      }
      foreach {pin net} [lindex [instance_state $inst] 2] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

proc reroute {touched} {
  foreach name $touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::route_options
}

set touched [touched_nets $before]
puts "flag eco: [llength $touched] nets touched"
reroute $touched

# ---------------------------------------------------------------------------
# Timing rounds
# ---------------------------------------------------------------------------

# Each round times the extracted wires. Start nets whose wires the router
# moved are listed with the worst slack of the paths through them before
# and after; one on a path within FLAG_ECO_WATCH of its limit that lost
# slack is routed again on the upper layers in the next round.
setting FLAG_ECO_ROUNDS       6
setting FLAG_ECO_HOLD_TARGET  0.02
setting CLOCK_EDGE_TARGET     0.19
setting FLAG_ECO_UPPER_LAYERS Metal4-Metal5

proc net_slack {name min_max} {
  set worst 1e30
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {[llength $pins] == 0} {
    return $worst
  }
  foreach pin $pins {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack > 1e29} {
    return [format "above %.2f" [expr {$::env(FLAG_ECO_WATCH) + 0.1}]]
  }
  return [format "%.3f" $slack]
}

set eco_nets [dict create]
foreach name $touched {
  dict set eco_nets $name 1
}
# The rounds run under catch, so that an error prints its trace
if {[catch {
set moved_report {}
set rounds_used 0
for {set round 1} {$round <= $::env(FLAG_ECO_ROUNDS)} {incr round} {
  set rounds_used $round

  # Start slacks of the moved nets come from the start parasitics
  set moved {}
  dict for {name state} $start_wires {
    if {[dict exists $eco_nets $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_state $net] ne $state} {
      lappend moved $name
    }
  }

  extract_corner_parasitics $eco_dir {slow fast}
  read_layout_constraints
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  set edges 0
  foreach name $new_clock_leaves {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      if {[get_property $pin slew_max] > $::env(CLOCK_EDGE_TARGET)} {
        incr edges
      }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_$round.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/setup_$round.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/hold_$round.rpt
  set electrical [llength [regexp -all -inline {\(VIOLATED\)} [read [set stream [open $eco_dir/electrical_$round.rpt]]]]]
  close $stream

  set eroded {}
  set moved_report {}
  foreach name $moved {
    set setup_before [expr {[dict exists $watch_setup $name] ? [dict get $watch_setup $name] : 1e30}]
    set hold_before  [expr {[dict exists $watch_hold $name] ? [dict get $watch_hold $name] : 1e30}]
    set setup_after [net_slack $name max]
    set hold_after  [net_slack $name min]
    lappend moved_report [format "%-40s setup %s -> %s ns, hold %s -> %s ns" $name \
                            [slack_text $setup_before] [slack_text $setup_after] [slack_text $hold_before] [slack_text $hold_after]]
    if {($setup_after < $::env(FLAG_ECO_WATCH) && $setup_after < $setup_before - 0.005) ||
        ($hold_after < $::env(FLAG_ECO_WATCH) && $hold_after < $hold_before - 0.005)} {
      lappend eroded $name
    }
  }
  puts [format "flag eco: round %d, setup %.3f ns, hold %.3f ns, %d clock pins over %.2f ns, %d electrical violations, %d start nets moved, %d of them on eroded paths within %.2f ns" \
          $round $setup_slack $hold_slack $edges $::env(CLOCK_EDGE_TARGET) $electrical [llength $moved] \
          [llength $eroded] $::env(FLAG_ECO_WATCH)]
  if {$setup_slack >= 0.0 && $hold_slack >= $::env(FLAG_ECO_HOLD_TARGET) && $edges == 0 && $electrical == 0 &&
      [llength $eroded] == 0} {
    break
  }
  if {$round == $::env(FLAG_ECO_ROUNDS)} {
    puts "flag eco: misses left after the last round"
    break
  }

  # Metal-only repair: a net that a spare cell drives, over the slew
  # target or on a failing path, takes a spare buffer part way; moved
  # neighbours on eroded paths go to the upper layers
  global_route -start_incremental
  set repeated {}
  foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [driver_iterm $net] eq "" ||
        ![string match spare_* [[[driver_iterm $net] getInst] getName]]} {
      continue
    }
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $::env(FLAG_ECO_SLEW_TARGET) || [net_slack $name max] < 0.0} {
      set added [insert_repeater $net]
      if {$added ne ""} {
        lappend repeated $name
        dict set eco_nets $added 1
      }
    }
  }
  if {[llength $repeated] > 0} {
    puts "flag eco: [llength $repeated] nets take a spare buffer: [join $repeated {, }]"
  }
  set again $eroded
  if {[llength $again] == 0 && [llength $repeated] == 0} {
    puts "flag eco: no net to route again"
    break
  }
  set again [lsort -unique $again]
  foreach name $again {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name [string map {\\ {}} $name]]]
    }
    if {$net eq "NULL"} {
      error "flag eco: no net $name to route again"
    }
    set_net_routing -layers $::env(FLAG_ECO_UPPER_LAYERS) [get_nets [$net getName]]
    dict set eco_nets [$net getName] 1
    # A pin taken off and put back marks the net for the router's update
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      disconnect_pin $driver
      connect_pin $driver $net
    }
  }
  puts "flag eco: [llength $again] nets routed again on $::env(FLAG_ECO_UPPER_LAYERS): [join $again {, }]"
  reroute [concat $again $repeated [lmap name $repeated {dict get $repeater_of $name}]]
}
} message options]} {
  puts [dict get $options -errorinfo]
  error $message
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

global_connect
check_placement -verbose -report_file_name $eco_dir/placement.rpt
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
drt::check_drc -output_file $eco_dir/drc_final.rpt

set added   0
set removed 0
set resized {}
set moved_cells {}
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] 1
  if {![dict exists $before [$inst getName]]} {
    incr added
    continue
  }
  lassign [dict get $before [$inst getName]] master origin
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized [$inst getName]
  }
  if {$origin ne [$inst getOrigin]} {
    lappend moved_cells [$inst getName]
  }
}
dict for {name state} $before {
  if {![dict exists $now $name]} {
    incr removed
  }
}
set rerouted 0
dict for {name state} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_state $net] ne $state} {
    incr rerouted
  }
}

# Changes, spares taken and moved start nets for the record
set channel [open $eco_dir/changes.txt w]
puts $channel "# Spare flops of the status ECO that became clock sinks"
dict for {name inst} $flop_of {
  puts $channel "new_sink [$inst getName] $name"
}
foreach name $unloaded {
  puts $channel "unloaded $name"
}
foreach name $resized {
  puts $channel "resized $name"
}
foreach name $moved_cells {
  puts $channel "moved $name"
}
close $channel

set channel [open $eco_dir/spares.json w]
set taken {}
foreach entry $spare_report {
  lassign $entry inst gate ideal_xy
  lappend taken [format {{"spare": "%s", "master": "%s", "gate": "%s", "ideal_um": [%.2f, %.2f]}} \
                   [$inst getName] [[$inst getMaster] getName] [string map {\\ {}} $gate] [microns [lindex $ideal_xy 0]] [microns [lindex $ideal_xy 1]]]
}
puts $channel "{\"taken\": \[\n  [join $taken ",\n  "]\n \],"
puts $channel " \"unloaded\": \[[join [lmap name $unloaded {string cat \" [string map {\\ {}} $name] \"}] {, }]\]}"
close $channel

set channel [open $eco_dir/flops.txt w]
puts $channel [join $flop_report "\n"]
close $channel
set channel [open $eco_dir/moved_nets.txt w]
puts $channel "# Start nets that the router moved, worst slack through them at the start and after the ECO"
puts $channel [join $moved_report "\n"]
close $channel

puts [format "flag eco: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted (%d start nets moved by the router), %d rounds of %d, %d antenna nets" \
        $added $removed [llength $resized] [llength $moved_cells] $rerouted [llength $moved_report] $rounds_used \
        $::env(FLAG_ECO_ROUNDS) $antenna_nets]
puts [format "flag eco: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $start_setup [worst_slack -max] \
        $start_hold [worst_slack -min]]

set final_dir [stage_dir final]
write_db      $final_dir/$::env(DESIGN_NAME).odb
write_def     $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_sdc     $final_dir/$::env(DESIGN_NAME).sdc
