# ---------------------------------------------------------------------------
# dev_layout.tcl    Spares rewired by hand on a release 1.4 layout
# ---------------------------------------------------------------------------

# The copy stands in for a metal-only ECO until the release 1.5 layouts
# exist. One spare group implements a sticky bit: its flop joins the
# shortest clk chain beside its nearest member, and a nor2 and an inverter
# form D = Q | set. The group's second inverter takes over the loads of the
# nearest start inverter, which is then left unloaded. Nets are connected
# only, without wires, so the copy serves the checks and nothing else.

read_db $::env(FLAG_DEV_START)/final/spol.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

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

# Follows a net back through buffers to a port or a scan flop
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      return [list flop $inst]
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Spares and start cells are marked do-not-touch, and keep the mark
proc move_pin {inst pin net} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $touch
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set next [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [plain_name $inst]]} {
    continue
  }
  set source [source_of [[$inst findITerm SCD] getNet]]
  switch [lindex $source 0] {
    port {dict set next [lindex $source 1] $inst}
    flop {dict set next [[lindex $source 1] getId] $inst}
  }
}

# The s_axi_aclk chain holds under 200 flops and is passed over, so the
# shortest of the clk chains is taken
set shortest ""
for {set chain 0} {$chain < 16} {incr chain} {
  set members {}
  set key "scan_in\[$chain\]"
  while {[dict exists $next $key]} {
    set inst [dict get $next $key]
    lappend members $inst
    set key [$inst getId]
  }
  if {[llength $members] < 200} {
    continue
  }
  if {$shortest eq "" || [llength $members] < [llength $shortest]} {
    set shortest $members
    set shortest_chain $chain
  }
}
puts "dev layout: chain $shortest_chain of [llength $shortest] flops takes the spare flop"

# ---------------------------------------------------------------------------
# Spare group
# ---------------------------------------------------------------------------

# Neighbours whose reset comes from a tie are passed over, so that the
# spare flop takes a reset tree leaf
set candidates {}
foreach member [lrange $shortest 0 end-1] {
  set reset [driver_of [[$member findITerm RESET_B] getNet]]
  if {$reset ne "" && ![string match sg13g2_tie* [[[$reset getInst] getMaster] getName]]} {
    lappend candidates $member
  }
}

set best ""
foreach spare [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop$} [plain_name $spare] -> group]} {
    continue
  }
  foreach member $candidates {
    set gap [distance $spare $member]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $group $member]
    }
  }
}
lassign $best gap group neighbour
set index    [lsearch -exact $shortest $neighbour]
set follower [lindex $shortest [expr {$index + 1}]]
set flop     [$block findInst spare_${group}_flop]
set nor      [$block findInst spare_${group}_nor2_0]
set inverter [$block findInst spare_${group}_inv_0]
set twin     [$block findInst spare_${group}_inv_1]
puts [format "dev layout: group %s, %.1f um from %s" $group $gap [plain_name $neighbour]]

# ---------------------------------------------------------------------------
# Sticky bit
# ---------------------------------------------------------------------------

set state    [odb::dbNet_create $block flag_dev_state]
set cleared  [odb::dbNet_create $block flag_dev_cleared]
set next_bit [odb::dbNet_create $block flag_dev_next]

move_pin $flop CLK     [[$neighbour findITerm CLK] getNet]
move_pin $flop RESET_B [[$neighbour findITerm RESET_B] getNet]
move_pin $flop SCE     [[$neighbour findITerm SCE] getNet]
move_pin $flop SCD     [[$follower findITerm SCD] getNet]
move_pin $follower SCD $state
move_pin $flop Q $state

move_pin $nor A $state
move_pin $nor B [[$neighbour findITerm D] getNet]
move_pin $nor Y $cleared
move_pin $inverter A $cleared
move_pin $inverter Y $next_bit
move_pin $flop D $next_bit

# ---------------------------------------------------------------------------
# Replaced inverter
# ---------------------------------------------------------------------------

set replaced ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || [string match spare_* [plain_name $inst]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [llength [$output getITerms]] < 2} {
    continue
  }
  set gap [distance $inst $twin]
  if {$replaced eq "" || $gap < [lindex $replaced 0]} {
    set replaced [list $gap $inst]
  }
}
set replaced [lindex $replaced 1]
set taken_over [odb::dbNet_create $block flag_dev_inverted]
move_pin $twin A [[$replaced findITerm A] getNet]
move_pin $twin Y $taken_over
foreach iterm [[[$replaced findITerm Y] getNet] getITerms] {
  if {[$iterm getInst] ne $replaced} {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $taken_over
  }
}
puts "dev layout: [plain_name $twin] takes the loads of [plain_name $replaced]"

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

file mkdir $::env(FLAG_DEV_OUT)/final $::env(FLAG_DEV_OUT)/flag_eco
write_db  $::env(FLAG_DEV_OUT)/final/spol.odb
write_def $::env(FLAG_DEV_OUT)/final/spol.def

proc entry {spare master gate place} {
  lassign $place x y
  return [format {    {"spare": "%s", "master": "%s", "gate": "%s", "ideal_um": [%.2f, %.2f]}} \
    [plain_name $spare] $master $gate $x $y]
}
set entries [list \
  [entry $flop sg13g2_sdfrbpq_1 flag_dev_state_reg [centre $neighbour]] \
  [entry $nor sg13g2_nor2_1 flag_dev_clear [centre $flop]] \
  [entry $inverter sg13g2_inv_1 flag_dev_next [centre $flop]] \
  [entry $twin sg13g2_inv_1 [plain_name $replaced] [centre $replaced]]]
set handle [open $::env(FLAG_DEV_OUT)/flag_eco/spares.json w]
puts $handle "{\"taken\": \[\n[join $entries ",\n"]\n  \],"
puts $handle " \"unloaded\": \[\"[plain_name $replaced]\"\]}"
close $handle
