# ---------------------------------------------------------------------------
# place.tcl    Placement, scan chains and electrical repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 3_pdn
set_dont_use $::env(DONT_USE_CELLS)
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Buffers and tie cells
# ---------------------------------------------------------------------------

# Synthesis buffers are dropped so that repair buffers by location. The
# SRAMs' test and delay pins are tied in the RTL, some thousand loads on a
# few tie cells: one tie cell a load, placed by it, avoids buffer trees on
# constant nets.
remove_buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ---------------------------------------------------------------------------
# Read registers at the macro pins
# ---------------------------------------------------------------------------

# Each SRAM output feeds one register, and the 512-word reads leave almost no
# time for wire. These registers are fixed in rows just beyond the halo of
# the data-pin edge, in the order of the pins, and their nets are kept from
# repair, which would otherwise put buffers between pin and register.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set halo       [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core       [$block getCoreArea]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set read_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      [$iterm getNet] setDoNotTouch 1
      set pin [$iterm getBBox]
      lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [[lindex $loads 0] getInst]]
    }
  }

  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {[$core yMin] + int(ceil(([$box yMax] + $halo - [$core yMin]) / double($row_height))) * $row_height}]
    set step $row_height
  } else {
    set first_row [expr {[$core yMin] + int(floor(([$box yMin] - $halo - [$core yMin]) / double($row_height))) * $row_height - $row_height}]
    set step [expr {-$row_height}]
  }

  # Registers go round-robin into as many rows as their width needs, then
  # each row is packed left to right and pushed back inside the macro span.
  set total_width 0
  foreach entry $registers {
    incr total_width [[[lindex $entry 1] getMaster] getWidth]
  }
  set rows [expr {max(1, int(ceil($total_width / (0.8 * [$box getDX]))))}]
  set low  [expr {[$core xMin] + int(ceil(([$box xMin] - [$core xMin]) / double($site_width))) * $site_width}]
  set high [expr {[$core xMin] + int(floor(([$box xMax] - [$core xMin]) / double($site_width))) * $site_width}]
  set sorted [lsort -integer -index 0 $registers]
  for {set row 0} {$row < $rows} {incr row} {
    set members {}
    for {set i $row} {$i < [llength $sorted]} {incr i $rows} {
      lappend members [lindex $sorted $i]
    }
    set xs {}
    set cursor $low
    foreach entry $members {
      lassign $entry pin_x inst
      set width [[$inst getMaster] getWidth]
      set x [expr {max($pin_x - $width / 2, $cursor)}]
      set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
      lappend xs $x
      set cursor [expr {$x + $width}]
    }
    set limit $high
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
      set inst [lindex $members $i 1]
      set width [[$inst getMaster] getWidth]
      set x [expr {min([lindex $xs $i], $limit - $width)}]
      set y [expr {$first_row + $row * $step}]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set limit $x
      incr read_registers
    }
  }
}
puts "read registers fixed at macro pins: $read_registers"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

set placement_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# ---------------------------------------------------------------------------
# Reset roots
# ---------------------------------------------------------------------------

# Global placement leaves a reset synchronizer by its pin, since the net to
# its thousands of loads pulls little until the tree is built. On a period
# of 6.666 ns the recovery paths from the west edge to the far corner
# failed. With RESET_ROOT_AT_LOADS at 1, the driver of each reset net and
# the synchronizer stages behind it move to the row point nearest the
# centroid of the net's loads, ahead of scan stitching.
setting RESET_ROOT_AT_LOADS 0
setting RESET_TREE_MIN_LOADS 64
if {$::env(RESET_ROOT_AT_LOADS)} {
  set site_width [expr {round(0.48 * $dbu)}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count < $::env(RESET_TREE_MIN_LOADS) || $driver eq "" || [[$driver getMaster] getName] in $::env(TIE_CELLS)} {
      continue
    }

    # The driver and the synchronizer stages that feed it
    set moved [list $driver]
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set name [string map {\\ {}} [[$source getInst] getName]]
        if {[$source isOutputSignal] && [regexp {^(.*\.stages)\[} $name -> prefix]} {
          foreach inst [$block getInsts] {
            if {[string first "$prefix\[" [string map {\\ {}} [$inst getName]]] == 0 && [lsearch -exact $moved $inst] < 0} {
              lappend moved $inst
            }
          }
        }
      }
    }

    # Nearest row point to the centroid
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set best 1e30
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x [expr {min(max($target_x, [$box xMin]), [$box xMax] - 40 * $site_width)}]
      set distance [expr {abs($x - $target_x) + abs([$box yMin] - $target_y)}]
      if {$distance < $best} {
        set best $distance
        set row_x [expr {[$box xMin] + int(($x - [$box xMin]) / $site_width) * $site_width}]
        set row_y [$box yMin]
        set orient [$row getOrient]
      }
    }
    set start_x $row_x
    foreach inst $moved {
      $inst setOrient $orient
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus PLACED
      set row_x [expr {$row_x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
    puts [format "reset root of %s: %d cells moved to (%.1f, %.1f) um, the row point nearest the centroid of %d loads" \
            [string map {\\ {}} [$net getName]] [llength $moved] [expr {$start_x / double($dbu)}] [expr {$row_y / double($dbu)}] $count]
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------

# The synchronized reset of each domain reaches hundreds of flops. Left to
# slew repair it becomes a serial chain of some 30 buffers and 6.5 ns, so a
# tree of buffers by location is built on it, like the scan enable tree.
setting RESET_TREE_MIN_LOADS 64

# Buffers by level, from the flops up. A leaf driven by a buf_4 was the net
# that coupling from switching neighbours could flip (0.65 of the supply in
# run layout_r5), so every level takes a buf_8.
# RESET_TREE_CELLS names them by level, from the leaves up; the last serves
# every level above.
setting RESET_TREE_CELLS {sg13g2_buf_8 sg13g2_buf_8}
set reset_tree_cells $::env(RESET_TREE_CELLS)

set reset_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set reset_loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_loads
    }
  }
  if {$reset_loads >= $::env(RESET_TREE_MIN_LOADS) && $driver ne "" && [$driver getName] ni $::env(TIE_CELLS)} {
    lappend reset_nets $net
  }
}

