SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/platform.mk
include tools/tools.mk
include tools/equiv.mk

BUILD := build/flow
STAGES := 2_floorplan 3_scan 4_tap 5_pdn 6_place 7_stitch 8_detail 9_repair 10_cts 11_groute 12_droute 13_eco
PLACED := 9_repair
# The top's routed timing is repaired once more on the routed database (13_eco). The
# tile meets timing when routed and ends there.
ROUTED_gemm_tile := 12_droute
ROUTED_gemm_unit := 13_eco
# The top reads the routed tile, whose views carry its clock tree and extracted wires.
VIEW_STAGE ?= 12_droute
# Layout cells barred. Scan flops are not barred here: once the scan stage has swapped
# every flop, repair may size them up (SDFHx1 to x4) where a register drives a wide load.
# Synthesis keeps its own list (DONT_USE), which bars them.
FLOW_DONT_USE := ICG* DFFHQx4* DFFLQx4* DHL* DLL* *x1p*_ASAP7*
export FLOW_DONT_USE VIEW_STAGE

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
TILE_RTL ?= $(call design_files,gemm_tile)
UNIT_RTL ?= $(call design_files,gemm_unit)

.PHONY: all synth-tile synth-top place-tile place-top route-tile route-top views-tile \
        early early-tile early-top check-floorplan check-floorplan-cases pictures ci ci-signoff ci-flow clean-flow FORCE \
        check-route check-route-cases signoff

all: place-tile place-top

