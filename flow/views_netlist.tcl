# MPATX netlist views

read_db $::env(STAGE_IN)
set out_dir $::env(VIEWS_DIR)

# Write the netlist for timing, and the one with supply pins for power and LVS
write_verilog $out_dir/mpatx.v
write_verilog -include_pwr_gnd $out_dir/mpatx_pg.v
puts "views: wrote $out_dir/mpatx.v and $out_dir/mpatx_pg.v"
