read_db $::env(VIEW_DB)

# Every layer that the block uses is closed over the whole die, so the chip routes only TopMetal2 across it
# and reaches the supply pins from above.
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) [[ord::get_db_block] getName].lef]
