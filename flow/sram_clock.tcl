# ---------------------------------------------------------------------------
# sram_clock.tcl    Early clock taps of the SRAMs
# ---------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, with SRAM_CLOCK_ADVANCE above 0.
#
# An SRAM input needs its data to stay 0.30 to 0.39 ns after the clock edge
# at the fast corner, where a register's needs about none, so a macro that
# is clocked with the registers that drive it takes delay cells on most of
# its inputs. Each macro clock pin is therefore taken off its leaf net and
# fed from the tree net higher up whose arrival lies SRAM_CLOCK_ADVANCE (at
# the fast corner) ahead of the registers' mean arrival, through a buffer of
# its own where that net comes nearest the macro. The timer here keeps a macro clock pin's arrival for the
# slow corner alone, so the advance is walked at the slow corner, scaled by
# the ratio of the registers' mean arrivals at the two corners. The paths into the macro lose that much setup, which
# they have to spare, and the read paths out of it gain it. Only buffers are
# walked through: a macro behind a clock gate stays behind it. A net that
# already drives as many loads as the kit's fanout limit allows (the tree's
# cluster size) takes no tap; the walk goes on up.

setting SRAM_CLOCK_ADVANCE 0.40
setting SRAM_CLOCK_TAP_CELL sg13g2_buf_8

# With SRAM_CLOCK_LEAD_512 above 0, the 512-word macros are tapped that far
# (in ns at the slow corner) ahead of the registers' mean instead, since
# their reads do not fit one period of the 150 MHz grade. The 256-word
# macros keep SRAM_CLOCK_ADVANCE.
setting SRAM_CLOCK_LEAD_512 0

# With SRAM_CLOCK_TAP_SPAN above 0, a tap buffer farther than that (in um)
# from its macro gets repeaters of SRAM_CLOCK_REPEATER_CELL along the way
setting SRAM_CLOCK_TAP_SPAN 0
setting SRAM_CLOCK_REPEATER_CELL sg13g2_buf_16
set repeaters 0

# With repeaters, a net is judged by its driver's arrival and the
# repeaters that its pin nearest the macro would need, each taken at
# SRAM_CLOCK_REPEATER_DELAY (ns at slow)
setting SRAM_CLOCK_REPEATER_DELAY 0.12

proc nearest_row_point {x y} {
  set best 1e30
  set site [expr {round(0.48 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 20 * $site)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list [expr {[$box xMin] + int(($row_x - [$box xMin]) / $site) * $site}] [$box yMin]]
    }
  }
  return $point
}

