HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES_gemm_tile := func shift
HANDOFF_MODES_gemm_unit := func mbist shift
HANDOFF_SIGNOFF_gemm_tile ?= build/signoff/gemm_tile
HANDOFF_SIGNOFF_gemm_unit ?= build/signoff/gemm_unit
HANDOFF_RESETS_gemm_unit := rst_n presetn
HANDOFF_EXTRACTION_slow := SS
HANDOFF_EXTRACTION_fast := FF
VIEW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)

.PHONY: handoff handoff-tile handoff-top check-views check-views-cases report-port-timing

# HAND-OFF VIEWS
# The views are timed on the extraction of the level's last sign-off run, which must be a
# run of the routed layout that is handed off. Each corner and mode is written in a
# session of its own from the level's final database, and each session keeps its log.
# The views are a release step and stay out of CI.
# $(call handoff_session,LEVEL,CORNER,MODE)
define handoff_session
FLOW_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_STAGE=$(ROUTED_$(1)) \
  HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_EXTRACTION_$(2)).spef \
  HANDOFF_RESETS="$(HANDOFF_RESETS_$(1))" $(call pnr_stage,$(1),handoff)
cp $(BUILD)/$(1)/handoff.log $(HANDOFF)/$(1)/logs/model_$(3)_$(2).log

endef

# The port paths of sign-off, one corner and mode a session, with the mode's constraints
# written out at the slow corner.
# $(call port_paths,LEVEL,CORNER,MODE)
define port_paths
PORT_LIBS="$(call signoff_order,$($(call uppercase,$(2))_LIBS)) $(MACRO_LIBS) $(HANDOFF_BLOCK_LIBS_$(1)_$(2))" \
  PORT_SIGNOFF=$(HANDOFF_SIGNOFF_$(1)) PORT_ODB=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb \
  PORT_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_EXTRACTION_$(2)).spef \
  PORT_SDC=$(HANDOFF_SIGNOFF_$(1))/timing/$(3)/$(HANDOFF_EXTRACTION_$(2))/effective.sdc \
  PORT_OUT=$(BUILD)/$(1)/handoff_raw/$(1)_$(3)_$(2)_ports.tsv \
  $(if $(filter slow,$(2)),PORT_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(3).sdc) \
  openroad -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/port_paths.tcl \
  > $(HANDOFF)/$(1)/logs/ports_$(3)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/ports_$(3)_$(2).log; exit 1; }

endef
uppercase = $(shell echo $(1) | tr a-z A-Z)
# The cell libraries in the order that sign-off reads them, by threshold and then by name.
signoff_order = $(foreach vt,$(VT_FLAVOURS),$(sort $(foreach lib,$(1),$(if $(findstring _$(vt)_,$(notdir $(lib))),$(lib)))))
HANDOFF_BLOCK_LIBS_gemm_unit_slow := $(BUILD)/gemm_tile/views/gemm_tile_slow.lib
HANDOFF_BLOCK_LIBS_gemm_unit_fast := $(BUILD)/gemm_tile/views/gemm_tile_fast.lib

