# ---------------------------------------------------------------------------
# picture_eco.tcl    Routed layout with an ECO's nets highlighted
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

setting PICTURE_WIDTH 1600
setting PICTURE_NETS  {flag_eco_* u_ctrl.stream_flagged*}

set stage_path $::env(RESULTS_DIR)/final/$::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $stage_path.def

# Cells and macros dimmed to their outlines; the ECO's nets in the first
# highlight colour
proc draw_picture {path} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*"                     visible false
  gui::set_display_controls "Layers/*"              visible true
  gui::set_display_controls "Instances/*"           visible true
  gui::set_display_controls "Instances/Physical/*"  visible false
  gui::set_display_controls "Nets/*"                visible false
  gui::set_display_controls "Misc/Scale bar"        visible true
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 0
  }
  save_image -width $::env(PICTURE_WIDTH) $path
}

set picture $::env(RESULTS_DIR)/final/$::env(DESIGN_NAME)_eco.png
gui::show "draw_picture $picture" false
if {![file exists $picture]} {
  error "no picture written"
}
