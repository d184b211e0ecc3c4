# ASAP7 views shared by both levels. Use: include flow/common/asap7.mk, then
# $(call kit_libs,SS|TT|FF,VTS) gives the standard-cell Liberty of those Vt flavours.

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

# Vt flavours: RVT first, so taps, ties and fillers are RVT, and LVT and SLVT serve
# where timing needs them
KIT_VTS := R L SL

kit_libs = $(foreach vt,$(2), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM macros (typical view only)
KIT_SRAM_64X256_LIB := $(KIT_LIB_DIR)/fakeram7_64x256.lib
KIT_SRAM_64X256_LEF := $(KIT_LEF_DIR)/fakeram7_64x256.lef
KIT_SRAM_2048X39_LIB := $(KIT_LIB_DIR)/fakeram7_2048x39.lib
KIT_SRAM_2048X39_LEF := $(KIT_LEF_DIR)/fakeram7_2048x39.lef

# Cells barred from synthesis. Flops are kept to DFFHQNx1, whose scan twin SDFHx1 is
# swapped in after the floorplan; the small xp cells are barred as in the platform.
# Clock gates are only instantiated, never inferred, so they need no entry.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRH* DHL* DLL* SDF*

# Cells barred from layout: the platform's list without SDFH, ICG and the HB hold
# buffers, and no plain flops or latches
LAYOUT_DONT_USE := *x1p*_ASAP7* \
  A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp* \
  DFF* DHL* DLL* SDFL*
