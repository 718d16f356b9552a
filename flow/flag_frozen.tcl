# ---------------------------------------------------------------------------
# flag_frozen.tcl    Placement-frozen functional ECO on a routed database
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
read_db $::env(MASK_ECO_SOURCE)

set ::clock_tree_built 1
read_layout_constraints
set_kit_parasitics {slow fast}
read_spef -corner slow $::env(MASK_ECO_SPEF_SLOW)
read_spef -corner fast $::env(MASK_ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)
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

source $::env(MASK_ECO_PATCH)
source $::env(MASK_SPARE_PLAN)

# Master, place and nets of every instance before the edits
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

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}
puts "flag eco: [dict size $before] start instances without fill"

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

proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Kept nets (reset and clock trees) are released for the one connection
# and kept again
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

# Netlist names hold bus brackets as plain characters, which the database
# keeps escaped, as the start netlist's names are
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

proc new_net {name} {
  set name [db_name $name]
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    error "flag eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc new_inst {master_name name} {
  set name   [db_name $name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "flag eco: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "flag eco: instance $name exists already"
  }
  return [odb::dbInst_create $::block $master $name]
}

# ---------------------------------------------------------------------------
# New registers and gates
# ---------------------------------------------------------------------------

# Netlist nets of the patch that the new cells drive, by their database net
set patch_nets [dict create]
set added_insts {}
set new_registers {}

set scan_twin [dict create {*}$scan_twins]
foreach entry $eco_added {
  lassign $entry name master pins templates
  if {![dict exists $scan_twin $master]} {
    error "flag eco: no scan twin of $master for $name"
  }
  set inst [new_inst [dict get $scan_twin $master] $name]
  lappend added_insts $inst
  lappend new_registers [list $inst $pins $templates]
  set q_net [new_net [dict get $pins Q]]
  [$inst findITerm Q] connect $q_net
  dict set patch_nets [dict get $pins Q] $q_net
}

foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [new_inst $master eco_flag_$name]
  lappend added_insts $inst
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "flag eco: $master has no pin $pin"
    }
    if {[$iterm isOutputSignal]} {
      set net [new_net eco_flag_$net_name]
      $iterm connect $net
      dict set patch_nets $net_name $net
    }
  }
}

# Leaves of the cones, from the start design's registers and logic
set leaf_of [dict create]
foreach entry $eco_leaves {
  lassign $entry net_name origin
  dict set leaf_of $net_name $origin
}

proc patch_net {net_name} {
  if {[dict exists $::patch_nets $net_name]} {
    return [dict get $::patch_nets $net_name]
  }
  if {![dict exists $::leaf_of $net_name]} {
    error "flag eco: net $net_name is neither new nor a leaf"
  }
  set origin [dict get $::leaf_of $net_name]
  switch [lindex $origin 0] {
    register {
      lassign $origin kind inst_name pin
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        error "flag eco: leaf register $inst_name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    net {
      lassign $origin kind start_net driver pin
      set net "NULL"
      set inst [find_inst $driver]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
      if {$net eq "NULL"} {
        set net [$::block findNet $start_net]
        if {$net ne "NULL"} {
          puts "flag eco: leaf $net_name taken from net $start_net, since $driver is not in the layout"
        }
      }
    }
    port {
      set bterm [$::block findBTerm [lindex $origin 1]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default {
      error "flag eco: leaf $net_name of kind [lindex $origin 0] is not handled"
    }
  }
  if {$net eq "NULL"} {
    error "flag eco: leaf $net_name ($origin) has no net in the layout"
  }
  dict set ::patch_nets $net_name $net
  return $net
}

foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [find_inst eco_flag_$name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal]} {
      connect_pin $iterm [patch_net $net_name]
    }
  }
}

# ---------------------------------------------------------------------------
# Changed registers
# ---------------------------------------------------------------------------

set old_inputs {}
foreach entry $eco_changed {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "flag eco: changed register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  lappend old_inputs [$iterm getNet]
  disconnect_pin $iterm
  connect_pin $iterm [patch_net $net_name]
  puts "flag eco: $name/$pin now on [[patch_net $net_name] getName]"
}
foreach entry $new_registers {
  lassign $entry inst pins templates
  connect_pin [$inst findITerm D] [patch_net [dict get $pins D]]
}

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

