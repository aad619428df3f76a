// Cell models of the routed netlists: the kit's where they lie, the
// project's clock gate and memories, and the wrappers that
// scripts/scan_chains.py writes at run time.
${GATESIM_KIT}/asap7sc7p5t_AO_RVT_TT_201020.v
${GATESIM_KIT}/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${GATESIM_KIT}/asap7sc7p5t_OA_RVT_TT_201020.v
${GATESIM_KIT}/asap7sc7p5t_SEQ_RVT_TT_220101.v
${GATESIM_KIT}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
models/ICGx1_ASAP7_75t_L.v
models/fakeram_256x64.v
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
models/fakeram7_256x34.v
${GATESIM_DIR}/cells.v
