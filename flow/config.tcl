# ---------------------------------------------------------------------------
# config.tcl    Kit paths and layout settings of spol
# ---------------------------------------------------------------------------

# Every setting below takes the value of an environment variable of the same
# name when one is set, so that make can override it.
proc setting {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
  return $::env($name)
}

# A release's own settings stand in FLOW_SETTINGS_FILE, a file of lines
# 'set ::env(NAME) value' read ahead of the defaults below (release 1.2:
# flow/recover.tcl). Without it the flow is that of releases 1.0 and 1.1.
if {[info exists ::env(FLOW_SETTINGS_FILE)] && $::env(FLOW_SETTINGS_FILE) ne ""} {
  source $::env(FLOW_SETTINGS_FILE)
}

# ---------------------------------------------------------------------------
# Design and folders
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir    $project_dir/flow

setting DESIGN_NAME         spol
setting RESULTS_DIR         $project_dir/build/spol
setting SYNTH_NETLIST_FILES $::env(RESULTS_DIR)/1_synth/spol.v
setting SDC_FILE            $project_dir/constraints/spol_func.sdc
setting NUM_CORES           4

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

# Sign-off reads the kit through the flow platform's technology and cell
# views, and an SRAM from the platform where it keeps a copy. The layout uses
# the same LEF files, because the platform names its via rules differently
# from the kit's own technology LEF and a DEF carries those names.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The platform's copy of the 512x64 Liberty gives the read data pins a
# max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a
# limit that no wire meets, and repair then buffers the read nets. The kit's
# copy is the same but for 0.064 pF there, so Liberty comes from the kit.
proc kit_view {kind name} {
  set dirs [list $::platform_dir $::sram_dir]
  if {$kind eq "lib"} {
    set dirs [lreverse $dirs]
  }
  foreach dir $dirs {
    if {[file exists $dir/$kind/$name]} {
      return $dir/$kind/$name
    }
  }
  error "no $kind view $name in the platform or the kit"
}

setting TECH_LEF $platform_dir/lef/sg13g2_tech.lef
setting SC_LEF   $platform_dir/lef/sg13g2_stdcell.lef
setting ADDITIONAL_LEFS [lmap master $macro_masters {kit_view lef $master.lef}]

setting SLOW_LIB_FILES [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters {kit_view lib ${master}_slow_1p08V_125C.lib}]]
setting FAST_LIB_FILES [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $macro_masters {kit_view lib ${master}_fast_1p32V_m55C.lib}]]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

