LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# STANDARD CELLS
# LVT comes first, so it gives the flops and clock buffers. SLVT is there
# for late paths.
VT_KINDS := LVT SLVT
corner_libs = $(foreach vt,$(VT_KINDS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

# MACROS
# Typical views only, rebuilt without their power tables.
MACROS := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34
KIT_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
VIEW_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)

# CELLS KEPT OUT
# Scan replaces every flop by its SDFH twin after the floorplan, so flops
# without a twin stay out, and so do the scan flops themselves.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN*
DONT_USE := $(LAYOUT_DONT_USE) SDF*
