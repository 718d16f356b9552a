# ---------------------------------------------------------------------------
# scan_restitch.tcl    Scan chains in the order of the clock tree
# ---------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, with SCAN_RESTITCH at 1.
#
# The chains of scan_stitch.tcl follow the flops' places, so a link often
# joins flops under different branches of the clock tree. Where the capture
# flop's clock comes later than the launch flop's, the link's short path from
# Q to SCD misses hold and takes a delay cell. Here each clock domain's flops
# are put in the order of a walk down its tree: the flops of one leaf net
# (or clock gate) follow each other, and the leaves of one branch follow
# each other, so that most links join flops on the same leaf. Each domain
# keeps its number of chains, cut into parts of equal length; scan_in and
# scan_out keep their chain numbers.

set synchronizer_pattern {^(u_[a-z_]*reset[a-z_]*\.)stages\[}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repair_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                && ![string match scan_out_buffer_* [$inst getName]]}]
}

# The next scan pin behind a net: an SCD pin or the A pin of a scan_out
# buffer, through the buffers that repair put on the way. The buffers passed
# are collected in ::passed_buffers.
proc next_scan_pin {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
        return [list $iterm $net]
      }
      if {[is_repair_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          dict set ::passed_buffers [$inst getName] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
  return ""
}

# Links from flop to flop through any repair buffers, and how many of them
# join two flops on one clock net
proc link_stats {} {
  set links 0
  set same 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
      continue
    }
    set net [$scd getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_repair_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    incr links
    if {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr same
    }
  }
  return [list $links $same]
}

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------

set before [link_stats]

set passed_buffers [dict create]
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  set head ""
  while 1 {
    set found [next_scan_pin $net]
    if {$found eq ""} {
      error "scan restitch: chain $chain breaks after [llength $flops] flops"
    }
    lassign $found iterm via
    if {$head eq ""} {
      set head $via
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A"} {
      set tail $inst
      break
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan restitch: [plain_name $inst] has no net on Q"
    }
  }
  lappend chains [list $chain $head $tail $flops]
}

# Clock domain of each chain: the port that its first flop's clock comes from
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set domains [dict create]
set scan_flop [dict create]
foreach entry $chains {
  lassign $entry chain head tail flops
  set root [clock_port [[lindex $flops 0] findITerm CLK]]
  if {$root eq ""} {
    error "scan restitch: chain $chain has no clock port"
  }
  dict lappend domains $root $chain
  foreach inst $flops {
    dict set scan_flop [$inst getName] $root
  }
}

# ---------------------------------------------------------------------------
# Order of the tree
# ---------------------------------------------------------------------------

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Greedy walk from a place through items {iterm payload}: nearest first
proc nearest_order {items start} {
  set order {}
  lassign $start x y
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      lassign [location [lindex $item 0]] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    lassign [location [lindex $item 0]] x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# Flops of one domain below a net, depth first; ::cursor is the last place
proc tree_order {net root} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::scan_flop [$inst getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict get $::scan_flop [$inst getName]] eq $root} {
        lappend flops [list $iterm $inst]
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list $iterm [$output getNet]]
      }
    }
  }
  set order {}
  foreach item [nearest_order $flops $::cursor] {
    lappend order [lindex $item 1]
    set ::cursor [location [lindex $item 0]]
  }
  foreach item [nearest_order $children $::cursor] {
    lappend order {*}[tree_order [lindex $item 1] $root]
  }
  return $order
}

proc is_synchronizer {unit} {
  return [regexp $::synchronizer_pattern [plain_name [lindex $unit 0]]]
}

# ---------------------------------------------------------------------------
# Restitch
# ---------------------------------------------------------------------------

set chain_info [dict create]
foreach entry $chains {
  lassign $entry chain head tail flops
  dict set chain_info $chain [list $head $tail [llength $flops]]
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
  }
  [$tail findITerm A] disconnect
}

set report {}
dict for {root chain_numbers} $domains {
  set port_net [[$block findBTerm $root] getNet]
  set ::cursor [location [lindex [$port_net getITerms] 0]]
  set ordered [tree_order $port_net $root]

  # Units: single flops, or the stages of one synchronizer in name order
  set groups [dict create]
  foreach inst $ordered {
    if {[regexp $synchronizer_pattern [plain_name $inst] -> prefix]} {
      dict lappend groups $prefix $inst
    }
  }
  set units {}
  set placed [dict create]
  foreach inst $ordered {
    if {[regexp $synchronizer_pattern [plain_name $inst] -> prefix]} {
      if {![dict exists $placed $prefix]} {
        dict set placed $prefix 1
        lappend units [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [dict get $groups $prefix]]
      }
    } else {
      lappend units [list $inst]
    }
  }
  set total [llength $ordered]
  set expected 0
  foreach chain $chain_numbers {
    incr expected [lindex [dict get $chain_info $chain] 2]
  }
  if {$total != $expected} {
    error "scan restitch: the tree of $root reaches $total of its $expected scan flops"
  }

  # Parts of equal length, one a chain
  set count [llength $chain_numbers]
  set parts {}
  set members {}
  set size 0
  foreach unit $units {
    lappend members $unit
    incr size [llength $unit]
    if {[llength $parts] < $count - 1 && $size >= ([llength $parts] + 1) * $total / double($count)} {
      lappend parts $members
      set members {}
    }
  }
  lappend parts $members

  foreach chain [lsort -integer $chain_numbers] members $parts {
    if {[is_synchronizer [lindex $members end]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set flops [concat {*}$members]
    lassign [dict get $chain_info $chain] head tail
    set previous $head
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_link_[$inst getId]"]
      }
      set previous [$q getNet]
    }
    [$tail findITerm A] connect $previous
    $tail setLocation {*}[[lindex $flops end] getLocation]
    $tail setPlacementStatus PLACED
    lappend report [format "chain %2d  %-12s %5d flops  first %s  last %s" $chain $root [llength $flops] \
                      [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
  }
}

# Repair buffers left on old links with nothing to drive go, and so do link
# nets that drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $passed_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      dict unset passed_buffers $name
      incr removed
      set changed 1
    }
  }
}
set dropped_links 0
foreach net [$block getNets] {
  if {[string match scan_link_* [$net getName]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      incr dropped_links
    }
  }
}

set after [link_stats]
puts [join $report "\n"]
puts "scan restitch: links within one clock net [lindex $before 1] of [lindex $before 0] before, [lindex $after 1] of [lindex $after 0] after"
puts "scan restitch: $removed repair buffers and $dropped_links link nets left idle removed"
