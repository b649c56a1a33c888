rtl/tl_pkg.sv
sim/asap7_cells.v
-y rtl
+libext+.sv
tb/tl_egress_tb.sv
