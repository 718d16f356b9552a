# ---------------------------------------------------------------------------
# reset_route.tcl    Repeaters along the routed path of long reset nets
# ---------------------------------------------------------------------------

# Sourced by eco.tcl. A kept reset net whose pins lie on both sides of an
# SRAM is routed round the macro: in run signoff_05 a net of 346 um between
# its pins ran over 1.9 mm, and a repeater put halfway between the driver
# and its loads landed beside the driver, since that point lay inside the
# macro. Here the repeaters go on the routed wire itself: the net's wire is
# read as a graph of its segments, the path to the load farthest along the
# wire is cut into equal pieces no longer than the limit, and each piece
# gets a buf_16 that drives the loads that branch off within it.

# Least wire (um) between a repeater and the driver, the far load or the
# repeater before it
set ::reset_route_gap [setting RESET_ROUTE_GAP 100]

# Routed wire of a net as a graph: nodes are points "x y" in database
# units, edges join the ends of each segment. Layers are left out, since a
# via joins two layers at one point; a point that lies inside a segment
# splits it.
proc reset_route_graph {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points_by_id [dict create]
  set segments {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $points_by_id $junction] ? [dict get $points_by_id $junction] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points_by_id [$decoder getJunctionId] $point
      if {$previous ne "" && $previous ne $point} {
        lappend segments [concat $previous $point]
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder

  set nodes [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set nodes "$x1 $y1" 1
    dict set nodes "$x2 $y2" 1
  }
  foreach point [dict values $points_by_id] {
    dict set nodes $point 1
  }
  set edges [dict create]
  foreach node [dict keys $nodes] {
    dict set edges $node {}
  }
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on [list [list $x1 $y1]]
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {"$x $y" in [list "$x1 $y1" "$x2 $y2"]} {
        continue
      }
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)
          || $y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend on [list $x $y]
      }
    }
    lappend on [list $x2 $y2]
    set on [lsort -unique -command [list reset_route_along $x1 $y1] $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}]]
      set b [lindex $on $i]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges [join $a] [list [join $b] $length]
      dict lappend edges [join $b] [list [join $a] $length]
    }
  }
  return $edges
}

