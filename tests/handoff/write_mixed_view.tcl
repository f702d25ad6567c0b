# A timing view written against the rule, in a session that holds the slower corner too: VIEW_CORNERS names the
# corners loaded, the last one the view's.
set corners $::env(VIEW_CORNERS)
set corner [lindex $corners end]
define_corners {*}$corners
foreach loaded $corners {
  foreach lib $::env(LIB_FILES_$loaded) {
    read_liberty -corner $loaded $lib
  }
}

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach loaded $corners {
  read_spef -corner $loaded $::env(SPEF_$loaded)
}

set library [[ord::get_db_block] getName]_$::env(VIEW_MODE)_$corner
write_timing_model -scene $corner -library_name $library $::env(VIEW_FILE)