foreach reset_net $reset_nets {
  set root_name [string map {\\ {}} [$reset_net getName]]
  set sinks {}
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      $iterm disconnect
    }
  }
  set sink_count [llength $sinks]

  set level 0
  set buffers 0
  while {[llength $sinks] > $tree_fanout} {
    set master [$db findMaster [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]]
    set next_sinks {}
    set index 0
    foreach group [split_groups $sinks $tree_fanout] {
      set name "reset_tree_[$reset_net getId]_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        [lindex $sink 0] connect $net
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next_sinks [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $next_sinks
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $reset_net
  }
  puts "reset tree on $root_name: $sink_count loads, $buffers buffers in $level levels"
}

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

# Each port that switches gets a buffer of its own. test_mode is held by
# case analysis here, which buffer_ports passes over, so its buffer is put
# in by hand.
buffer_ports -inputs -outputs
insert_buffer -net [get_name [get_nets -of_objects [get_ports test_mode]]] -buffer_cell sg13g2_buf_2 \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# The kit's slew limit of 2.5 ns lets long wires through on weak drivers.
# The margins bring it to about 1 ns. Wires are cut at MAX_WIRE_LENGTH, since
# a reset net of 1.6 mm on one buf_8 was still open to coupling.
estimate_parasitics -placement
report_design_area
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)

# Later repairs took a reset tree apart and chained it again, 40 buffers
# deep after the clock tree stage. Each tree, with the repeaters that design
# repair has just put on its long nets, is therefore kept from them. Kept
# repeaters weaker than a buf_8 left nets that coupling could flip (0.76 of
# the supply), so they take a buf_8.
proc keep_buffer_tree {net} {
  set kept 0
  $net setDoNotTouch 1
  lappend ::kept_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      }
      $inst setDoNotTouch 1
      incr kept
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr kept [keep_buffer_tree [$output getNet]]
        }
      }
    }
  }
  return $kept
}
set kept_nets {}
foreach reset_net $reset_nets {
  puts "reset tree on [string map {\\ {}} [$reset_net getName]]: [keep_buffer_tree $reset_net] buffers kept from repair"
}

# A kept net that still reaches a load far from its driver (one ran 1.7 mm
# to a single flop) gets repeaters, each placed halfway to the loads, until
# no load lies more than RESET_REPEATER_SPAN from its driver.
setting RESET_REPEATER_SPAN   500
setting RESET_REPEATER_CELL   sg13g2_buf_8
setting RESET_REPEATER_PASSES 4
proc farthest_load {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return {0 0 0}
  }
  lassign $driver driver_x driver_y
  set far 0
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
  set middle_y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
  return [list [expr {$far / double($::dbu)}] [expr {$middle_x / $::dbu}] [expr {$middle_y / $::dbu}]]
}
set repeaters 0
for {set pass 0} {$pass < $::env(RESET_REPEATER_PASSES)} {incr pass} {
  set long {}
  foreach net $kept_nets {
    lassign [farthest_load $net] far middle_x middle_y
    if {$far > $::env(RESET_REPEATER_SPAN)} {
      lappend long [list $net $middle_x $middle_y]
    }
  }
  if {[llength $long] == 0} {
    break
  }
  foreach entry $long {
    lassign $entry net middle_x middle_y
    set touched [lmap iterm [$net getITerms] {$iterm getInst}]
    foreach inst $touched {
      $inst setDoNotTouch 0
    }
    $net setDoNotTouch 0
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(RESET_REPEATER_CELL) \
                  -location [list $middle_x $middle_y] -buffer_name reset_repeater -net_name reset_repeater]
    $net setDoNotTouch 1
    foreach inst $touched {
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    set output [[$inst findITerm X] getNet]
    $output setDoNotTouch 1
    lappend kept_nets $output
    incr repeaters
  }
}
puts "reset trees: $repeaters repeaters on long kept nets"

