// Scan shift of the routed top with its four slices.
+define+SCAN_TOP
+incdir+${GATESIM_DIR}/top
-f tb/gate/cells.f
${GATESIM_TOP_NETLIST}
${GATESIM_SLICE_NETLIST}
tb/gate/scan_shift_tb.sv