proc tap_repeaters {net iterms} {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set best [expr {min($best, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  set distance [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {max(0, int(ceil($distance / $::env(SRAM_CLOCK_TAP_SPAN))) - 1)}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rising-edge clock arrival at a pin for one corner in ns, the mean of its
# early and late arrivals, from the timer's paths at that pin
proc corner_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> name] && $name eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [get_full_name $pin] for corner $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [$iterm getName /]]]
}

set register_slow [mean_clock_arrival clk slow]
set corner_ratio [expr {$register_slow / [mean_clock_arrival clk fast]}]
set advance_slow [expr {$::env(SRAM_CLOCK_ADVANCE) * $corner_ratio}]
puts [format "SRAM clock schedule: %.3f ns at fast, %.3f ns at slow (ratio of mean register arrivals %.2f)" \
        $::env(SRAM_CLOCK_ADVANCE) $advance_slow $corner_ratio]

# ---------------------------------------------------------------------------
# Branch of the 512-word macros
# ---------------------------------------------------------------------------

# With SRAM_CLOCK_BRANCH_512 at 1, the 512-word macros leave the tree: a
# buf_16 beside the tree's root buffer, on the clock port's own net, drives
# one buf_16 for each macro, and each of those a line of repeaters to its
# macro. The registers' tree keeps its loads and edges, and the branch
# shares only the port's wire with it.
setting SRAM_CLOCK_BRANCH_512 0
set branch_macros {}
if {$::env(SRAM_CLOCK_BRANCH_512)} {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set port_net [$block findNet clk]
  set root_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq ""} {
    error "SRAM clock branch: no root buffer on the clock port's net"
  }
  lassign [$root_buffer getLocation] root_x root_y

  set branch_net [odb::dbNet_create $block sram_clock_branch]
  $branch_net setSigType CLOCK
  set branch_buffer [odb::dbInst_create $block $buffer_master sram_clock_branch_buffer]
  [$branch_buffer findITerm A] connect $port_net
  [$branch_buffer findITerm X] connect $branch_net
  $branch_buffer setLocation $root_x $root_y
  $branch_buffer setPlacementStatus PLACED

  set index 0
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*_512x*" *] {
    set name [get_full_name $macro]
    lappend branch_macros $name
    set head [odb::dbInst_create $block $buffer_master sram_clock_head_$index]
    set head_net [odb::dbNet_create $block sram_clock_head_$index]
    $head_net setSigType CLOCK
    [$head findITerm A] connect $branch_net
    [$head findITerm X] connect $head_net
    $head setLocation $root_x $root_y
    $head setPlacementStatus PLACED
    incr index

    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
      set iterm [$block findITerm [get_full_name $pin]]
      set leaf [$iterm getNet]
      $iterm disconnect
      $iterm connect $head_net
      lappend pins $iterm
      if {$leaf ne "NULL" && [llength [lmap load [$leaf getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]] == 0} {
        set leaf_driver [driver_iterm $leaf]
        if {$leaf_driver ne ""} {
          set leaf_buffer [$leaf_driver getInst]
          foreach term [$leaf_buffer getITerms] {
            $term disconnect
          }
          odb::dbInst_destroy $leaf_buffer
        }
        odb::dbNet_destroy $leaf
      }
    }

    # Repeaters on the straight line to the macro, the nearest first
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set distance [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
    set pieces [expr {max(1, int(ceil($distance / $::env(SRAM_CLOCK_TAP_SPAN))))}]
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      set fraction [expr {double($piece) / $pieces}]
      set x [expr {($root_x + $fraction * ($pin_x - $root_x)) / double($dbu)}]
      set y [expr {($root_y + $fraction * ($pin_y - $root_y)) / double($dbu)}]
      insert_buffer -net [get_nets [$head_net getName]] -buffer_cell sg13g2_buf_16 \
        -location [list $x $y] -buffer_name sram_clock_repeater -net_name sram_clock_repeater
      incr repeaters
    }
  }
  estimate_parasitics -placement
  foreach name $branch_macros {
    set pin [lindex [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == A_CLK"] 0]
    puts [format "SRAM clock branch %-58s slow %.3f ns (registers' mean %.3f)" $name [corner_arrival $pin slow] $register_slow]
  }
}

# Macro clock pins by the leaf net that reaches them and by their lead;
# a 512-word macro with a lead of its own gets a tap of its own
set leaf_pins [dict create]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  if {[get_full_name $macro] in $branch_macros} {
    continue
  }
  set lead $advance_slow
  set owner ""
  if {$::env(SRAM_CLOCK_LEAD_512) > 0 && [string match *_512x* [get_property $macro ref_name]]} {
    set lead $::env(SRAM_CLOCK_LEAD_512)
    set owner [get_full_name $macro]
  }
  foreach pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend leaf_pins [list [[$iterm getNet] getName] $lead $owner] $iterm
    }
  }
}

