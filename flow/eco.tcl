# ---------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

setting ECO_SOURCE 6_route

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
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)/$::env(DESIGN_NAME).odb

set ::clock_tree_built 1
read_layout_constraints
set_kit_parasitics {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set eco_dir [stage_dir 7_eco]
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The routed stage's parasitics, extracted in OpenROAD as at sign-off and
# scaled for each corner, come from ECO_SPEF_SLOW and ECO_SPEF_FAST (make
# names them). Later rounds, and a run without them, extract here.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_corner_parasitics $eco_dir {slow fast}
}

# Port delays count from the mean register arrival on the extracted tree
read_layout_constraints

report_worst_slack -max -digits 3
report_tns         -max -digits 3
report_worst_slack -min -digits 3
report_tns         -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# With ECO_METAL_ONLY set, no cell is added or moved: hold misses are cured
# by spare buffers (ECO_SPARE_PATTERN) wired in front of the failing pins.
# Otherwise slew, setup and hold are repaired with new and resized cells.
setting ECO_METAL_ONLY    0
setting ECO_SPARE_PATTERN spare_*
setting ECO_HOLD_CELL     sg13g2_dlygate4sd3_1
setting ANTENNA_CELL      sg13g2_antennanp
setting ANTENNA_ROUNDS    3

# Rerouting the touched nets gives them other wires than the repair saw,
# and once took a hold path into an SRAM from 0.12 to 0.01 ns. The edits
# therefore run in rounds, each on the extracted wires of the last, until
# the routed design meets ECO_HOLD_TARGET and setup.
setting ECO_ROUNDS      3
setting ECO_HOLD_TARGET 0.05

# The hold repair of the ECO works on extracted wires, which equal
# sign-off's, and may take a margin of its own
setting ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)

set dbu_area [expr {[[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu_area)}]
    }
  }
  return $area
}

# Kept reset nets routed longer than this (um) get repeaters along their
# routed path (reset_route.tcl); 0 is off
setting RESET_ROUTE_LIMIT 0
source $flow_dir/reset_route.tcl

# Drivers of the data nets over a slew or capacitance limit by the timer on
# the loaded parasitics: for a capacitance violation the pin's own instance,
# for a slew violation the driver of the pin's net. Clock nets have their
# own step (CLOCK_EDGE_TARGET).
proc electrical_drivers {} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
  }
  set file [file join [stage_dir 7_eco] electrical_check.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set drivers {}
  set section ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {$section ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property [get_cells -of_objects $pin] is_macro] && [get_property $pin direction] eq "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      }
      if {$pin ne ""} {
        lappend drivers [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  close $stream
  return [lsort -unique $drivers]
}

# The next larger cell of the same kind (buf_1 to buf_2, inv_2 to inv_4 and
# so on), or "" where there is none
proc next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${stem}_$larger] ne "NULL"} {
      return ${stem}_$larger
    }
  }
  return ""
}

# With ECO_ELECTRICAL at 1, each round ends by upsizing the drivers of the
# nets over a limit on the extracted wires, which design repair, pricing
# wires by their estimate, can miss on nets that routing led far round, and
# a round ends only with no such net left
setting ECO_ELECTRICAL 0

# Post-route power recovery: percent of the paths with slack (0 is off) and
# the setup slack at which it stops
setting POWER_RECOVERY    0
setting POWER_SETUP_FLOOR 0.15
setting POWER_SLEW_MARGIN 10
setting POWER_CAP_MARGIN  10

# Clock edges are held under the SDC's 0.20 ns with 5% to spare
setting CLOCK_EDGE_TARGET 0.19

# With CLOCK_EDGE_UPSIZE at 1, the driver of a clock net with pins over the
# target is upsized before a buffer is put in, and the rounds end only with
# no clock pin over it
setting CLOCK_EDGE_UPSIZE 0

# Master, place and nets of every instance before the edits, to find the
# cells that the edits add, resize or move and the nets they touch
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

set route_options [list \
  -output_drc           $eco_dir/drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -verbose              1]

