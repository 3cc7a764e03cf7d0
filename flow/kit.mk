# ASAP7 libraries and cell choices

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

VTS = LVT RVT SLVT
lib_set = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS = $(call lib_set,SS)
FAST_LIBS = $(call lib_set,FF)
TYPICAL_LIBS = $(call lib_set,TT)

MACROS      = fakeram7_128x64 fakeram7_64x256
MACRO_LIBS  = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS  = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

TECH_LEF  = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops without a scan twin, negative-edge and asynchronous flops, scan flops (swapped in later), tiny drives
DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*
