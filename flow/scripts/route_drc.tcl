source [file join [file dirname [info script]] settings.tcl]

# The router's own check in a session that reads the routed database afresh, as an ECO session
# does. Its markers are what the ECO router's first pass meets.
set_thread_count $thread_count
read_db $::env(DRC_ODB)
drt::check_drc -output_file $::env(DRC_REPORT)