for {set eco_round 1} {$eco_round <= $::env(ECO_ROUNDS)} {incr eco_round} {
  # Snapshot
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
  }

  # Edits
  remove_fillers
  global_route -start_incremental

  if {$::env(ECO_METAL_ONLY)} {
    set spares {}
    foreach inst [$block getInsts] {
      if {[string match $::env(ECO_SPARE_PATTERN) [$inst getName]] && [[$inst getMaster] getName] eq $::env(ECO_HOLD_CELL)} {
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] in {POWER GROUND}} {
          lappend spares $inst
        }
      }
    }
    puts "eco: [llength $spares] free spares of $::env(ECO_HOLD_CELL)"

    set failing [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $failing {
      set pin   [get_property $path_end endpoint]
      set iterm [$block findITerm [get_full_name $pin]]
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set best    1e30
      foreach spare $spares {
        lassign [$spare getOrigin] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best} {
          set nearest $spare
          set best    $distance
        }
      }
      if {$nearest eq ""} {
        puts "eco: no spare left for [get_full_name $pin]"
        break
      }
      set spares [lsearch -all -inline -not -exact $spares $nearest]
      set net     [$iterm getNet]
      set new_net [odb::dbNet_create $block "eco_hold_[$nearest getName]"]
      foreach spare_pin [$nearest getITerms] {
        if {[$spare_pin isInputSignal] || [$spare_pin isOutputSignal]} {
          $spare_pin disconnect
        }
      }
      $iterm disconnect
      [$nearest findITerm A] connect $net
      [$nearest findITerm X] connect $new_net
      $iterm connect $new_net
      puts "eco: [$nearest getName] in front of [get_full_name $pin]"
    }
  } else {
    # Kept reset nets that routing led far round their span (a net of
    # 346 um between its pins was routed over 1.9 mm in run signoff_05) are
    # the ones that the router's estimate flags. With RESET_ROUTE_LIMIT
    # above 0, each kept net whose routed path to its farthest load is
    # longer than that gets buf_16 repeaters along that path
    # (reset_route.tcl), in every round until none is left.
    if {$::env(RESET_ROUTE_LIMIT) > 0} {
      set repeaters 0
      foreach net [reset_route_long_nets $::env(RESET_ROUTE_LIMIT)] {
        incr repeaters [reset_route_repeat $net $::env(RESET_ROUTE_LIMIT) sg13g2_buf_16]
      }
      puts "eco: $repeaters repeaters on kept reset nets routed over $::env(RESET_ROUTE_LIMIT) um"
    }

    # Clock pins over CLOCK_EDGE_TARGET sit at the far end of long clock
    # nets, which the tree builder priced only at the registers. A buffer
    # halfway from the driver to them takes them over.
    set far_loads [dict create]
    foreach clock_net [sta::find_all_clk_nets] {
      foreach pin [get_pins -quiet -of_objects $clock_net -filter "direction == input"] {
        if {[get_property $pin slew_max] > $::env(CLOCK_EDGE_TARGET)} {
          dict lappend far_loads [get_full_name $clock_net] $pin
        }
      }
    }
    dict for {net_name pins} $far_loads {
      set net [get_nets $net_name]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      # With CLOCK_EDGE_UPSIZE at 1, a driver that has a larger size takes
      # it first: a buffer halfway left the weak leaf before it driving the
      # wire to it (0.333 ns at an edge buffer's input in run signoff_05's
      # second attempt)
      if {$::env(CLOCK_EDGE_UPSIZE)} {
        set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set larger [next_size [[$driver_inst getMaster] getName]]
        if {$larger ne "" && ![$driver_inst isDoNotTouch] && [string match sg13g2_buf_* $larger]} {
          $driver_inst swapMaster [[ord::get_db] findMaster $larger]
          puts "eco: clock edge: [$driver_inst getName] on $net_name upsized to $larger for [llength $pins] pins"
          continue
        }
      }
      lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_edge_buffer -net_name clock_edge_net
      puts "eco: clock edge buffer on $net_name for [llength $pins] pins"
    }

    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

    # Power recovery in the first round, on the extracted wires: cells on
    # paths with setup slack to spare are made smaller, down to a setup
    # slack of POWER_SETUP_FLOOR at the slow corner. Should it end below the
    # floor, setup repair takes it back up to the floor.
    if {$eco_round == 1 && $::env(POWER_RECOVERY) > 0} {
      set setup_before [worst_slack -max]
      set area_before  [cell_area]
      repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_SETUP_FLOOR)
      set setup_after [worst_slack -max]
      if {$setup_after < $::env(POWER_SETUP_FLOOR)} {
        repair_timing -setup -setup_margin $::env(POWER_SETUP_FLOOR)
      }
      # Smaller drivers can take a net over its slew or capacitance limit
      # (an SRAM data pin at 0.635 ns against 0.595 ns, two buffers over
      # 300 fF in run signoff_05's first attempt), so design repair runs
      # again, with a margin for the rerouting to come.
      repair_design -slew_margin $::env(POWER_SLEW_MARGIN) -cap_margin $::env(POWER_CAP_MARGIN)
      puts [format "power recovery: setup %.3f -> %.3f -> %.3f ns (floor %.3f ns), cell area %.0f -> %.0f um2" \
              $setup_before $setup_after [worst_slack -max] $::env(POWER_SETUP_FLOOR) $area_before [cell_area]]
    }

    repair_timing -hold  -hold_margin  $::env(ECO_HOLD_MARGIN)

    # Hold repair can leave a few ends in every round. A delay cell in front
    # of each such pin mends them.
    set failing [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $failing {
      set pin [get_property $path_end endpoint]
      if {[get_property [get_cells -of_objects $pin] is_macro] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
                  -buffer_name eco_hold -net_name eco_hold]
      puts "eco: [get_full_name $cell] in front of [get_full_name $pin]"
    }
  }

  if {!$::env(ECO_METAL_ONLY) && $::env(ECO_ELECTRICAL)} {
    set upsized 0
    foreach name [electrical_drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        puts "eco: electrical violation at $name left: kept from repair"
        continue
      }
      set larger [next_size [[$inst getMaster] getName]]
      if {$larger eq ""} {
        puts "eco: electrical violation at $name left: no larger [[$inst getMaster] getName]"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts "eco: $name upsized to $larger for slew or capacitance"
      incr upsized
    }
    puts "eco: $upsized drivers upsized for slew or capacitance"
  }

  # Cells that the edits left as they were are locked while the placement is
  # legalized, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The router keeps the wires that are in the database, so the wires of
  # every net whose pins changed or moved are removed and routed again.
  set touched [dict create]
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [instance_state $inst] ne $state} {
      foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach {pin net} [lindex [instance_state $inst] 2] {
        dict set touched $net 1
      }
    }
  }
  set cleared 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [dict size $touched] nets touched, $cleared wires removed"

  global_route -end_incremental

  # Routing and antennas
  detailed_route {*}$route_options

  # Rerouted long nets can break the antenna rule again
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $eco_dir/antenna_$round.rpt]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_CELL)
    global_connect
    detailed_placement
    detailed_route {*}$route_options
  }
  global_connect

  # Database before extraction, which drops the router's patches
  save_stage 7_eco
  extract_corner_parasitics $eco_dir {slow fast}
  read_layout_constraints
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns" $eco_round $setup_slack $hold_slack]
  set electrical_left 0
  if {$::env(CLOCK_EDGE_UPSIZE)} {
    set edges_left 0
    foreach clock_net [sta::find_all_clk_nets] {
      foreach pin [get_pins -quiet -of_objects $clock_net -filter "direction == input"] {
        if {[get_property $pin slew_max] > $::env(CLOCK_EDGE_TARGET)} {
          incr edges_left
        }
      }
    }
    puts "eco round $eco_round: $edges_left clock pins over $::env(CLOCK_EDGE_TARGET) ns"
    incr electrical_left $edges_left
  }
  if {$::env(ECO_ELECTRICAL)} {
    set data_left [llength [electrical_drivers]]
    puts "eco round $eco_round: $data_left drivers of nets over a slew or capacitance limit"
    incr electrical_left $data_left
  }
  if {$::env(RESET_ROUTE_LIMIT) > 0} {
    set reset_left 0
    foreach net [reset_route_long_nets $::env(RESET_ROUTE_LIMIT)] {
      if {[reset_route_repeat $net $::env(RESET_ROUTE_LIMIT) sg13g2_buf_16 1] > 0} {
        incr reset_left
      }
    }
    puts "eco round $eco_round: $reset_left kept reset nets routed over $::env(RESET_ROUTE_LIMIT) um"
    incr electrical_left $reset_left
  }
  if {$hold_slack >= $::env(ECO_HOLD_TARGET) && $setup_slack >= 0.0 && $electrical_left == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns         -max -digits 3
report_worst_slack -min -digits 3
report_tns         -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 > $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 > $eco_dir/hold.rpt
report_functional $eco_dir {slow fast}
write_endpoint_slacks $eco_dir
