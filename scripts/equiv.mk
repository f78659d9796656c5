EQUIV_BUILD := build/equiv
EQUIV_FLOW = $(or $(BUILD),build/flow)
EQUIV_STAGE ?= $(or $(PLACED),9_repair)
# EQUIV_STAGE=routed takes each level's last stage.
equiv_stage = $(if $(filter routed,$(EQUIV_STAGE)),$(ROUTED_$(1)),$(EQUIV_STAGE))
EQUIV_RTL_gemm_tile = $(TILE_RTL)
EQUIV_RTL_gemm_unit = $(UNIT_RTL)
EQUIV_BOXES_gemm_unit := gemm_tile
EQUIV_CLOCKS_gemm_tile := clk
EQUIV_CLOCKS_gemm_unit := clk pclk
EQUIV_CONSTANTS := scan_en=0
EQUIV_CASE := $(EQUIV_BUILD)/cases/gemm_tile_and_or

# The proofs read what the flow has built and never start a flow stage, so run them
# after the stage they judge. A missing netlist, database or stage folder fails.
.PHONY: equiv equiv-tile equiv-top equiv-case

equiv: equiv-tile equiv-top

# INPUTS
# $(call equiv_inputs,LEVEL,FOLDER)
# The stitched scan chain drives scan_out, which the RTL ties low, so the port is taken
# off both the reference and a copy of the netlist. The boxes keep their pins, which
# the synthesis stages need to serve as hints.
# The checker wants its inputs one folder below the folder it runs in.
define equiv_inputs
$(if $(and $(value reference),$(value prove)),,$(error the reference and prove macros of tools/tools.mk are missing))
$(if $(strip $(EQUIV_RTL_$(1))),,$(error no RTL file list for $(1)))
rm -rf $(2)
mkdir -p $(2)/in
$(if $(filter 1_synth,$(call equiv_stage,$(1))),cp $(EQUIV_FLOW)/$(1)/1_synth/$(1).v $(2)/stage.v \
  || { echo "FAIL equiv $(1) $(call equiv_stage,$(1)): no synthesized netlist"; exit 1; },\
  EQUIV_DB=$(EQUIV_FLOW)/$(1)/$(call equiv_stage,$(1)).odb EQUIV_NETLIST=$(2)/stage.v \
  $(call equiv_layout,scripts/equiv_netlist.tcl,$(2)/netlist.log) \
  || { tail -5 $(2)/netlist.log; echo "FAIL equiv $(1) $(call equiv_stage,$(1)): no netlist written"; exit 1; })
python3 scripts/drop_ports.py $(2)/stage.v $(2)/in/netlist.v --module $(1) --port scan_out > /dev/null \
  || { echo "FAIL equiv $(1) $(call equiv_stage,$(1)): scan_out not taken off the netlist"; exit 1; }
$(call reference,$(1),$(2)/in/reference.v,$(EQUIV_RTL_$(1)),$(EQUIV_BOXES_$(1))) > $(2)/reference.log 2>&1 \
  || { tail -10 $(2)/reference.log; echo "FAIL equiv $(1): no reference written"; exit 1; }
cp -r $(EQUIV_FLOW)/$(1)/1_synth/stages $(2)/in/stages || { echo "FAIL equiv $(1): no synthesis stages"; exit 1; }
$(call equiv_job,$(2),$(1),$(EQUIV_CLOCKS_$(1)),$(EQUIV_CONSTANTS))
endef

# PROOFS
equiv-tile:
	@$(call equiv_inputs,gemm_tile,$(EQUIV_BUILD)/gemm_tile/$(call equiv_stage,gemm_tile))
	@$(call equiv_prove,$(EQUIV_BUILD)/gemm_tile/$(call equiv_stage,gemm_tile),equiv gemm_tile $(call equiv_stage,gemm_tile))

equiv-top:
	@$(call equiv_inputs,gemm_unit,$(EQUIV_BUILD)/gemm_unit/$(call equiv_stage,gemm_unit))
	@$(call equiv_prove,$(EQUIV_BUILD)/gemm_unit/$(call equiv_stage,gemm_unit),equiv gemm_unit $(call equiv_stage,gemm_unit))

# FAILING CASE
# The tile netlist with one AND gate of a T1 sum bit made an OR must be found unequal.
# No answer or a refused job does not count, since that says nothing of the fault.
equiv-case:
	@$(call equiv_inputs,gemm_tile,$(EQUIV_CASE))
	@mv $(EQUIV_CASE)/in/netlist.v $(EQUIV_CASE)/clean.v
	@python3 tests/cases/equiv_and_or.py $(EQUIV_CASE)/clean.v $(EQUIV_CASE)/in/netlist.v
	@$(call equiv_prove,$(EQUIV_CASE),equiv gemm_tile_and_or) > $(EQUIV_CASE)/verdict.txt; \
	cat $(EQUIV_CASE)/verdict.txt; \
	grep -q "^FAIL equiv gemm_tile_and_or: not equivalent" $(EQUIV_CASE)/verdict.txt \
	  || { echo "FAIL equiv_case: the proof did not find the planted fault"; exit 1; }
	@echo "PASS equiv_case: the proof fails on the AND made an OR"