# Gates of the replaced cones that drive nothing now, from the registers'
# old inputs back to the first cell that still has a load
set swept {}
set frontier $old_inputs
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[sink_count $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} [$master getName]]} {
      continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [sink_count [$iterm getNet]] > 0} {
        set outputs_used 1
      }
    }
    if {$outputs_used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
        lappend next $input_net
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  set frontier [lsort -unique $next]
}
set dead_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "flag eco: [llength $swept] gates swept, $dead_nets nets left without pins removed"

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------

# Each new cell goes to the mean of the placed pins it shares signal nets
# with; cells that see only new cells follow them over a few passes. Cells
# in fixed_at stay where they are put.
set location [dict create]
set fixed_at [dict create]

proc spread_new_cells {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $::added_insts {
      if {[dict exists $::fixed_at [$inst getName]]} {
        dict set ::location [$inst getName] [dict get $::fixed_at [$inst getName]]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"
            || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [[$other getMTerm] getName] in {SCD}} {
            continue
          }
          if {[dict exists $::location [$other_inst getName]]} {
            set xy [dict get $::location [$other_inst getName]]
          } else {
            set xy [iterm_xy $other]
          }
          if {$xy ne ""} {
            set sum_x [expr {$sum_x + [lindex $xy 0]}]
            set sum_y [expr {$sum_y + [lindex $xy 1]}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set ::location [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
}

spread_new_cells 6

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ---------------------------------------------------------------------------

setting MASK_ECO_MAX_FANOUT 8

proc sinks_mean {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set xy [iterm_xy $iterm]
      if {$xy ne ""} {
        incr sum_x [lindex $xy 0]
        incr sum_y [lindex $xy 1]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A leaf of the clk tree that reaches the port through buffers alone, and
# feeds registers only
proc plain_clock_leaf {net} {
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set clock_leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twin] || [lsearch -exact $added_insts $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set clock_leaves [$net getName] $net
  }
}
set plain_leaves {}
foreach net [dict values $clock_leaves] {
  if {[plain_clock_leaf $net]} {
    lappend plain_leaves $net
  }
}
puts "flag eco: [llength $plain_leaves] leaves of the clk tree feed registers through buffers alone"

# The nearest net with room from a list, by its sinks' mean
proc nearest_with_room {nets here} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if {[sink_count $net] >= $::env(MASK_ECO_MAX_FANOUT)} {
      continue
    }
    set mean [sinks_mean $net]
    if {$mean eq ""} {
      continue
    }
    set distance [manhattan $here $mean]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Each new register takes the nearest plain clk leaf with room and stands at
# its sinks' mean, so that its clock arrives with its neighbours'
set new_clock_leaves {}
foreach entry $new_registers {
  lassign $entry inst pins templates
  lassign [nearest_with_room $plain_leaves [dict get $location [$inst getName]]] net distance
  if {$net eq ""} {
    error "flag eco: no clk leaf with room for [$inst getName]"
  }
  connect_pin [$inst findITerm CLK] $net
  dict set fixed_at [$inst getName] [sinks_mean $net]
  lappend new_clock_leaves [$net getName]
  puts [format "flag eco: %s/CLK on %s, %.1f um from its logic" [$inst getName] [$net getName] \
          [expr {$distance / double($dbu)}]]
}
spread_new_cells 6

# Reset from a net that feeds the same reset pin of a register on the same
# reset in the start netlist, scan enable from any register's
set enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twin] && [lsearch -exact $added_insts $inst] < 0} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets [$net getName] $net
    }
  }
}
foreach entry $new_registers {
  lassign $entry inst pins templates
  set here [dict get $location [$inst getName]]
  set reset_nets [dict create]
  foreach name $templates {
    set template [find_inst $name]
    if {$template ne "NULL" && [[$template findITerm RESET_B] getNet] ne "NULL"} {
      set net [[$template findITerm RESET_B] getNet]
      dict set reset_nets [$net getName] $net
    }
  }
  foreach {pin nets} [list RESET_B [dict values $reset_nets] SCE [dict values $enable_nets]] {
    lassign [nearest_with_room $nets $here] net distance
    if {$net eq ""} {
      error "flag eco: no $pin net with room for [$inst getName]"
    }
    connect_pin [$inst findITerm $pin] $net
    puts [format "flag eco: %s/%s on %s, sinks' mean %.1f um away" [$inst getName] $pin [$net getName] \
            [expr {$distance / double($dbu)}]]
  }
}

# ---------------------------------------------------------------------------
# Fanout of the start nets
# ---------------------------------------------------------------------------

