HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES_gemm_tile := func shift
HANDOFF_MODES_gemm_unit := func mbist shift
HANDOFF_SIGNOFF ?= build/signoff/gemm_unit
VIEW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)

.PHONY: handoff handoff-tile handoff-top check-views check-views-cases report-port-timing

# HAND-OFF VIEWS
# Each corner and each mode is written in a session of its own from the level's final
# database, and each session keeps its log. The views are a release step and stay out of CI.
# $(call handoff_session,LEVEL,LOG_NAME,ENVIRONMENT)
define handoff_session
$(3) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_STAGE=$(ROUTED_$(1)) $(call pnr_stage,$(1),handoff)
cp $(BUILD)/$(1)/handoff.log $(HANDOFF)/$(1)/logs/$(2).log

endef

define handoff_level
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)/logs
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),$(corner),FLOW_CORNER=$(corner)))
$(foreach mode,$(HANDOFF_MODES_$(1)),$(call handoff_session,$(1),sdc_$(mode),FLOW_CORNER=slow HANDOFF_MODE=$(mode)))
cp $(BUILD)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).gds
endef

handoff-tile: $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).odb $(BUILD)/gemm_tile/gemm_tile.gds
	$(call handoff_level,gemm_tile)

handoff-top: $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).odb $(BUILD)/gemm_unit/gemm_unit.gds
	$(call handoff_level,gemm_unit)

handoff: handoff-tile handoff-top
	$(MAKE) check-views

# VIEW CHECK
# $(call check_views,LEVEL,VIEW_FOLDER,MORE_OPTIONS)
define check_views
python3 scripts/check_views.py $(1) --views $(2) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES_$(1))" \
  --design designs/$(1).json --allow signoff/$(1).toml $(foreach lib,$(VIEW_LIBS),--lib $(lib)) $(3)
endef

check-views:
	$(call check_views,gemm_tile,$(HANDOFF)/gemm_tile,--def $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).def --setup flow/gemm_tile/setup.tcl)
	$(call check_views,gemm_unit,$(HANDOFF)/gemm_unit,--def $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).def --setup flow/gemm_unit/setup.tcl)

# The check must fail on each bad view among the test cases and pass on the good set.
# Each case is the good set with one file replaced or left out, or a corner without views.
VIEW_CASES := build/checks/view_cases
# $(call view_case,NAME,VIEW_FILE,CASE_FILE,CORNERS,EXPECTED_FAILURE)
define view_case
rm -rf $(VIEW_CASES)/$(1) && cp -r $(VIEW_CASES)/good $(VIEW_CASES)/$(1)
$(if $(2),$(if $(3),cp $(3) $(VIEW_CASES)/$(1)/$(2),rm $(VIEW_CASES)/$(1)/$(2)))
! $(call view_case_check,$(1),$(4)) > $(VIEW_CASES)/$(1).log
grep -q '^FAIL  $(5)' $(VIEW_CASES)/$(1).log && grep '^FAIL' $(VIEW_CASES)/$(1).log

endef
view_case_check = python3 scripts/check_views.py gemm_tile --views $(VIEW_CASES)/$(1) --corners "$(2)" --modes func \
  --design designs/gemm_tile.json --allow signoff/gemm_tile.toml --ports tests/cases/views_ports.txt \
  --def tests/cases/views_die.def --setup flow/gemm_tile/setup.tcl

check-views-cases:
	rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES) && cp -r tests/cases/views_good $(VIEW_CASES)/good
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.create_cell("gemm_tile"); \
	  layout.write("$(VIEW_CASES)/good/gemm_tile.gds")'
	$(call view_case_check,good,slow) > $(VIEW_CASES)/good.log || { cat $(VIEW_CASES)/good.log; exit 1; }
	$(call view_case,size,gemm_tile.lef,tests/cases/views_bad_size.lef,slow,LEF size)
	$(call view_case,edge,gemm_tile.lef,tests/cases/views_bad_edge.lef,slow,LEF pins lie on their planned edges)
	$(call view_case,layer,gemm_tile.lef,tests/cases/views_bad_layer.lef,slow,LEF pins lie on their planned edges)
	$(call view_case,arc,gemm_tile_slow.lib,tests/cases/views_bad_arc.lib,slow,gemm_tile_slow.lib has arcs)
	$(call view_case,port,gemm_tile_slow.lib,tests/cases/views_bad_port.lib,slow,gemm_tile_slow.lib has the)
	$(call view_case,netlist,gemm_tile.v,tests/cases/views_bad_ports.v,slow,gemm_tile.v ports are the RTL)
	$(call view_case,obstruction,gemm_tile.lef,tests/cases/views_bad_obstruction.lef,slow,LEF blocks M1 to M5)
	$(call view_case,straps,gemm_tile.lef,tests/cases/views_bad_straps.lef,slow,LEF supply pins are the)
	$(call view_case,net,gemm_tile_slow.spef,tests/cases/views_bad_net.spef,slow,gemm_tile_slow.spef names)
	$(call view_case,unwired,gemm_tile_slow.spef,tests/cases/views_missing_net.spef,slow,gemm_tile_slow.spef names)
	$(call view_case,missing,gemm_tile_slow.spef,,slow,the check could not run)
	$(call view_case,corner,,,slow fast,the check could not run)
	! python3 scripts/port_timing.py --lib tests/cases/views_good/gemm_tile_slow.lib --signoff tests/cases \
	  > $(VIEW_CASES)/port_timing.log
	grep '^FAIL  port_timing could not run' $(VIEW_CASES)/port_timing.log
	! python3 scripts/port_timing.py --lib tests/cases/views_good/gemm_tile_slow.lib \
	  --signoff tests/cases/port_timing_derate > $(VIEW_CASES)/port_timing_derate.log
	grep '^FAIL  port_timing could not run: no path through the reference register' $(VIEW_CASES)/port_timing_derate.log

# PORT TIMING AGAINST SIGN-OFF
# The top's Liberty at each corner against the port paths of the top's last sign-off run, a
# report with no limit.
report-port-timing:
	python3 scripts/port_timing.py --lib $(HANDOFF)/gemm_unit/gemm_unit_slow.lib --signoff $(HANDOFF_SIGNOFF) \
	  --corner SS | tee $(HANDOFF)/gemm_unit/port_timing_SS.txt
	python3 scripts/port_timing.py --lib $(HANDOFF)/gemm_unit/gemm_unit_fast.lib --signoff $(HANDOFF_SIGNOFF) \
	  --corner FF | tee $(HANDOFF)/gemm_unit/port_timing_FF.txt
