# ============================================================================
# keep.tcl : a stage that passes its database on unchanged
# ============================================================================

# The top has no threshold swaps after routing: its routed database becomes
# the finish stage's input as it is.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]

read_db [stage_db $::env(STAGE_FROM)]
save_stage $::env(STAGE_TO)
