# Before the steps that place and repair setup: as before any repair, and no delay cells.
# The cell list frees the HB delay cells for hold repair, and the placer's and the setup
# repair's buffering took them as plain buffers on paths that miss setup.
source [file join [file dirname [info script]] stage_pre.tcl]
set_dont_use {HB*}
