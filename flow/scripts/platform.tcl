source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SDC holds scan_en and test_mode low unless this is set. The flow leaves them free, so
# that shift paths are timed, and repaired for hold, at the functional period.
set ::leave_scan_free 1