# The timing model's delay arcs take the late and early derates of the level's constraints,
# its setup and hold the checks measured with the driving cells, its other arcs the wires
# behind their input pins, and every arc a guard. The guard covers what the model's tables
# and timer leave apart from sign-off's timer. Before it, release 1.2's views lay at most
# 0.2 ps on the optimistic side of sign-off in the checks and 0.5 ps in the delay arcs.
HANDOFF_GUARD := 3
# $(call finish_liberty,LEVEL,NAME,CORNER)
define finish_liberty
python3 scripts/finish_liberty.py $(BUILD)/$(1)/handoff_raw/$(2).lib --constraints constraints/$(1)/*.sdc \
  --resets $(BUILD)/$(1)/handoff_raw/$(2)_resets.tsv --wires $(BUILD)/$(1)/handoff_raw/$(1)_$(3)_wires.tsv \
  --checks $(BUILD)/$(1)/handoff_raw/$(2)_checks.tsv --guard $(HANDOFF_GUARD) -o $(HANDOFF)/$(1)/$(2).lib \
  | tee -a $(HANDOFF)/$(1)/logs/liberty.log

endef

define handoff_level
python3 scripts/signoff_inputs.py $(HANDOFF_SIGNOFF_$(1)) $(BUILD)/$(1)/$(ROUTED_$(1)).def $(BUILD)/$(1)/$(1).gds
rm -rf $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff_raw
mkdir -p $(HANDOFF)/$(1)/logs
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(call handoff_session,$(1),$(corner),$(mode))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES_$(1)),$(call port_paths,$(1),$(corner),$(mode))))
$(foreach corner,$(HANDOFF_CORNERS),$(call finish_liberty,$(1),$(1)_$(corner),$(corner))$(call finish_liberty,$(1),$(1)_shift_$(corner),$(corner)))
$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef
)
cp $(BUILD)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).gds
endef

handoff-tile: $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).odb $(BUILD)/gemm_tile/gemm_tile.gds
	$(call handoff_level,gemm_tile)

handoff-top: $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).odb $(BUILD)/gemm_unit/gemm_unit.gds
	$(call handoff_level,gemm_unit)

handoff: handoff-tile handoff-top
	$(MAKE) check-views
	$(MAKE) report-port-timing

# VIEW CHECK
# $(call check_views,LEVEL,VIEW_FOLDER,MORE_OPTIONS)
define check_views
python3 scripts/check_views.py $(1) --views $(2) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES_$(1))" \
  --design designs/$(1).json --allow signoff/$(1).toml $(foreach lib,$(VIEW_LIBS),--lib $(lib)) $(3)
endef

check-views:
	$(call check_views,gemm_tile,$(HANDOFF)/gemm_tile,--shift-models --def $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).def --setup flow/gemm_tile/setup.tcl)
	$(call check_views,gemm_unit,$(HANDOFF)/gemm_unit,--shift-models --def $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).def --setup flow/gemm_unit/setup.tcl)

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
	! python3 scripts/port_timing.py gemm_tile --views $(VIEW_CASES)/good --sessions tests/cases \
	  --signoff tests/cases > $(VIEW_CASES)/port_timing.log
	grep '^FAIL  port_timing func SS could not run' $(VIEW_CASES)/port_timing.log
	! python3 scripts/port_timing.py gemm_tile --views $(VIEW_CASES)/good --sessions tests/cases/views_no_clock_pins \
	  --signoff tests/cases > $(VIEW_CASES)/port_timing_pins.log
	grep '^FAIL  port_timing func SS could not run: no pin arrival of clk' $(VIEW_CASES)/port_timing_pins.log
	! python3 scripts/signoff_inputs.py tests/cases/signoff_run tests/cases/views_die.def > $(VIEW_CASES)/signoff_inputs.log
	grep '^FAIL  signoff_inputs: tests/cases/views_die.def is not the file' $(VIEW_CASES)/signoff_inputs.log

# PORT TIMING AGAINST SIGN-OFF
# Each level's models against the port paths of its sign-off run, at both corners, in
# function and, for the scan ports, in shift. The report fails on a port whose Liberty
# figure is more optimistic than sign-off's or more than 10 ps more pessimistic, and it
# must fail on the models as the timing tool wrote them, without the derates.
# $(call report_port_timing,LEVEL)
define report_port_timing
python3 scripts/port_timing.py $(1) --views $(HANDOFF)/$(1) --sessions $(BUILD)/$(1)/handoff_raw \
  --signoff $(HANDOFF_SIGNOFF_$(1)) > $(HANDOFF)/$(1)/port_timing.txt || status=1; \
  cat $(HANDOFF)/$(1)/port_timing.txt; \
  ! python3 scripts/port_timing.py $(1) --raw --views $(HANDOFF)/$(1) --sessions $(BUILD)/$(1)/handoff_raw \
  --signoff $(HANDOFF_SIGNOFF_$(1)) > $(HANDOFF)/$(1)/port_timing_raw.txt || status=1; \
  tail -1 $(HANDOFF)/$(1)/port_timing_raw.txt;
endef

report-port-timing:
	status=0; $(call report_port_timing,gemm_tile) $(call report_port_timing,gemm_unit) exit $$status
