set result_dir $::env(ECO_RESULT)
read_db $result_dir/5_eco.odb
write_def $result_dir/result.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $result_dir/result.v