set tapped 0
set report {}
dict for {leaf_key iterms} $leaf_pins {
  lassign $leaf_key leaf_name lead_slow owner
  set pin_slow [corner_arrival [sta_pin [lindex $iterms 0]] slow]
  set target [expr {$register_slow - $lead_slow}]
  if {$pin_slow <= $target} {
    lappend report [list kept [format "SRAM clock tap %-58s none: %.3f ns at slow is early enough" [[lindex $iterms 0] getName /] $pin_slow]]
    continue
  }

  # Up the tree through buffers until a net whose driver's output arrives
  # early enough to leave room for the tap buffer and its wire, taken as a
  # tenth of the advance
  set net [$block findNet $leaf_name]
  set chosen ""
  set earliest ""
  set earliest_arrival 1e30
  for {set level 0} {$level < 32} {incr level} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set driver_cell [get_cells [string map {\\ {}} [[$driver getInst] getName]]]
    if {![get_property $driver_cell is_buffer]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set upper_driver [driver_iterm $input]
    if {$upper_driver eq ""} {
      break
    }
    set net $input
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set arrival [corner_arrival [sta_pin $upper_driver] slow]
    if {$::env(SRAM_CLOCK_TAP_SPAN) > 0} {
      set arrival [expr {$arrival + $::env(SRAM_CLOCK_REPEATER_DELAY) * [tap_repeaters $net $iterms]}]
    }
    if {$arrival <= $target - 0.1 * $lead_slow} {
      set chosen $net
      break
    }
    if {$arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
  }

  # A 512-word macro whose walk found no net early enough takes the
  # earliest one with room for the tap, since any lead shortens its read
  if {$chosen eq "" && $earliest ne "" && $lead_slow != $advance_slow} {
    set chosen $earliest
  }
  if {$chosen eq ""} {
    lappend report [list kept [format "SRAM clock tap %-58s none: no buffered tree net early enough" [[lindex $iterms 0] getName /]]]
    continue
  }

  set leaf [$block findNet $leaf_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $chosen
  }
  # A leaf buffer left without loads goes
  set loads [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads == 0 && [llength [$leaf getBTerms]] == 0} {
    set leaf_driver [driver_iterm $leaf]
    if {$leaf_driver ne ""} {
      set leaf_buffer [$leaf_driver getInst]
      foreach iterm [$leaf_buffer getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $leaf_buffer
    }
    odb::dbNet_destroy $leaf
  }
  # The tap buffer stands at the pin of the chosen net nearest the macro,
  # so that the long way to the macro hangs on the buffer, not on the net
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best 1e30
  foreach iterm [$chosen getITerms] {
    if {[lsearch -exact $iterms $iterm] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set tap_x $x
      set tap_y $y
    }
  }
  set sta_pins [lmap iterm $iterms {sta_pin $iterm}]
  set cell [insert_buffer -buffer_cell $::env(SRAM_CLOCK_TAP_CELL) -load_pins $sta_pins \
              -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
              -buffer_name sram_clock_tap -net_name sram_clock_tap]
  incr tapped

  # A tap far from its macro gets a repeater at the row point nearest the
  # macro's clock pins, since a pin that faces a channel without rows
  # would otherwise be driven from the far side of the macro, and more
  # repeaters on the straight line to that one, the nearest first
  set distance [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($dbu)}]
  if {$::env(SRAM_CLOCK_TAP_SPAN) > 0 && $distance > $::env(SRAM_CLOCK_TAP_SPAN)} {
    set tap_net [[[$block findInst [get_full_name $cell]] findITerm X] getNet]
    lassign [nearest_row_point $pin_x $pin_y] last_x last_y
    insert_buffer -net [get_nets [$tap_net getName]] -buffer_cell $::env(SRAM_CLOCK_REPEATER_CELL) \
      -location [list [expr {$last_x / double($dbu)}] [expr {$last_y / double($dbu)}]] \
      -buffer_name sram_clock_repeater -net_name sram_clock_repeater
    incr repeaters
    set remaining [expr {(abs($last_x - $tap_x) + abs($last_y - $tap_y)) / double($dbu)}]
    set pieces [expr {max(1, int(ceil($remaining / $::env(SRAM_CLOCK_TAP_SPAN))))}]
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      set fraction [expr {double($piece) / $pieces}]
      set x [expr {($tap_x + $fraction * ($last_x - $tap_x)) / double($dbu)}]
      set y [expr {($tap_y + $fraction * ($last_y - $tap_y)) / double($dbu)}]
      insert_buffer -net [get_nets [$tap_net getName]] -buffer_cell $::env(SRAM_CLOCK_REPEATER_CELL) \
        -location [list $x $y] -buffer_name sram_clock_repeater -net_name sram_clock_repeater
      incr repeaters
    }
  }
  lappend report [list tapped $iterms $pin_slow $level [$chosen getName]]
}
estimate_parasitics -placement

foreach entry $report {
  if {[lindex $entry 0] eq "kept"} {
    puts [lindex $entry 1]
    continue
  }
  lassign $entry kind iterms before_slow level net
  set pin [sta_pin [lindex $iterms 0]]
  puts [format "SRAM clock tap %-58s %2d levels up: slow %.3f -> %.3f ns (registers' mean %.3f)" \
          [[lindex $iterms 0] getName /] [expr {$level + 1}] $before_slow [corner_arrival $pin slow] $register_slow]
}
puts [format "SRAM clock schedule: %d of %d macro clock nets tapped higher up the tree; registers' mean arrival at slow %.3f ns before, %.3f ns after" \
        $tapped [dict size $leaf_pins] $register_slow [mean_clock_arrival clk slow]]
if {$::env(SRAM_CLOCK_TAP_SPAN) > 0} {
  puts [format "SRAM clock schedule: %d repeaters on taps farther than %.0f um from their macro" $repeaters $::env(SRAM_CLOCK_TAP_SPAN)]
}