setting PLACE_SITE     CoreSite
setting DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
setting FILL_CELLS     {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
setting TIE_CELLS      {sg13g2_tiehi sg13g2_tielo}

# Scan twins of the kit's flip-flops (plain master, scan master)
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. Metal1 carries cell pins and rails only,
# so the router starts on Metal2. TopMetal2 belongs to the chip.
setting MIN_ROUTING_LAYER  Metal2
setting MAX_ROUTING_LAYER  Metal5
setting IO_PLACER_H        Metal3
setting IO_PLACER_V        Metal4
setting TOP_SUPPLY_LAYER   TopMetal1

# Wire values at the typical corner, fitted by scripts/fit_layer_rc.py to
# the extracted nets of runs layout_r5 and rfi_layout_r0 (kohm/um, pF/um and
# kohm a cut). The platform's own values put 2 ohm on a cut where the
# extraction puts 20, and Metal5 at 60% of its capacitance.
set layer_resistance {
  Metal1 6.90e-04
  Metal2 4.33e-04
  Metal3 4.41e-04
  Metal4 4.38e-04
  Metal5 4.42e-04
}
set layer_capacitance {
  Metal1 0.97e-04
  Metal2 1.36e-04
  Metal3 1.63e-04
  Metal4 1.30e-04
  Metal5 1.37e-04
}
set via_resistance {
  Via1    2.0e-02
  Via2    2.0e-02
  Via3    2.0e-02
  Via4    2.0e-02
  TopVia1 4.0e-03
}

# Sign-off extracts once and scales the capacitance by corner, with the
# resistance as extracted. Estimates and extraction here do the same.
set corner_capacitance {
  slow 1.12
  typ  1.00
  fast 0.88
}
setting RCX_RULES $platform_dir/rcx_patterns.rules

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on every layer
set track_pitch {
  Metal1    {0.0  0.48 0.0  0.42}
  Metal2    {0.0  0.48 0.0  0.42}
  Metal3    {0.0  0.48 0.0  0.42}
  Metal4    {0.0  0.48 0.0  0.42}
  Metal5    {0.0  0.48 0.0  0.42}
  TopMetal1 {1.64 2.28 1.64 2.28}
  TopMetal2 {2.0  4.0  2.0  4.0}
}

# Routing capacity kept back for pin access, Metal2 most
set layer_adjustment {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# ---------------------------------------------------------------------------
# Floorplan, placement and timing
# ---------------------------------------------------------------------------

setting MACRO_PLACE_HALO       40
setting MACRO_SOUTH_BAND       300
setting SCAN_CHAINS            16
setting PLACE_DENSITY          0.60
setting GPL_TIMING_DRIVEN      0
setting GPL_ROUTABILITY_DRIVEN 1
setting SLEW_MARGIN            60
setting CAP_MARGIN             20
setting SETUP_SLACK_MARGIN     0.1
setting HOLD_SLACK_MARGIN      0.1
setting NOISE_NET_LENGTH       150
setting MAX_WIRE_LENGTH        600

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

proc stage_dir {name} {
  set dir $::env(RESULTS_DIR)/$name
  file mkdir $dir
  return $dir
}

proc read_kit_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Estimated wire values for each corner named, or for the one default
# corner of a session that reads the slow views alone
proc set_kit_parasitics {{corners {}}} {
  set scaled [expr {[llength $corners] == 0 ? {slow} : $corners}]
  foreach corner $scaled {
    set where [expr {[llength $corners] == 0 ? {} : [list -corner $corner]}]
    set scale [dict get $::corner_capacitance $corner]
    foreach {layer value} $::layer_resistance {
      set capacitance [expr {[dict get $::layer_capacitance $layer] * $scale}]
      set_layer_rc {*}$where -layer $layer -resistance $value -capacitance $capacitance
    }
    foreach {via value} $::via_resistance {
      set_layer_rc {*}$where -via $via -resistance $value
    }
    set_wire_rc {*}$where -signal -layers "Metal2 Metal3 Metal4"
    set_wire_rc {*}$where -clock  -layers "Metal4 Metal5"
  }
}

# Copy of an extracted SPEF for one corner: the capacitance unit carries
# the corner's scale, as in sign-off's own files
proc write_corner_spef {raw path corner} {
  set scale  [dict get $::corner_capacitance $corner]
  set source [open $raw]
  set copy   [open $path w]
  fconfigure $source -translation binary
  fconfigure $copy   -translation binary
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $copy "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $copy $line
  }
  if {!$found} {
    error "no *C_UNIT line in $raw"
  }
  fcopy $source $copy
  close $source
  close $copy
}

# Extraction of the routed wires, read as one scaled SPEF a corner
proc extract_corner_parasitics {dir corners} {
  set raw $dir/$::env(DESIGN_NAME)_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $raw
  foreach corner $corners {
    set path $dir/$::env(DESIGN_NAME)_$corner.spef
    write_corner_spef $raw $path $corner
    read_spef -corner $corner $path
  }
  file delete $raw
}

# Worst slack at each endpoint: setup at the slow corner and hold at the
# fast one, for the comparison with sign-off's own figures
proc write_endpoint_slacks {dir} {
  report_checks -path_delay max -corner slow -format end -digits 4 -group_path_count 100000 \
    -endpoint_path_count 1 > $dir/endpoints_setup.rpt
  report_checks -path_delay min -corner fast -format end -digits 4 -group_path_count 100000 \
    -endpoint_path_count 1 > $dir/endpoints_hold.rpt
}

proc make_kit_tracks {} {
  foreach {layer grid} $::track_pitch {
    lassign $grid x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}

# Layout constraints. scan_en stays free, so that shift paths are repaired
# with the functional ones. test_mode is held low: it only selects the reset
# bypass, whose shift-mode paths have 30 ns, and left free it would put the
# reset trees under the 4.6 ns bound of rst_n and a 3 ns port budget.
proc read_layout_constraints {} {
  set ::free_test_inputs 1
  read_sdc $::env(SDC_FILE)
  set_case_analysis 0 [get_ports test_mode]
}

# Functional figures as at sign-off, with scan_en and test_mode held low by
# case analysis, for each corner named. Paths go to files in dir.
proc report_functional {dir corners} {
  set ::free_test_inputs 0
  read_sdc $::env(SDC_FILE)
  foreach name $corners {
    puts [format "functional %-4s setup %7.3f ns (TNS %9.3f), hold %7.3f ns (TNS %9.3f)" $name \
            [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
            [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/functional_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/functional_hold.rpt
  report_check_types -recovery -removal -violators > $dir/functional_async.rpt
}

# Reads the database of an earlier stage with the views and constraints
proc open_stage {name} {
  read_kit_views
  read_db $::env(RESULTS_DIR)/$name/$::env(DESIGN_NAME).odb
  read_layout_constraints
  set_kit_parasitics
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Writes the database of a stage and a DEF of it for pictures and early checks
proc save_stage {name} {
  set dir [stage_dir $name]
  write_db  $dir/$::env(DESIGN_NAME).odb
  write_def $dir/$::env(DESIGN_NAME).def
}

set_thread_count $::env(NUM_CORES)
