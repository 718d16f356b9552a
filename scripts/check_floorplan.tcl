# ---------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin and scan targets of the placed design
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]

setting CHECK_STAGE            4_place
setting CHECK_BASE_STAGE       3_pdn
setting UTILIZATION_TARGET     52.0
setting UTILIZATION_TOLERANCE  0.5
setting UTILIZATION_LIMIT      56.0
setting MIN_HALO               20.0
setting MIN_CHANNEL            40.0
setting MAX_DIE_AREA           7.0
setting MAX_SCAN_LINK          100.0
setting SCAN_SYNCHRONIZER      {^u_[a-z_]*reset[a-z_]*\.stages\[}
setting TIE_LOW_CELL           sg13g2_tielo

# An ECO layout names its start layout's final DEF or database in
# START_LAYOUT. Its utilization is then the start's grid-stage cell area,
# plus the cells that the ECO added and less those that it removed. An ECO
# on an ECO layout lists every start from the first one on, because only
# the first has a grid stage. Each later start then adds its own parts.
setting START_LAYOUT           ""

# CHECK_CORRUPT damages the loaded copy, so that the check is seen to fail:
# rotate_macro turns one macro by 90 degrees, unstitch_flop takes one flop
# off its chain and ties its scan input low, unstitch_spare does the same
# to a used spare flop, and add_area adds unplaced cells until the
# utilization is one point over its limit (ECO layouts only).
setting CHECK_CORRUPT          ""

# Targets that signoff/pending lists as open: a miss of one is printed as
# OPEN and fails nothing, and a listed target that is met fails, so that
# its row is removed
setting CHECK_OPEN             ""

set misses 0
set opens  0
proc verdict {pass name detail} {
  global misses opens
  set open [expr {$name in $::env(CHECK_OPEN)}]
  if {$pass && !$open} {
    puts [format "PASS  %-22s %s" $name $detail]
  } elseif {$pass} {
    puts [format "MISS  %-22s %s, met but listed as open in signoff/pending" $name $detail]
    incr misses
  } elseif {$open} {
    puts [format "OPEN  %-22s %s, listed in signoff/pending" $name $detail]
    incr opens
  } else {
    puts [format "MISS  %-22s %s" $name $detail]
    incr misses
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set stage_def $::env(RESULTS_DIR)/$::env(CHECK_STAGE)/$::env(DESIGN_NAME).def
set base_def  $::env(RESULTS_DIR)/$::env(CHECK_BASE_STAGE)/$::env(DESIGN_NAME).def
set inputs    [list $stage_def $base_def]

# The start layout's database is read from the DEF written beside it
if {$::env(START_LAYOUT) ne ""} {
  set start_defs [lmap layout $::env(START_LAYOUT) {string cat [file rootname $layout] .def}]
  set start_def  [lindex $start_defs end]
  set base_def   [file dirname [file dirname [lindex $start_defs 0]]]/$::env(CHECK_BASE_STAGE)/$::env(DESIGN_NAME).def
  set inputs     [concat [list $stage_def] $start_defs [list $base_def]]
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "MISS  input                  $path does not exist"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $stage_def

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$::env(CHECK_CORRUPT) eq "rotate_macro"} {
  set victim [lindex $macros 0]
  $victim setPlacementStatus PLACED
  $victim setOrient R90
  puts "note  corrupt copy           [plain_name $victim] turned to R90"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio      [expr {$die_width / $die_height}]
set die_area   [expr {$die_width * $die_height / 1e6}]
verdict [expr {$ratio >= 1.2 && $ratio <= 1.4}] outline_ratio \
  [format "%.2f x %.2f um, %.3f:1, long edge south" $die_width $die_height $ratio]
verdict [expr {$die_area < $::env(MAX_DIE_AREA)}] outline_area \
  [format "%.3f mm2 against under %.1f mm2" $die_area $::env(MAX_DIE_AREA)]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Cell area of the netlist before the tree and repair, read from the
# components of the grid stage, over the rows that remain around the macros
# and their halos. Fill, decap, tap and antenna cells are left out.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set master_area [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isCore] && ![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      dict set master_area [$master getName] \
        [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}

# Masters of a DEF's components, by instance name without escapes
proc component_masters {path} {
  set masters [dict create]
  set handle [open $path]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set masters [string map {\\ {}} $name] $master
    }
  }
  close $handle
  return $masters
}

proc masters_area {masters} {
  set area 0.0
  dict for {name master} $masters {
    if {[dict exists $::master_area $master]} {
      set area [expr {$area + [dict get $::master_area $master]}]
    }
  }
  return $area
}

proc block_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [plain_name $inst] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells added and removed between two sets of components, as area and
# count. A cell whose master changed counts as removed and added.
proc eco_parts {before after} {
  global master_area
  set added {}
  dict for {name master} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      dict set added $name $master
    }
  }
  set removed {}
  dict for {name master} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $master} {
      dict set removed $name $master
    }
  }
  set counted {}
  foreach part [list $added $removed] {
    set cells [llength [lmap master [dict values $part] {expr {[dict exists $master_area $master] ? 1 : [continue]}}]]
    lappend counted [masters_area $part] $cells
  }
  return $counted
}

