// Scan shift of the routed slice.
+incdir+${GATESIM_DIR}/slice
-f tb/gate/cells.f
${GATESIM_SLICE_NETLIST}
tb/gate/scan_shift_tb.sv
