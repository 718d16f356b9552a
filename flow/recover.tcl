# ---------------------------------------------------------------------------
# recover.tcl    Layout settings of release 1.2
# ---------------------------------------------------------------------------

# Read by config.tcl when FLOW_SETTINGS_FILE names this file (eco/recover.mk).
# Each setting is explained where the script that reads it defines it; the
# figures that chose them are in the run records of release 1.2.

# Clock tree: leaf buffers may be a buf_2, where the slew aim allows it
set ::env(CTS_BUF_LIST) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clocks tapped higher up the tree (sram_clock.tcl), 0.40 ns ahead of
# the registers at the fast corner; the read registers then need no late clock
set ::env(SRAM_CLOCK_TAPS)    1
set ::env(SRAM_CLOCK_ADVANCE) 0.40
set ::env(LATE_READ_CLOCK)    0

# Scan chains in the order of the clock tree (scan_restitch.tcl)
set ::env(SCAN_RESTITCH) 1

# Reset trees: buf_16 above the leaves and as repeaters, and the kept set
# walked again once the repeaters stand
set ::env(RESET_TREE_CELLS)    {sg13g2_buf_8 sg13g2_buf_16}
set ::env(RESET_REPEATER_CELL) sg13g2_buf_16
set ::env(RESET_KEEP_WALK)     1

# Hold repair margins from the drift measured between the stages of run
# recover_01: endpoints within 0.15 ns of a miss lost at most 0.041 ns from
# the clock tree stage to global routes and 0.027 ns from global routes to
# extraction (1% of them more than 0.021 ns). The ECO repairs on extracted
# wires, which equal sign-off's, with 0.01 ns, and runs rounds until hold
# is met.
set ::env(HOLD_SLACK_MARGIN) 0.03
set ::env(ECO_HOLD_MARGIN)   0.01
set ::env(ECO_HOLD_TARGET)   0.0

# Post-route power recovery on the extracted wires, down to a setup slack
# of 0.15 ns at slow; the release keeps at least 0.10 ns
set ::env(POWER_RECOVERY)    50
set ::env(POWER_SETUP_FLOOR) 0.15