set cell_area [masters_area [component_masters $base_def]]

if {$::env(START_LAYOUT) ne ""} {
  set start_masters [component_masters [lindex $start_defs 0]]
  set start_area    $cell_area

  # Earlier ECOs, each against its own start
  foreach later_def [lrange $start_defs 1 end] {
    set later_masters [component_masters $later_def]
    lassign [eco_parts $start_masters $later_masters] added_area added_cells removed_area removed_cells
    set start_area [expr {$start_area + $added_area - $removed_area}]
    puts [format "note  earlier ECO            %s, added %.0f um2 in %d cells, removed %.0f um2 in %d cells" \
      $later_def $added_area $added_cells $removed_area $removed_cells]
    set start_masters $later_masters
  }

  puts [format "note  start layout           %s, grid stage %s" $start_def $base_def]
  puts [format "note  start utilization      %.2f%% (%.0f um2 of cells in %.0f um2 of rows)" \
    [expr {100.0 * $start_area / $row_area}] $start_area $row_area]

  lassign [eco_parts $start_masters [block_masters]] added_area added_cells removed_area removed_cells

  if {$::env(CHECK_CORRUPT) eq "add_area"} {
    set dummy  sg13g2_buf_16
    set excess [expr {($::env(UTILIZATION_LIMIT) + 1.0) / 100.0 * $row_area \
                      - ($start_area + $added_area - $removed_area)}]
    set count  [expr {max(1, int(ceil($excess / [dict get $master_area $dummy])))}]
    for {set i 0} {$i < $count} {incr i} {
      odb::dbInst_create $block [$db findMaster $dummy] check_dummy_$i
    }
    puts "note  corrupt copy           $count unplaced $dummy cells added"
    lassign [eco_parts $start_masters [block_masters]] added_area added_cells removed_area removed_cells
  }

  set cell_area [expr {$start_area + $added_area - $removed_area}]
  puts [format "note  utilization parts      start %.0f um2, added %.0f um2 in %d cells, removed %.0f um2 in %d cells" \
    $start_area $added_area $added_cells $removed_area $removed_cells]
} elseif {$::env(CHECK_CORRUPT) eq "add_area"} {
  puts "MISS  corrupt copy           add_area needs START_LAYOUT"
  incr misses
}

set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {abs($utilization - $::env(UTILIZATION_TARGET)) <= $::env(UTILIZATION_TOLERANCE)}] utilization \
  [format "%.2f%% (%.0f um2 of cells in %.0f um2 of rows) against %.1f%% +- %.1f" \
    $utilization $cell_area $row_area $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE)]
verdict [expr {$utilization <= $::env(UTILIZATION_LIMIT)}] utilization_limit \
  [format "%.2f%% against at most %.1f%%" $utilization $::env(UTILIZATION_LIMIT)]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set halo $::env(MACRO_PLACE_HALO)
verdict [expr {$halo >= $::env(MIN_HALO)}] halo_setting \
  "MACRO_PLACE_HALO $halo um against at least $::env(MIN_HALO) um"
