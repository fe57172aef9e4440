read_db $::env(VIEW_DB)

# The tile routes on M1 to M6, so those layers are closed over its whole area and the top
# routes over it on M7.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
