# ASAP7 settings shared by both levels

KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(KIT_LEF_DIR)/fakeram_256x128.lef

# Threshold flavours
# LVT comes first, so it gives the taps, ties and the layout flow's own
# buffers. RVT and SLVT are offered for area and for the late paths; the SLVT
# share is held to the specification's 32% of cells.
VT_FLAVOURS := LVT RVT SLVT

# Standard-cell Liberty of one corner (SS, TT or FF), in every flavour
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The SRAM comes last, since the first library sets the units
SLOW_LIBS := $(call kit_libs,SS) $(SRAM_LIB)

KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(SRAM_LEF)

TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW  := TIELOx1_ASAP7_75t_L L

# Barred cells
# The kit's fractional sizes crowd the pins. DFFHQx4 and DFFLQx4 have Q
# outputs and no scan twin, so the scan swap could not take them. Scan flops
# are barred only in synthesis, because the swap after the floorplan brings
# them in and repair must be free to size them.
KIT_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE  := $(KIT_DONT_USE) SDF*
LAYOUT_DONT_USE := $(KIT_DONT_USE)
