# ---------------------------------------------------------------------------
# metal_eco.tcl    Reset nets rewired on a released routed database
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
read_db $::env(METAL_ECO_SOURCE)

set ::clock_tree_built 1
read_layout_constraints
set_kit_parasitics {slow fast}
read_spef -corner slow $::env(METAL_ECO_SPEF_SLOW)
read_spef -corner fast $::env(METAL_ECO_SPEF_FAST)

set eco_dir [stage_dir metal_eco]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Reset-tree nets
# ---------------------------------------------------------------------------

# Every net that reaches an asynchronous reset pin directly or through
# buffers, from the pins up to the first driver that is not a buffer
setting RESET_WIRE_LENGTH 150
setting RESET_WIRE_LAYERS Metal3-Metal5
setting RESET_SPACING     3
setting RESET_WIDTH       1

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set reset_nets [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      dict set reset_nets [$net getName] $net
      break
    }
  }
}
set frontier [dict values $reset_nets]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set upper [$input getNet]
    if {$upper ne "NULL" && ![dict exists $reset_nets [$upper getName]]} {
      dict set reset_nets [$upper getName] $upper
      lappend next $upper
    }
  }
  set frontier $next
}

# Routed length of each net from its wire's shapes
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

set long_nets {}
dict for {name net} $reset_nets {
  if {[wire_length $net] > $::env(RESET_WIRE_LENGTH)} {
    lappend long_nets $net
  }
}
puts "metal eco: [dict size $reset_nets] reset-tree nets, [llength $long_nets] longer than $::env(RESET_WIRE_LENGTH) um"

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------

# The long reset nets keep off Metal1 and Metal2, where they ran beside the
# cells' pins over hundreds of microns, and keep RESET_SPACING times the
# spacing to every other wire. The other nets keep their wires unless the
# router must move them to make room.
create_ndr -name reset_spacing -spacing "Metal2:Metal5 *$::env(RESET_SPACING)" \
  -width "Metal2:Metal5 *$::env(RESET_WIDTH)"

set_routing_layers -signal $::env(RESET_WIRE_LAYERS)
global_route -start_incremental
set rewired {}
foreach net $long_nets {
  assign_ndr -ndr reset_spacing -net [$net getName]
  odb::dbWire_destroy [$net getWire]
  lappend rewired [$net getName]
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set channel [open $eco_dir/rewired_nets.txt w]
puts $channel [join [lsort $rewired] \n]
close $channel

# Metal1 is left out too: its long runs beside the cells' pins had the most
# resistance and the most neighbours of all the reset wires
setting RESET_BOTTOM_LAYER Metal2
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $::env(RESET_BOTTOM_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
puts "metal eco: $antenna_nets nets over the antenna ratio"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

check_placement -verbose -report_file_name $eco_dir/placement.rpt
drt::check_drc -output_file $eco_dir/drc_final.rpt

set final_dir [stage_dir final]
write_db      $final_dir/$::env(DESIGN_NAME).odb
write_def     $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_sdc     $final_dir/$::env(DESIGN_NAME).sdc
