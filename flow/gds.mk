# GDS
PYTHON_EXE ?= python3
GDS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LIBRARIES := $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds))
GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The platform ships no layout for the SRAMs, so they stay empty cells that sign-off
# takes as black boxes. Any other cell without a layout stops the stream.
GDS_BLACK_BOXES := fakeram*

# $(call stream_gds,LEVEL,MORE_LEFS,MORE_GDS)
define stream_gds
$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/$(1)/$(ROUTED_$(1)).def --top $(1) --lyt $(GDS_LYT) \
  $(foreach lef,$(GDS_LEFS) $(2),--lef $(lef)) $(foreach gds,$(GDS_LIBRARIES) $(3),--gds $(gds)) \
  $(foreach box,$(GDS_BLACK_BOXES),--black-box '$(box)') --out $(BUILD)/$(1)/$(1).gds \
  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
endef

$(BUILD)/gemm_tile/gds.hash: $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).hash FORCE
	$(call stamp,$(BUILD)/gemm_tile/$(ROUTED_gemm_tile).hash scripts/stream_gds.py flow/gds.mk flow/platform.mk,$(GDS_LIBRARIES) $(GDS_BLACK_BOXES))

$(BUILD)/gemm_tile/gemm_tile.gds: $(BUILD)/gemm_tile/gds.hash $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).odb
	$(call stream_gds,gemm_tile)

$(BUILD)/gemm_unit/gds.hash: $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).hash $(BUILD)/gemm_tile/gds.hash FORCE
	$(call stamp,$(BUILD)/gemm_unit/$(ROUTED_gemm_unit).hash $(BUILD)/gemm_tile/gds.hash scripts/stream_gds.py flow/gds.mk flow/platform.mk,$(GDS_LIBRARIES) $(GDS_BLACK_BOXES))

$(BUILD)/gemm_unit/gemm_unit.gds: $(BUILD)/gemm_unit/gds.hash $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).odb $(BUILD)/gemm_tile/gemm_tile.gds
	$(call stream_gds,gemm_unit,$(BUILD)/gemm_tile/views/gemm_tile.lef,$(BUILD)/gemm_tile/gemm_tile.gds)

.PHONY: gds-tile gds-top
gds-tile: $(BUILD)/gemm_tile/gemm_tile.gds
gds-top: $(BUILD)/gemm_unit/gemm_unit.gds
