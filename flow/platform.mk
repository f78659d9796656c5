PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LIBRARIES
VT_FLAVOURS := RVT LVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib.gz)) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# LEF
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# Cells without a scan twin, the smallest drives and spare clock gates stay out of
# synthesis. Instantiated clock gates are kept. The full adder cell is slow at SS and
# made the reduction trees miss the clock after placement.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* FAx1*

export PLATFORM_DIR LIB_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
