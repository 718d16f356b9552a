# ---------------------------------------------------------------------------
# recover.tcl    Layout settings of release 1.2
# ---------------------------------------------------------------------------

# Read by config.tcl when FLOW_SETTINGS_FILE names this file (eco/recover.mk).
# Each setting is explained where the script that reads it defines it; the
# figures that chose them are in the run records of release 1.2. As in
# config.tcl, an environment variable of the same name takes precedence.

proc release_setting {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

# Clock tree: leaf buffers may be a buf_2, where the slew aim allows it
release_setting CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clocks tapped higher up the tree (sram_clock.tcl), 0.40 ns ahead of
# the registers at the fast corner; the read registers then need no late clock
release_setting SRAM_CLOCK_TAPS 1
release_setting SRAM_CLOCK_ADVANCE 0.40
release_setting LATE_READ_CLOCK 0

# Scan chains in the order of the clock tree (scan_restitch.tcl)
release_setting SCAN_RESTITCH 1

# Reset trees: buf_16 above the leaves and as repeaters, and the kept set
# walked again once the repeaters stand
release_setting RESET_TREE_CELLS {sg13g2_buf_8 sg13g2_buf_16}
release_setting RESET_REPEATER_CELL sg13g2_buf_16
release_setting RESET_KEEP_WALK 1

# Hold repair margins from the drift measured between the stages of run
# recover_01: endpoints within 0.15 ns of a miss lost at most 0.041 ns from
# the clock tree stage to global routes and 0.027 ns from global routes to
# extraction (1% of them more than 0.021 ns). The ECO repairs on extracted
# wires, which equal sign-off's, with 0.01 ns, and runs rounds until hold
# is met.
release_setting HOLD_SLACK_MARGIN 0.03
release_setting ECO_HOLD_MARGIN 0.01
release_setting ECO_HOLD_TARGET 0.0

# Post-route power recovery on the extracted wires, down to a setup slack
# of 0.15 ns at slow; the release keeps at least 0.10 ns
release_setting POWER_RECOVERY 50
release_setting POWER_SETUP_FLOOR 0.15

# Reset drivers: every buffer of a kept reset net with a load beyond 150 um
# is a buf_16
release_setting RESET_STRONG_SPAN 150

# Far loads of a kept reset net get a buf_16 of their own beyond 250 um
release_setting RESET_SPLIT_SPAN 250

# Kept reset nets whose routed path to the farthest load is over 700 um get
# buf_16 repeaters along that path in the ECO (reset_route.tcl). In run
# signoff_05 the router's estimate flagged nets routed over 1,122 and
# 1,896 um and none under 1,100 um; the limit keeps every piece well below.
release_setting RESET_ROUTE_LIMIT 700

# Drivers of nets over a slew or capacitance limit on the extracted wires
# are upsized in the ECO, and its rounds end only when none is left
release_setting ECO_ELECTRICAL 1

# Clock nets with pins over 0.19 ns have their driver upsized first, and
# the ECO runs up to four rounds until no clock pin is over it
release_setting CLOCK_EDGE_UPSIZE 1
release_setting ECO_ROUNDS 4