proc reset_route_along {x0 y0 a b} {
  set da [expr {abs([lindex $a 0] - $x0) + abs([lindex $a 1] - $y0)}]
  set db [expr {abs([lindex $b 0] - $x0) + abs([lindex $b 1] - $y0)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

# Point at distance at along a path of nodes, in database units
proc reset_route_point {path distance at} {
  for {set j 1} {$j < [llength $path]} {incr j} {
    set a [lindex $path [expr {$j - 1}]]
    set b [lindex $path $j]
    set da [dict get $distance $a]
    set db [dict get $distance $b]
    if {$db >= $at} {
      set share [expr {$db > $da ? ($at - $da) / double($db - $da) : 0.0}]
      return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                   [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
    }
  }
  return [lindex $path end]
}

# Whether a point lies in a placement row, or within 20 um of one, which
# the legalizer reaches
proc reset_route_in_row {x y} {
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {![info exists ::reset_route_rows]} {
    set ::reset_route_rows {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::reset_route_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $::reset_route_rows {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - $reach && $x <= $x2 + $reach && $y >= $y1 - $reach && $y <= $y2 + $reach} {
      return 1
    }
  }
  return 0
}

proc reset_route_nearest {edges x y} {
  set best ""
  set best_distance 1e30
  foreach node [dict keys $edges] {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Shortest distances along the wire from one node, with each node's
# predecessor. Parts of the wire that no segment joins (a pin reached by a
# patch alone) are joined to the nearest reached node, and counted.
proc reset_route_distances {edges start} {
  set distance [dict create $start 0]
  set previous [dict create]
  set done [dict create]
  set joins 0
  while {[dict size $done] < [dict size $edges]} {
    set node ""
    set best 1e30
    dict for {candidate value} $distance {
      if {![dict exists $done $candidate] && $value < $best} {
        set node $candidate
        set best $value
      }
    }
    if {$node eq ""} {
      # Nothing reachable is left: join the nearest unreached node
      set pair ""
      set pair_length 1e30
      foreach reached [dict keys $done] {
        lassign $reached rx ry
        foreach other [dict keys $edges] {
          if {[dict exists $done $other]} continue
          lassign $other ox oy
          set length [expr {abs($rx - $ox) + abs($ry - $oy)}]
          if {$length < $pair_length} {
            set pair [list $reached $other]
            set pair_length $length
          }
        }
      }
      lassign $pair reached other
      dict lappend edges $reached [list $other $pair_length]
      dict lappend edges $other [list $reached $pair_length]
      dict set distance $other [expr {[dict get $distance $reached] + $pair_length}]
      dict set previous $other $reached
      incr joins
      continue
    }
    dict set done $node 1
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set candidate [expr {$best + $length}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set previous $next $node
      }
    }
  }
  return [list $distance $previous $joins]
}

# Repeaters for one net whose path from the driver to its farthest load is
# longer than limit (um). Returns the number of repeaters that the net
# needs, and puts them in unless plan_only is 1; the caller legalizes and
# routes them.
proc reset_route_repeat {net limit cell {plan_only 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return 0
  }
  set edges [reset_route_graph $net]
  lassign [$driver getAvgXY] found x y
  set start [lindex [reset_route_nearest $edges $x $y] 0]
  lassign [reset_route_distances $edges $start] distance previous joins
  set load_node [dict create]
  set far ""
  set far_distance -1
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set node [lindex [reset_route_nearest $edges $x $y] 0]
    dict set load_node $iterm $node
    if {[dict get $distance $node] > $far_distance} {
      set far $iterm
      set far_distance [dict get $distance $node]
    }
  }
  set length [expr {$far_distance / double($dbu)}]
  set count [expr {int(ceil($length / $limit)) - 1}]
  if {$count < 1} {
    return 0
  }

  # Path from the driver to the farthest load
  set path [list [dict get $load_node $far]]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set on_path [dict create]
  foreach node $path {
    dict set on_path $node 1
  }

  # Cut points, equally spaced along the path. A point with no placement row
  # (between SRAMs with their halos) moves along the path to the nearest
  # point in a row; a cut that ends within RESET_ROUTE_GAP of the driver,
  # the far load or the cut before it is dropped, since no repeater there
  # shortens the wire.
  set gap [expr {$::reset_route_gap * $dbu}]
  set cuts {}
  set last 0
  for {set i 1} {$i <= $count} {incr i} {
    set aim [expr {$far_distance * $i / double($count + 1)}]
    set found ""
    for {set step 0} {$step <= $far_distance} {incr step [expr {5 * $dbu}]} {
      foreach at [list [expr {$aim - $step}] [expr {$aim + $step}]] {
        if {$found ne "" || $at < $last + $gap || $at > $far_distance - $gap} {
          continue
        }
        set point [reset_route_point $path $distance $at]
        if {[reset_route_in_row {*}$point]} {
          set found [list $at {*}$point]
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      lassign $found at x y
      lappend cuts [list $at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set last $at
    }
  }
  set count [llength $cuts]
  if {$count < 1 || $plan_only} {
    return $count
  }

  # Each load goes to the piece in which its branch leaves the path
  set piece_loads [dict create]
  foreach iterm $loads {
    set node [dict get $load_node $iterm]
    while {![dict exists $on_path $node]} {
      set node [dict get $previous $node]
    }
    set branch [dict get $distance $node]
    set piece 0
    foreach cut $cuts {
      if {[lindex $cut 0] <= $branch} {
        incr piece
      }
    }
    dict lappend piece_loads $piece $iterm
  }

  # Repeaters from the far end back to the driver, each driving its own
  # loads and the next repeater
  set rule [$net getNonDefaultRule]
  set touched [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach inst $touched {
    $inst setDoNotTouch 0
  }
  $net setDoNotTouch 0
  set next_input ""
  set repeaters {}
  for {set i $count} {$i >= 1} {incr i -1} {
    set pins {}
    if {[dict exists $piece_loads $i]} {
      foreach iterm [dict get $piece_loads $i] {
        lappend pins [get_pins [string map {\\ {}} [$iterm getName /]]]
      }
    }
    if {$next_input ne ""} {
      lappend pins $next_input
    }
    lassign [lindex $cuts [expr {$i - 1}]] at cx cy
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
                  -buffer_name reset_route -net_name reset_route]
    set inst [$block findInst [get_full_name $buffer]]
    lappend repeaters $inst
    set next_input [get_pins [get_full_name $buffer]/A]
    puts [format "reset route: %s at %.1f um of %.1f um, %s at (%.1f, %.1f) before %d loads" \
            [$net getName] [expr {$at / double($dbu)}] $length [$inst getName] $cx $cy \
            [expr {[dict exists $piece_loads $i] ? [llength [dict get $piece_loads $i]] : 0}]]
  }
  $net setDoNotTouch 1
  foreach inst $touched {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst $repeaters {
    $inst setDoNotTouch 1
    set output [[$inst findITerm X] getNet]
    $output setNonDefaultRule $rule
    $output setDoNotTouch 1
  }
  if {$joins} {
    puts "reset route: [$net getName]: $joins parts of the wire joined to the nearest point"
  }
  return $count
}

# Kept reset nets (held from repair, with a non-default rule) that are not
# clock nets, and whose wire is longer than limit (um)
proc reset_route_long_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
  }
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"
        && ![dict exists $clock_nets [$net getName]]
        && [[$net getWire] getLength] / double($dbu) > $limit} {
      lappend long_nets $net
    }
  }
  return $long_nets
}
