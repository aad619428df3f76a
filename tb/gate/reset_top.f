// Four-state reset of the routed top with its four slices.
-f tb/gate/cells.f
${GATESIM_TOP_NETLIST}
${GATESIM_SLICE_NETLIST}
tb/gate/reset_tb.sv
