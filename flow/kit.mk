# ASAP7 VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
RAM_LEF  := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_32x46.lef
RAM_LIB  := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_32x46.lib

# The register files have no layout, so the stream leaves them empty.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS := fakeregfile_.*

# Slow corner for synthesis and placement, fast corner for hold views.
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# RVT first: it gives the flops and the tie cells.
SYNTH_VT := RVT LVT
PLACE_VT := RVT LVT SLVT
SLOW_LIBS := $(call cell_libs,SS,$(PLACE_VT))
FAST_LIBS := $(call cell_libs,FF,$(PLACE_VT))
TYPICAL_LIBS := $(call cell_libs,TT,$(PLACE_VT))
SYNTH_LIBS := $(call cell_libs,SS,$(SYNTH_VT))

# Small cells are barred as in the platform, for routability. DFFHQx4 and the
# falling-edge and set/reset flops have no scan twin. Scan flops come in after
# synthesis, and clock gates only where the RTL places them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# SLVT is kept for the clock tree and the timing ECO, which need its headroom
# under the specification's 25%; placement repair takes LVT and RVT only.
PLACE_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
