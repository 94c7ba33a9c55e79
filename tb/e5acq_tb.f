-y rtl
-y tb/models
+libext+.v
-v tb/cells/sky130_fd_sc_hd__sdlclkp.v
tb/e5acq_tb.sv
