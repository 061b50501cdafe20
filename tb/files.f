tb/grillet_model.sv
tb/grillet_scene.sv
tb/grillet_tb.sv
