tb/xbar_ref_model.sv
tb/xbar_cu_driver.sv
tb/xbar_l2_model.sv
tb/saumur_xbar_tb.sv
