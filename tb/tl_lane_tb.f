rtl/tl_pkg.sv
model/tl_lane_model.sv
sim/asap7_cells.v
-y rtl
+libext+.sv
tb/tl_lane_tb.sv