# A net between two repeaters could be left out of the kept set, and later
# repair then put a buffer of its own on it (a buf_16 driving 630 um to a
# buf_1 on the base's reset root in release 1.1). With RESET_KEEP_WALK at 1
# each tree is walked again from its root once the repeaters stand, so that
# every net and buffer of it is kept.
#
# Design repair may also have buffered the net above the tree, from the
# reset synchronizer's bypass mux to the tree's top buffers, into a chain
# that the walk from the tree's own net did not reach (seven buffers down to
# a buf_1 in run recover_01). The walk therefore starts at the first net
# up from the tree that a cell other than a buffer drives.
proc reset_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

setting RESET_KEEP_WALK 0
if {$::env(RESET_KEEP_WALK)} {
  set kept_nets [lsort -unique $kept_nets]
  set kept_before [llength $kept_nets]
  foreach reset_net $reset_nets {
    set root [reset_root $reset_net]
    if {$root ne $reset_net} {
      puts "reset tree on [string map {\\ {}} [$reset_net getName]]: walked from [string map {\\ {}} [$root getName]] above it"
    }
    keep_buffer_tree $root
  }
  set kept_nets [lsort -unique $kept_nets]
  puts "reset trees: walked again after the repeaters, [llength $kept_nets] kept nets ([expr {[llength $kept_nets] - $kept_before}] more)"
}

# A repeater halfway to the mean of the loads leaves a far load where it was
# when the loads lie apart: a level-1 tree net of the final revision kept a
# load 737 um away, was routed over 1.9 mm and stayed flagged by the
# router's estimate with a buf_16 driver (run recover_01). With
# RESET_SPLIT_SPAN above 0, the loads of a kept net beyond that span get a
# buf_16 of their own, halfway between the driver and them.
setting RESET_SPLIT_SPAN 0
if {$::env(RESET_SPLIT_SPAN) > 0} {
  set split 0
  foreach net $kept_nets {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $::env(RESET_SPLIT_SPAN)} {
          lappend far $iterm
          incr sum_x $x
          incr sum_y $y
        }
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
    set touched [lmap iterm [$net getITerms] {$iterm getInst}]
    foreach inst $touched {
      $inst setDoNotTouch 0
    }
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $far {get_pins [string map {\\ {}} [$iterm getName /]]}] \
                  -location [list $x $y] -buffer_name reset_split -net_name reset_split]
    $net setDoNotTouch 1
    foreach inst $touched {
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    set output [[$inst findITerm X] getNet]
    $output setDoNotTouch 1
    lappend kept_nets $output
    incr split
  }
  puts "reset trees: $split kept nets with loads beyond $::env(RESET_SPLIT_SPAN) um given a buf_16 before them"
}

# The router's estimate counts a driver's holding resistance: a buf_8 on a
# kept net of 400 um to one flop was still flagged (0.73 of the supply in
# run recover_01). With RESET_STRONG_SPAN above 0, each buffer that drives a
# kept net with a load farther than that becomes a buf_16. Reset nets do
# not switch in function, so this costs area, not power.
setting RESET_STRONG_SPAN 0
if {$::env(RESET_STRONG_SPAN) > 0} {
  set strong [$db findMaster sg13g2_buf_16]
  set swapped 0
  foreach net $kept_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver getMaster] eq $strong} {
      continue
    }
    if {[lindex [farthest_load $net] 0] > $::env(RESET_STRONG_SPAN)} {
      set kept_cell [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $strong
      $driver setDoNotTouch $kept_cell
      incr swapped
    }
  }
  puts "reset trees: $swapped drivers of kept nets with a load beyond $::env(RESET_STRONG_SPAN) um made a buf_16"
}

# The kept reset nets are routed at twice the spacing of a signal wire,
# which halves their coupling to the switching wires beside them
create_ndr -name double_spacing -spacing {Metal2:Metal5 *2}
foreach net $kept_nets {
  assign_ndr -ndr double_spacing -net [$net getName]
}
puts "reset trees: [llength $kept_nets] nets at double spacing"

# Coupling from switching neighbours could take a net into an SRAM input over
# the macro's slew limit. Each input whose driver lies more than
# NOISE_NET_LENGTH away, or is a gate of the smallest size, gets a buffer of
# its own beside the pin.
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set weak [string match *_1 [[[$driver getInst] getMaster] getName]]
    if {$distance > $::env(NOISE_NET_LENGTH) || ($weak && $distance > 10.0)} {
      # Just clear of the halo, on the way to the driver
      set step [expr {min(1.0, ($::env(MACRO_PLACE_HALO) + 5.0) / $distance)}]
      set x [expr {($pin_x + $step * ($driver_x - $pin_x)) / double($dbu)}]
      set y [expr {($pin_y + $step * ($driver_y - $pin_y)) / double($dbu)}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins [$iterm getName /]]] \
        -location [list $x $y] -buffer_name sram_pin_buffer -net_name sram_pin_net
      incr pin_buffers
    }
  }
}
puts "SRAM inputs: $pin_buffers buffers beside pins driven from far or by a weak gate"

detailed_placement
check_placement -verbose


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report_dir [stage_dir 4_place]
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Functional mode as at sign-off: scan_en and test_mode held low
set ::free_test_inputs 0
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.rpt

save_stage 4_place