# CONTENT STAMPS
# A stamp holds a hash of its inputs' content and is rewritten only when that changes,
# so a stage reruns on new content and never on a fresh checkout's file dates. A file
# that cannot be read fails the stamp, and every hashed stamp is also a prerequisite,
# so that it is written before it is read.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
$(BUILD)/gemm_tile/1_synth.hash: FORCE
	$(call stamp,$(TILE_RTL) constraints/gemm_tile/*.sdc tools/synth.tcl tools/tools.mk flow/platform.mk,$(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(BUILD)/gemm_tile/1_synth/gemm_tile.v: $(BUILD)/gemm_tile/1_synth.hash
	$(call synthesize,gemm_tile,$(@D),$(TILE_RTL),constraints/gemm_tile/func.sdc,)

$(BUILD)/gemm_unit/1_synth.hash: FORCE
	$(call stamp,$(UNIT_RTL) constraints/gemm_unit/*.sdc tools/synth.tcl tools/tools.mk flow/platform.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(BUILD)/gemm_unit/1_synth/gemm_unit.v: $(BUILD)/gemm_unit/1_synth.hash
	$(call synthesize,gemm_unit,$(@D),$(UNIT_RTL),constraints/gemm_unit/func.sdc,gemm_tile)

synth-tile: $(BUILD)/gemm_tile/1_synth/gemm_tile.v
synth-top: $(BUILD)/gemm_unit/1_synth/gemm_unit.v

# LAYOUT STAGES
STAGE_STEPS := 1_synth:2_floorplan 2_floorplan:3_scan 3_scan:4_tap 4_tap:5_pdn 5_pdn:6_place \
               6_place:7_stitch 7_stitch:8_detail 8_detail:9_repair 9_repair:10_cts 10_cts:11_groute 11_groute:12_droute \
               12_droute:13_eco
block_script_2_floorplan := floorplan.tcl
block_script_5_pdn := power.tcl
block_script_10_cts := clock.tcl
stage_name = $(shell echo $(1) | sed 's/^[0-9]*_//')
FLOW_COMMON := flow/lib/run.tcl flow/lib/procs.tcl tools/pnr_hooks.tcl tools/tools.mk flow/platform.mk

# $(call stage_rules,LEVEL,PREVIOUS,STAGE,MORE_INPUTS)
define stage_rules
$(BUILD)/$(1)/$(3).hash: $(BUILD)/$(1)/$(2).hash $(4) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(2).hash $(FLOW_COMMON) flow/lib/$(call stage_name,$(3)).tcl flow/$(1)/setup.tcl $(addprefix flow/$(1)/,$(block_script_$(3))) constraints/$(1)/*.sdc $(4),$(FLOW_DONT_USE) $(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).hash $(if $(filter 1_synth,$(2)),$(BUILD)/$(1)/1_synth/$(1).v,$(BUILD)/$(1)/$(2).odb)
	$$(call pnr_stage,$(1),$(3))
endef

TILE_VIEWS := $(BUILD)/gemm_tile/views/gemm_tile.lef $(BUILD)/gemm_tile/views/gemm_tile_slow.lib $(BUILD)/gemm_tile/views/gemm_tile_fast.lib
$(foreach step,$(STAGE_STEPS),$(eval $(call stage_rules,gemm_tile,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))),)))
$(foreach step,$(STAGE_STEPS),$(eval $(call stage_rules,gemm_unit,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))),$(BUILD)/gemm_tile/views.hash)))

# TILE VIEWS
$(BUILD)/gemm_tile/views.hash: $(BUILD)/gemm_tile/$(VIEW_STAGE).hash FORCE
	$(call stamp,$(BUILD)/gemm_tile/$(VIEW_STAGE).hash flow/lib/views.tcl $(FLOW_COMMON),$(VIEW_STAGE))

$(BUILD)/gemm_tile/views/gemm_tile.lef: $(BUILD)/gemm_tile/views.hash $(BUILD)/gemm_tile/$(VIEW_STAGE).odb
	mkdir -p $(@D)
	FLOW_CORNER=slow $(call pnr_stage,gemm_tile,views)
	FLOW_CORNER=fast $(call pnr_stage,gemm_tile,views)

$(BUILD)/gemm_tile/views/gemm_tile_%.lib: $(BUILD)/gemm_tile/views/gemm_tile.lef
	@test -f $@

$(BUILD)/gemm_unit/2_floorplan.odb: $(TILE_VIEWS)

# Sign-off also times the top at the typical corner, which the flow does not.
$(BUILD)/gemm_tile/views/gemm_tile_typical.lib: $(BUILD)/gemm_tile/views/gemm_tile.lef
	FLOW_CORNER=typical $(call pnr_stage,gemm_tile,views)

# TARGETS
synth-tile: $(BUILD)/gemm_tile/1_synth/gemm_tile.v
synth-top: $(BUILD)/gemm_unit/1_synth/gemm_unit.v
place-tile: $(BUILD)/gemm_tile/$(PLACED).odb
place-top: $(BUILD)/gemm_unit/$(PLACED).odb
views-tile: $(TILE_VIEWS)
route-tile: $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).odb
route-top: $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).odb

# EARLY SIGN-OFF
early: early-tile early-top

early-tile: $(BUILD)/gemm_tile/$(PLACED).odb
	signoff run signoff/gemm_tile.toml --early $(BUILD)/gemm_tile/$(PLACED).def

early-top: $(BUILD)/gemm_unit/$(PLACED).odb $(BUILD)/gemm_tile/views/gemm_tile_typical.lib
	signoff run signoff/gemm_unit.toml --early $(BUILD)/gemm_unit/$(PLACED).def

# FLOORPLAN AND SCAN CHECK
CHECK_LEFS := $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
check-floorplan: $(BUILD)/gemm_tile/$(PLACED).odb $(BUILD)/gemm_unit/$(PLACED).odb
	python3 scripts/check_floorplan.py gemm_tile $(BUILD)/gemm_tile/$(PLACED).def --setup flow/gemm_tile/setup.tcl $(CHECK_LEFS) \
	  --pending signoff/pending
	python3 scripts/check_floorplan.py gemm_unit $(BUILD)/gemm_unit/$(PLACED).def --setup flow/gemm_unit/setup.tcl \
	  $(CHECK_LEFS) --lef $(BUILD)/gemm_tile/views/gemm_tile.lef --pending signoff/pending

# The check must fail on the bad floorplan kept among the test cases, and on the same
# floorplan filled to 56 %, which only the utilization band rejects.
check-floorplan-cases:
	! python3 scripts/check_floorplan.py gemm_unit tests/cases/floorplan_bad.def --setup tests/cases/floorplan_bad_setup.tcl \
	  $(CHECK_LEFS) --lef tests/cases/floorplan_bad_tile.lef > $(BUILD)/floorplan_bad.log
	grep -q "^FAIL  " $(BUILD)/floorplan_bad.log && cat $(BUILD)/floorplan_bad.log
	python3 tests/cases/floorplan_band.py tests/cases/floorplan_bad.def $(BUILD)/floorplan_band.def
	! python3 scripts/check_floorplan.py gemm_unit $(BUILD)/floorplan_band.def --setup tests/cases/floorplan_bad_setup.tcl \
	  $(CHECK_LEFS) --lef tests/cases/floorplan_bad_tile.lef > $(BUILD)/floorplan_band.log
	grep "^FAIL  utilization 0.5[0-9]* .* of the 0.62 target" $(BUILD)/floorplan_band.log

# PICTURES
# PICTURE_STAGE=routed takes each level's last stage.
PICTURE_STAGE ?= $(PLACED)
picture_stage = $(if $(filter routed,$(PICTURE_STAGE)),$(ROUTED_$(1)),$(PICTURE_STAGE))
define picture
QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_STAGE=$(call picture_stage,$(1)) \
  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
endef
pictures: $(BUILD)/gemm_tile/$(call picture_stage,gemm_tile).odb $(BUILD)/gemm_unit/$(call picture_stage,gemm_unit).odb
	$(call picture,gemm_tile)
	$(call picture,gemm_unit)

# ROUTED LEVELS
# Each routed level is held to no router violation, no unrouted net and no negative
# slack at the flow's corners, unless signoff/pending lists the miss.
check-route: $(BUILD)/gemm_tile/$(ROUTED_gemm_tile).odb $(BUILD)/gemm_unit/$(ROUTED_gemm_unit).odb
	python3 scripts/route_gate.py gemm_tile --folder $(BUILD)/gemm_tile --stage $(ROUTED_gemm_tile)
	python3 scripts/route_gate.py gemm_unit --folder $(BUILD)/gemm_unit --stage $(ROUTED_gemm_unit)

check-route-cases:
	! python3 scripts/route_gate.py route_bad --folder tests/cases/route_bad --pending tests/cases/pending_other \
	  > $(BUILD)/route_bad.log
	grep -q "^FAIL route_gate" $(BUILD)/route_bad.log && cat $(BUILD)/route_bad.log

# CONTINUOUS INTEGRATION
# The flow runs through detailed routing at both levels; the early checks read the
# placed databases.
ci-flow: place-tile place-top check-floorplan check-floorplan-cases early route-tile route-top \
         check-route check-route-cases

# The sign-off command's function checks run first, each in a folder of its own. The
# flow then runs at full size, and the proofs and own checks read what it built, so
# they follow it in one make call without -j. Coverage joined at the RTL freeze.
SIGNOFF_LEVELS := gemm_tile gemm_unit
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
ci-signoff:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci-$$level -j 8 || exit 1; \
	done

ci:
	$(MAKE) ci-signoff
	$(MAKE) ci-flow
	$(MAKE) equiv equiv-case EQUIV_STAGE=routed
	python3 scripts/pending_gate.py stage_balance -- $(MAKE) check-stages
	python3 scripts/pending_gate.py stage_balance -- $(MAKE) check-stages-routed
	$(MAKE) check-fanout check-clones check-slvt check-reset check-reset-netlist check-scan check-cases report-sram-hold
	$(MAKE) check-fanout-routed report-repair-buffers check-views-cases tile-bench-case
	$(MAKE) check-sram-wrapper check-sram-wrapper-case
	$(MAKE) report-area-units report-area-classes report-area-cases
	! python3 scripts/pending_gate.py register_fanout --pending tests/cases/pending_other -- false

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the project's own checks on
# the routed levels. Every part runs, and the target fails at the end if one failed.
# Own checks listed in signoff/pending report OPEN and do not fail.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
# A sign-off run writes its figures to runs/signoff.csv, which is committed with the run.
SIGNOFF_RECORD ?= --record
OWN_CHECKS := check-floorplan check-floorplan-cases check-route check-route-cases check-fanout check-clones check-slvt \
              check-reset check-reset-netlist check-scan check-cases report-sram-hold equiv equiv-case \
              check-fanout-routed report-repair-buffers check-sram-wrapper
signoff:
	$(MAKE) gds-tile gds-top $(BUILD)/gemm_tile/views/gemm_tile_typical.lib
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$level -j $(SIGNOFF_JOBS) > $(SIGNOFF_OUT)/$$level.log 2>&1 \
	    || status=1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check EQUIV_STAGE=routed || status=1; done; \
	python3 scripts/pending_gate.py stage_balance -- $(MAKE) check-stages || status=1; \
	python3 scripts/pending_gate.py stage_balance -- $(MAKE) check-stages-routed || status=1; \
	python3 scripts/pending_gate.py clone_slack_routed -- $(MAKE) check-clones-routed || status=1; \
	python3 scripts/pending_gate.py flat_timing -- $(MAKE) check-flat-timing || status=1; \
	python3 scripts/pending_gate.py flat_clock -- $(MAKE) check-flat-clock || status=1; \
	python3 scripts/pending_gate.py ir_sum -- $(MAKE) check-ir-sum IR_TILE=$(SIGNOFF_OUT)/gemm_tile \
	  IR_TOP=$(SIGNOFF_OUT)/gemm_unit || status=1; \
	exit $$status

# TILE TESTBENCH
# The tile's own bench in Verilator and in the simulator. Its case, a wrong
# expected value, must fail in both.
TILE_SIMULATOR = $(call simulate,build/tile_tb/gemm_tile_tb.f,gemm_tile_tb,1)
.PHONY: tile-bench tile-bench-sim tile-bench-case tile-bench-netlist
tile-bench:
	tb/tile/run.sh

tile-bench-sim:
	TILE_SIMULATOR="$(TILE_SIMULATOR)" tb/tile/run.sh

tile-bench-case:
	tb/tile/run.sh --case
	TILE_SIMULATOR="$(TILE_SIMULATOR)" tb/tile/run.sh --case

# The same runs on the synthesized netlist in the simulator, from an unknown start.
tile-bench-netlist: $(BUILD)/gemm_tile/1_synth/gemm_tile.v
	python3 scripts/sim_files.py gemm_tile tb/tile/gemm_tile_tb.sv build/tile_tb/netlist_cells.f \
	  --kit $(PLATFORM_DIR) --models build/tile_tb/models --netlist $<
	{ echo rtl/gemm_pkg.sv; echo tb/tile/gemm_tile_model_pkg.sv; grep -v '^+source' build/tile_tb/netlist_cells.f; } \
	  > build/tile_tb/netlist.f
	TILE_SIMULATOR="$(call simulate,build/tile_tb/netlist.f,gemm_tile_tb,1)" TILE_LABEL=netlist tb/tile/run.sh

clean-flow:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
include scripts/area.mk
include scripts/equiv.mk

include flow/gds.mk
include scripts/handoff.mk
