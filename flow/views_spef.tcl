# MPATX parasitics views

source flow/setup.tcl
set out_dir $::env(VIEWS_DIR)
read_db $::env(STAGE_IN)

# Extract the routed wires with the rules of the routed repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write one file a corner. The rules hold a single process model, so the
# three files carry the same wires and differ only in name.
foreach corner {slow typical fast} {
  write_spef $out_dir/mpatx_$corner.spef
  puts "views: wrote $out_dir/mpatx_$corner.spef"
}