verdict [expr {[llength $macros] == 22}] macro_count "[llength $macros] macros against 22"

set bad_orient {}
set outside {}
set off_grid {}
set south_band {}
set grid [$db getTech]
set manufacturing_grid [$grid getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[plain_name $inst] [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [plain_name $inst]
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid != 0 || $y % $manufacturing_grid != 0} {
    lappend off_grid [plain_name $inst]
  }
  if {[microns [expr {[$box yMin] - [$core yMin]}]] < $::env(MACRO_SOUTH_BAND)} {
    lappend south_band [plain_name $inst]
  }
}
verdict [expr {[llength $bad_orient] == 0}] macro_orientation \
  [expr {[llength $bad_orient] ? [join $bad_orient {, }] : "all R0 or MX"}]
verdict [expr {[llength $outside] == 0}] macro_inside_core \
  [expr {[llength $outside] ? [join $outside {, }] : "all inside the core"}]
verdict [expr {[llength $off_grid] == 0}] macro_grid \
  [expr {[llength $off_grid] ? [join $off_grid {, }] : "all on the manufacturing grid"}]
verdict [expr {[llength $south_band] == 0}] south_keepout \
  [expr {[llength $south_band] ? [join $south_band {, }] : "no macro in the $::env(MACRO_SOUTH_BAND) um south band"}]

# Channels between macros and halos around them
set narrow {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [microns [expr {max($gap_x, $gap_y)}]]
    if {$gap < $::env(MIN_CHANNEL)} {
      lappend narrow [format "%s / %s %.1f um" [plain_name [lindex $macros $i]] [plain_name [lindex $macros $j]] $gap]
    }
  }
}
verdict [expr {[llength $narrow] == 0}] macro_channels \
  [expr {[llength $narrow] ? [join [lrange $narrow 0 4] {, }] : "every gap at least $::env(MIN_CHANNEL) um"}]

set halo_dbu [expr {int(round($halo * [$block getDbUnitsPerMicron]))}]
set keepouts [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
       [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}]
set in_halo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  set x0 [$cell xMin]
  set y0 [$cell yMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      lappend in_halo [plain_name $inst]
      break
    }
  }
}
verdict [expr {[llength $in_halo] == 0}] macro_halos \
  [expr {[llength $in_halo] ? "[llength $in_halo] cells, first [lindex $in_halo 0]" : "no cell within $halo um of a macro"}]

# The data pins lie on the bottom edge, so rows must lie beyond the halo of
# that edge: below an R0 macro, above an MX one.
set blind {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set low  [expr {[$box yMax] + $halo_dbu}]
  } else {
    set low  [expr {[$box yMin] - $halo_dbu - 20 * [$block getDbUnitsPerMicron]}]
  }
  set high [expr {$low + 20 * [$block getDbUnitsPerMicron]}]
  set covered 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] > $low && [$rbox yMin] < $high} {
      set overlap [expr {min([$rbox xMax], [$box xMax]) - max([$rbox xMin], [$box xMin])}]
      if {$overlap > $covered} {
        set covered $overlap
      }
    }
  }
  if {$covered < 0.5 * [$box getDX]} {
    lappend blind [plain_name $inst]
  }
}
verdict [expr {[llength $blind] == 0}] macro_pin_edges \
  [expr {[llength $blind] ? [join $blind {, }] : "every data-pin edge faces cell rows"}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc interleave {name lanes width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend bits "$name\[[expr {$lane * $width + $bit}]\]"
    }
  }
  return $bits
}
set south_order [concat sample_valid sample_sync [interleave sample_data 4 8] \
  result_valid [bus result_tag 0 8] [interleave result_data 4 32]]

