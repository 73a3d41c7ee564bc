set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(TOP_FINAL)/pmon.odb
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pmon.lef
