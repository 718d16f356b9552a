# ---------------------------------------------------------------------------
# spol_150.tcl    Layout settings of the 150 MHz grade
# ---------------------------------------------------------------------------

# Read by config.tcl when FLOW_SETTINGS_FILE names this file
# (eco/spol_150.mk). The grade starts from the settings of release 1.2
# (recover.tcl), read at the end, since the first value given to a
# setting stands; those the grade changes come first, each with its reason.
# As in config.tcl, an environment variable of the same name takes
# precedence.

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Reset synchronizers at the centroid of their loads: from the west edge the
# core reset's recovery paths missed 6.666 ns by 0.42 ns at global route
setting RESET_ROOT_AT_LOADS 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The 512-word reads need 7.09 to 7.24 ns at slow and do not fit 6.666 ns.
# Their macros are tapped from the tree net that leaves each about 1.0 ns
# ahead of the registers' mean at slow, counting 0.12 ns for each buf_16
# repeater that the way to the macro needs at one every 450 um, the last
# at the row point nearest its clock pins. A lead of 1.5 ns took nets so
# high up that the repeaters crossed macro stacks and broke the clock-edge
# limit (run grade_trial_01).
setting SRAM_CLOCK_LEAD_512 1.0
setting SRAM_CLOCK_TAP_SPAN 450
setting SRAM_CLOCK_TAP_CELL sg13g2_buf_16

# Their read registers take the rest of the offset: the late-clock chain
# of release 1.0 (buf_1 and buf_2), grown by up to three buffers until the
# register clocks 1.3 ns after its macro. The paths from the read registers
# give up that time.
setting LATE_READ_CLOCK 1
setting LATE_CLOCK_GAP 1.3

# ---------------------------------------------------------------------------
# Release 1.2
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] recover.tcl]