# A start net that the new cells take over the fanout limit gives its new
# loads to the nearest net of its buffer tree with room, or to a buffer of
# their own on a net of that tree with room for one more
proc buffer_tree {net {depth 0}} {
  set nets [list $net]
  if {$depth > 4} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[buffer_tree [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

set fanout_buffers 0
foreach net_name [lsort -unique [dict keys $leaf_of]] {
  if {![dict exists $patch_nets $net_name]} {
    continue
  }
  set net [dict get $patch_nets $net_name]
  if {[sink_count $net] <= $::env(MASK_ECO_MAX_FANOUT)} {
    continue
  }
  set new_loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added_insts [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
      lassign [dict get $location [[$iterm getInst] getName]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set here [list [expr {$sum_x / [llength $new_loads]}] [expr {$sum_y / [llength $new_loads]}]]
  set best ""
  set best_distance 1e30
  foreach candidate [lrange [buffer_tree $net] 1 end] {
    if {[sink_count $candidate] + [llength $new_loads] <= $::env(MASK_ECO_MAX_FANOUT)} {
      set distance [manhattan $here [sinks_mean $candidate]]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    foreach candidate [buffer_tree $net] {
      set room [expr {$candidate eq $net ? [sink_count $net] - [llength $new_loads] : [sink_count $candidate]}]
      if {$room + 1 <= $::env(MASK_ECO_MAX_FANOUT)} {
        set distance [manhattan $here [sinks_mean $candidate]]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    # With no room in the tree, the start load with the most setup slack
    # moves behind the new buffer, together with the new loads
    set moved_load ""
    if {$best eq ""} {
      set best_slack -1e30
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[lsearch -exact $new_loads $iterm] >= 0 || [get_property $pin lib_pin_name] in {CLK RESET_B SCE SCD}} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack > $best_slack} {
          set moved_load $iterm
          set best_slack $slack
        }
      }
      if {$moved_load eq ""} {
        error "flag eco: no room in the buffer tree of [$net getName] for [llength $new_loads] new loads"
      }
      set best $net
      lappend new_loads $moved_load
      puts [format "flag eco: %s moves behind the new buffer of %s (%.3f ns setup slack)" [$moved_load getName /] \
              [$net getName] $best_slack]
    }
    set buffer [new_inst sg13g2_buf_2 flag_eco_fanout_$fanout_buffers]
    set buffered [new_net flag_eco_fanout_net_$fanout_buffers]
    incr fanout_buffers
    connect_pin [$buffer findITerm A] $best
    connect_pin [$buffer findITerm X] $buffered
    lappend added_insts $buffer
    dict set location [$buffer getName] $here
    set target $buffered
  } else {
    set target $best
  }
  foreach iterm $new_loads {
    disconnect_pin $iterm
    connect_pin $iterm $target
  }
  puts [format "flag eco: %d new loads of %s moved to %s" [llength $new_loads] [$net getName] [$target getName]]
}

# A target over a macro or its halo moves to the nearest point outside, so
# that legalization looks for room in the rows next to it and not across
# the die
setting MASK_ECO_MACRO_HALO $::env(MACRO_PLACE_HALO)
set macro_boxes {}
set halo [expr {round($::env(MASK_ECO_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc outside_macros {xy} {
  lassign $xy x y
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        set choices [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                          [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]]
        set best [lindex [lsort -integer -index 0 [lmap choice $choices {list [manhattan $xy $choice] $choice}]] 0 1]
        lassign $best x y
        set xy $best
      }
    }
    if {!$inside} {
      break
    }
  }
  return [list $x $y]
}

foreach inst $added_insts {
  if {![dict exists $location [$inst getName]]} {
    error "flag eco: no connected placed pin for [$inst getName]"
  }
  set target [outside_macros [dict get $location [$inst getName]]]
  dict set location [$inst getName] $target
  lassign $target x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Scan inputs reached from a net directly or through buffers, inverters and delay
# cells, as hold repair left them on the shift paths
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

set chains [trace_chains]
set lengths {}
foreach chain $chains {
  lassign $chain port root members
  lappend lengths "$port/$root/[llength $members]"
}
puts "flag eco: chains before: [join $lengths {, }]"

# Each new register goes into the shortest clk chain and, among chains of
# that length, the one with the nearest member, ahead of that member
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  lassign $entry inst pins templates
  set here [inst_xy $inst]
  set shortest 1e9
  foreach chain $chains {
    lassign $chain port root members
    if {$root eq "clk" && [llength $members] < $shortest} {
      set shortest [llength $members]
    }
  }
  set best ""
  set best_distance 1e30
  foreach chain $chains {
    lassign $chain port root members
    if {$root ne "clk" || [llength $members] != $shortest} {
      continue
    }
    foreach member $members {
      set distance [manhattan $here [inst_xy $member]]
      if {$distance < $best_distance} {
        set best [list $port $member]
        set best_distance $distance
      }
    }
  }
  lassign $best port member
  set scan_in  [$member findITerm SCD]
  set shift_net [$scan_in getNet]
  disconnect_pin $scan_in
  connect_pin [$inst findITerm SCD] $shift_net
  connect_pin $scan_in [[$inst findITerm Q] getNet]
  puts [format "flag eco: %s ahead of %s in the chain of %s (%d flops), %.1f um away" [$inst getName] \
          [$member getName] $port $shortest [expr {$best_distance / double($dbu)}]]
  set chains [trace_chains]
}
set lengths {}
foreach chain $chains {
  lassign $chain port root members
  lappend lengths "$port/$root/[llength $members]"
}
puts "flag eco: chains after: [join $lengths {, }]"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A group is two NAND2, two NOR2, two inverters, a MUX2, a buffer and a scan
# flop, with every input on a tie-low cell. The flop's clock, scan enable
# and reset are tied too, so it is on no clock tree and no chain, and held
# in reset.
set spare_cells {
  nand2_0 sg13g2_nand2_1 {A 0 B 0}
  nand2_1 sg13g2_nand2_1 {A 0 B 0}
  nor2_0  sg13g2_nor2_1  {A 0 B 0}
  nor2_1  sg13g2_nor2_1  {A 0 B 0}
  inv_0   sg13g2_inv_1   {A 1}
  inv_1   sg13g2_inv_1   {A 1}
  mux2    sg13g2_mux2_1  {A0 1 A1 1 S 1}
  buf     sg13g2_buf_1   {A 1}
  flop    sg13g2_sdfrbpq_1 {CLK 2 D 2 SCD 2 SCE 2 RESET_B 2}
}
set spare_insts {}
set group 0
foreach anchor $spare_anchors {
  set prefix [format spare_%03d $group]
  lassign $anchor anchor_x anchor_y
  set x [expr {round($anchor_x * $dbu)}]
  set y [expr {round($anchor_y * $dbu)}]
  set ties {}
  foreach index {0 1 2} {
    set tie [new_inst sg13g2_tielo ${prefix}_tie_$index]
    set net [new_net ${prefix}_low_$index]
    [$tie findITerm L_LO] connect $net
    lappend ties $net
    lappend spare_insts $tie
  }
  foreach {role master pins} $spare_cells {
    set inst [new_inst $master ${prefix}_$role]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [lindex $ties $tie]
    }
    lappend spare_insts $inst
  }
  foreach inst [lrange $spare_insts end-11 end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr group
}
foreach inst $spare_insts {
  $inst setDoNotTouch 1
  dict set location [$inst getName] [$inst getOrigin]
}
puts "flag eco: $group spare groups, [llength $spare_insts] cells"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Start cells are locked, so that only new cells move
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $eco_dir/placement_edit.rpt

set displacements {}
foreach inst $added_insts {
  lassign [dict get $location [$inst getName]] x y
  lassign [$inst getOrigin] placed_x placed_y
  lappend displacements [list [$inst getName] [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}] \
                           [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $displacements] 0 4] {
  puts [format "flag eco: %s legalized %.1f um from its target (%.1f, %.1f)" {*}$entry]
}
set spare_moved 0.0
foreach inst $spare_insts {
  lassign [dict get $location [$inst getName]] x y
  lassign [$inst getOrigin] placed_x placed_y
  set spare_moved [expr {max($spare_moved, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "flag eco: spare cells legalized at most %.1f um from their places in the group" $spare_moved]

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_options [list \
  -output_drc           $eco_dir/drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -verbose              1]
setting ANTENNA_CELL   sg13g2_antennanp
setting ANTENNA_ROUNDS 3

# Nets whose pins changed, moved or are new lose their wires and are routed
# again; every other wire stays
proc touched_nets {before} {
  set touched [dict create]
  dict for {name state} $before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [instance_state $inst] ne $state} {
      foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
      }
      if {$inst ne "NULL"} {
        foreach {pin net} [lindex [instance_state $inst] 2] {
          dict set touched $net 1
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach {pin net} [lindex [instance_state $inst] 2] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

proc reroute {before route_options} {
  set cleared 0
  set touched [touched_nets $before]
  foreach name $touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "flag eco: [llength $touched] nets touched, $cleared wires removed"
  global_route -end_incremental
  detailed_route {*}$route_options
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $::eco_dir/antenna_$round.rpt]
    puts "flag eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_CELL)
    global_connect
    set locked {}
    foreach inst [$::block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_route {*}$route_options
  }
  global_connect
  return [llength $touched]
}

set rerouted [reroute $before $route_options]

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# Each round times the extracted wires. Design repair takes the electrical
# violations, which only new and rewired nets have, setup repair runs only
# on a miss, and hold misses get a delay cell in front of the failing pin.
# A round that needs the last of MASK_ECO_ROUNDS leaves none to spare.
# The clock pins of the leaves that took a new register are checked against
# the clock-edge target. Every start cell that a round changes is listed.
setting ECO_HOLD_CELL       sg13g2_dlygate4sd3_1
setting MASK_ECO_ROUNDS     4
setting MASK_ECO_HOLD_TARGET 0.02
setting CLOCK_EDGE_TARGET   0.19

set rounds_used 0
for {set round 1} {$round <= $::env(MASK_ECO_ROUNDS)} {incr round} {
  set rounds_used $round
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
  set electrical [llength [regexp -all -inline {\(VIOLATED\)} [read [set stream [open $eco_dir/electrical_$round.rpt]]]]]
  close $stream
  puts [format "flag eco: round %d, setup %.3f ns, hold %.3f ns, %d clock pins over %.2f ns, %d electrical violations" \
          $round $setup_slack $hold_slack $edges $::env(CLOCK_EDGE_TARGET) $electrical]
  if {$setup_slack >= 0.0 && $hold_slack >= $::env(MASK_ECO_HOLD_TARGET) && $edges == 0 && $electrical == 0} {
    break
  }
  if {$round == $::env(MASK_ECO_ROUNDS)} {
    puts "flag eco: misses left after the last round"
    break
  }

  set before_round [dict create]
  foreach inst [$block getInsts] {
    dict set before_round [$inst getName] [instance_state $inst]
  }
  remove_fillers
  global_route -start_incremental
  # Start cells are kept from repair, which then sizes and buffers only the
  # new cells and nets, and are locked, so that the legalization inside
  # repair moves none of them
  set kept {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  if {$electrical > 0} {
    repair_design
  }
  if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin 0.0
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set failing [find_timing_paths -path_delay min -slack_max $::env(MASK_ECO_HOLD_TARGET) \
                 -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $failing {
    set pin [get_property $path_end endpoint]
    if {[get_property [get_cells -of_objects $pin] is_macro] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
                -buffer_name flag_eco_hold -net_name flag_eco_hold]
    puts "flag eco: [get_full_name $cell] in front of [get_full_name $pin]"
    lappend added_insts [$block findInst [get_full_name $cell]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_round [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  incr rerouted [reroute $before_round $route_options]
}

# ---------------------------------------------------------------------------
# Fill and result
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

check_placement -verbose -report_file_name $eco_dir/placement.rpt
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
drt::check_drc -output_file $eco_dir/drc_final.rpt

# Added, removed, resized and moved cells against the start, fill aside
set added   0
set removed 0
set resized {}
set moved   {}
set now [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    continue
  }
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
    lappend moved [$inst getName]
  }
}
dict for {name state} $before {
  if {![dict exists $now $name]} {
    incr removed
  }
}
set channel [open $eco_dir/changes.txt w]
puts $channel "# Cells of the status ECO against the start layout, fill aside"
foreach entry $new_registers {
  puts $channel "new_status_register [[lindex $entry 0] getName]"
}
foreach name $swept {
  puts $channel "swept $name"
}
foreach name $resized {
  puts $channel "resized $name"
}
foreach name $moved {
  puts $channel "moved $name"
}
close $channel

puts [format "flag eco: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d rounds, %d antenna nets" \
        $added $removed [llength $resized] [llength $moved] $rerouted $rounds_used $antenna_nets]
puts [format "flag eco: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $start_setup [worst_slack -max] \
        $start_hold [worst_slack -min]]

set final_dir [stage_dir final]
write_db      $final_dir/$::env(DESIGN_NAME).odb
write_def     $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_sdc     $final_dir/$::env(DESIGN_NAME).sdc