set signal_layers {Metal2 Metal3 Metal4 Metal5}
set wrong_side {}
set wrong_layer {}
set south_seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend wrong_layer "$name $layer"
      }
      set on_south [expr {[$box yMin] == [$die yMin]}]
      set on_west  [expr {[$box xMin] == [$die xMin]}]
      if {$name in $south_order} {
        if {!$on_south} {
          lappend wrong_side "$name not south"
        }
        lappend south_seen [list [$box xMin] $name]
      } elseif {!$on_west} {
        lappend wrong_side "$name not west"
      }
    }
  }
}
set south_found [lmap entry [lsort -integer -index 0 $south_seen] {lindex $entry 1}]
verdict [expr {[llength $wrong_side] == 0}] pin_sides \
  [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] {, }] : "sample and result south, the rest west"}]
verdict [expr {[llength $wrong_layer] == 0}] pin_layers \
  [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] {, }] : "all on Metal2 to Metal5"}]
verdict [expr {$south_found eq $south_order}] south_order \
  [expr {$south_found eq $south_order ? "[llength $south_order] pins in the neighbour's order" : "order differs from the neighbour's"}]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set scan_masters [lmap {plain scan} $scan_twins {set scan}]
set plain_masters [lmap {plain scan} $scan_twins {set plain}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a net back through buffers and inverters to a port or a flop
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
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Follows a clock pin back through buffers, inverters and clock gates
proc clock_root {iterm} {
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
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set pin [lindex $inputs 0]
    }
    set net [$pin getNet]
  }
  return ""
}

proc tied_low {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$iterm getNet]]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::env(TIE_LOW_CELL)}]
}

proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# A spare flop as laid has every input tied low and no load, and is
# counted apart from the chains. Once taken, it is a functional flop and
# belongs on a chain.
proc spare_flop {inst} {
  if {![string match spare_* [plain_name $inst]] || ![unloaded $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![tied_low $iterm]} {
      return 0
    }
  }
  return 1
}

proc used_spare_flop {inst} {
  return [expr {[string match spare_* [plain_name $inst]] && ![spare_flop $inst]}]
}

if {$::env(CHECK_CORRUPT) in {unstitch_flop unstitch_spare}} {
  set scan_source [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![spare_flop $inst]} {
      set source [source_of [[$inst findITerm SCD] getNet]]
      if {[lindex $source 0] eq "flop"} {
        dict set scan_source [[lindex $source 1] getId] $inst
      }
    }
  }

  # A used spare flop at the end of its chain has no successor to rewire
  set victim ""
  foreach inst [$block getInsts] {
    if {$::env(CHECK_CORRUPT) eq "unstitch_spare"} {
      if {[[$inst getMaster] getName] in $scan_masters && [used_spare_flop $inst]} {
        set victim $inst
        break
      }
    } elseif {[dict exists $scan_source [$inst getId]] && [lindex [source_of [[$inst findITerm SCD] getNet]] 0] eq "flop"} {
      set victim $inst
      break
    }
  }
  set kind [expr {$::env(CHECK_CORRUPT) eq "unstitch_spare" ? "used spare flop" : "flop"}]
  if {$victim eq ""} {
    puts "MISS  corrupt copy           no $kind to take off a chain, so the copy cannot be made"
    exit 1
  }
  puts "note  corrupt copy           $kind [plain_name $victim] off its chain, its SCD tied low"
  set source_net [[$victim findITerm SCD] getNet]
  if {[dict exists $scan_source [$victim getId]]} {
    set successor [dict get $scan_source [$victim getId]]
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect $source_net
  }
  [$victim findITerm SCD] disconnect
  set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_LOW_CELL)] check_unstitch_tie]
  set low [odb::dbNet_create $block check_unstitch_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  [$victim findITerm SCD] connect $low
}

set flops {}
set plain_flops {}
set spare_flops {}
set used_spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    if {[spare_flop $inst]} {
      lappend spare_flops $inst
    } else {
      lappend flops $inst
      incr used_spares [used_spare_flop $inst]
    }
  } elseif {$master in $plain_masters} {
    lappend plain_flops [plain_name $inst]
  }
}
verdict [expr {[llength $plain_flops] == 0}] scan_flops \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]" : "[llength $flops] scan flops ($used_spares used spares) and [llength $spare_flops] spares, none plain"}]

