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

# Macro clock pins by the leaf net that reaches them
set leaf_pins [dict create]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend leaf_pins [[$iterm getNet] getName] $iterm
    }
  }
}

set tapped 0
set report {}
dict for {leaf_name iterms} $leaf_pins {
  set pin_slow [corner_arrival [sta_pin [lindex $iterms 0]] slow]
  set target [expr {$register_slow - $advance_slow}]
  if {$pin_slow <= $target} {
    lappend report [list kept [format "SRAM clock tap %-58s none: %.3f ns at slow is early enough" [[lindex $iterms 0] getName /] $pin_slow]]
    continue
  }

  # Up the tree through buffers until a net whose driver's output arrives
  # early enough to leave room for the tap buffer and its wire, taken as a
  # tenth of the advance
  set net [$block findNet $leaf_name]
  set chosen ""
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
    if {$loads < $::env(CTS_CLUSTER_SIZE) && [corner_arrival [sta_pin $upper_driver] slow] <= $target - 0.1 * $advance_slow} {
      set chosen $net
      break
    }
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
