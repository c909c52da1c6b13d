model/collagen_model.sv
tb/collagen_tb.sv