# Successor of each chain element, found from each SCD back to its source
set next [dict create]
set bad_enable 0
set bad_source {}
foreach inst $flops {
  set source [source_of [[$inst findITerm SCD] getNet]]
  switch [lindex $source 0] {
    port    {set key [lindex $source 1]}
    flop    {set key [[lindex $source 1] getId]}
    default {lappend bad_source [plain_name $inst]; continue}
  }
  if {[dict exists $next $key]} {
    lappend bad_source "[plain_name $inst] shares a source"
  }
  dict set next $key $inst
  if {[source_of [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
    incr bad_enable
  }
}
verdict [expr {[llength $bad_source] == 0}] scan_inputs \
  [expr {[llength $bad_source] ? [join [lrange $bad_source 0 4] {, }] : "every SCD fed by one flop or scan_in"}]
verdict [expr {$bad_enable == 0}] scan_enable \
  [expr {$bad_enable ? "$bad_enable SCE pins not on scan_en" : "every SCE on scan_en"}]

set chained 0
set link_length 0.0
set links 0
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set key "scan_in\[$chain\]"
  set members {}
  while {[dict exists $next $key] && [llength $members] <= [llength $flops]} {
    set inst [dict get $next $key]
    lappend members $inst
    set key [$inst getId]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tail [source_of [$out_port getNet]]
  if {[llength $members] == 0} {
    lappend chain_faults "chain $chain is empty"
    continue
  }
  if {[lindex $tail 0] ne "flop" || [lindex $tail 1] ne [lindex $members end]} {
    lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
  }
  set roots [lsort -unique [lmap inst $members {clock_root [$inst findITerm CLK]}]]
  if {[llength $roots] != 1 || [lindex $roots 0] eq ""} {
    lappend chain_faults "chain $chain clocks: $roots"
  }
  if {[regexp $::env(SCAN_SYNCHRONIZER) [plain_name [lindex $members end]]]} {
    lappend chain_faults "chain $chain ends on [plain_name [lindex $members end]]"
  }
  for {set i 0} {$i < [llength $members]} {incr i} {
    set name [plain_name [lindex $members $i]]
    if {[regexp "($::env(SCAN_SYNCHRONIZER))0\\]" $name -> prefix]} {
      set following [plain_name [lindex $members [expr {$i + 1}]]]
      if {[string first "${prefix}1\]" $following] != 0} {
        lappend chain_faults "chain $chain splits the stages of $name"
      }
    }
  }
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [[lindex $members [expr {$i - 1}]] getLocation] x0 y0
    lassign [[lindex $members $i] getLocation] x1 y1
    set link_length [expr {$link_length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    incr links
  }
  incr chained [llength $members]
  lappend chain_lengths "[llength $members]/[lindex $roots 0]"
}
if {$chained != [llength $flops]} {
  lappend chain_faults "[expr {[llength $flops] - $chained}] flops in no chain"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {; }] : "$::env(SCAN_CHAINS) chains: [join $chain_lengths { }]"}]

set mean_link [expr {$links ? $link_length / $links : 0.0}]
verdict [expr {$links > 0 && $mean_link <= $::env(MAX_SCAN_LINK)}] scan_order \
  [format "mean link %.1f um between neighbours in a chain, against at most %.0f um" $mean_link $::env(MAX_SCAN_LINK)]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

verdict [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] routing_layers \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Routed signal wires are held to Metal5 by the sign-off routing check
set top_shapes 0
set top_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      switch [$layer getName] {
        TopMetal2 {incr top_shapes}
        TopMetal1 {incr top_supply}
      }
    }
  }
}
verdict [expr {$top_shapes == 0 && $top_supply > 0}] supply_layers \
  "$top_supply supply shapes on TopMetal1, $top_shapes on TopMetal2"
verdict [expr {$::env(TOP_SUPPLY_LAYER) eq "TopMetal1"}] supply_pins \
  "block supply pins on $::env(TOP_SUPPLY_LAYER)"

if {$misses > 0} {
  puts "floorplan check: $misses targets missed"
} elseif {$opens > 0} {
  puts "floorplan check: all targets met but $opens listed as open"
} else {
  puts "floorplan check: all targets met"
}
exit [expr {$misses == 0 ? 0 : 1}]
