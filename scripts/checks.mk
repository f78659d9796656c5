include tools/checks_tools.mk

CHECK_BUILD := build/checks
FLOW_BUILD = $(or $(BUILD),build/flow)
CHECK_LEVELS := gemm_tile gemm_unit
CHECK_STAGE ?= $(or $(PLACED),9_repair)
SCAN_STAGE ?= 7_stitch
CHECK_SEED ?= 1
RESET_RTL ?= rtl
SIM_MODELS = --kit $(PLATFORM_DIR) --models $(CHECK_BUILD)/models
SYNTH_NETLISTS_gemm_tile = $(FLOW_BUILD)/gemm_tile/1_synth/gemm_tile.v
SYNTH_NETLISTS_gemm_unit = $(FLOW_BUILD)/gemm_unit/1_synth/gemm_unit.v $(SYNTH_NETLISTS_gemm_tile)
SCAN_BLOCKS_gemm_unit := --block gemm_tile=$(CHECK_BUILD)/gemm_tile/scan_chains.tsv
SCAN_NETLISTS_gemm_unit := $(CHECK_BUILD)/gemm_tile/scan_netlist.v

# The checks read what the flow has built and never start a flow stage, so run them
# after the placement or stitch they judge. A missing database or netlist fails.
.PHONY: report-sram-hold report-repair-buffers report-hold-cells checks check-stages check-fanout check-clones check-slvt check-reset check-reset-netlist check-scan check-cases

checks: check-stages check-fanout check-clones check-slvt check-reset check-reset-netlist check-scan

# A level may be judged at a stage of its own (CHECK_STAGE_gemm_tile, CHECK_STAGE_gemm_unit).
stage_of = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))

# STAGE BALANCE
check-stages:
	@$(foreach level,$(CHECK_LEVELS),mkdir -p $(CHECK_BUILD)/$(level); rm -f $(CHECK_BUILD)/$(level)/stages.tsv; \
	  CHECK_LEVEL=$(level) CHECK_STAGE=$(call stage_of,$(level)) CHECK_OUT=$(CHECK_BUILD)/$(level)/stages.tsv \
	  $(call check_layout,scripts/stage_paths.tcl,$(CHECK_BUILD)/$(level)/stages.log) \
	  || grep -h "^FAIL" $(CHECK_BUILD)/$(level)/stages.log;) true
	@python3 scripts/stage_balance.py $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/$(level)/stages.tsv)

# REGISTER FAN-OUT AND SLVT SHARE
check-fanout: $(addprefix check-fanout-,$(CHECK_LEVELS))
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))

check-fanout-%:
	@mkdir -p $(CHECK_BUILD)/$*
	@CHECK_LEVEL=$* CHECK_STAGE=$(call stage_of,$*) $(call check_layout,scripts/register_fanout.tcl,$(CHECK_BUILD)/$*/fanout.log); \
	python3 scripts/verdict.py register_fanout $(CHECK_BUILD)/$*/fanout.log $$? --show '^ *([0-9]+|sinks)  '

# Copies of fan-out registers, top only: the slack of each copy as placed against that
# of the single register it replaces.
check-clones:
	@mkdir -p $(CHECK_BUILD)/gemm_unit
	@CHECK_LEVEL=gemm_unit CHECK_STAGE=$(call stage_of,gemm_unit) CHECK_OUT=$(CHECK_BUILD)/gemm_unit/clones.tsv \
	  $(call check_layout,scripts/clone_slack.tcl,$(CHECK_BUILD)/gemm_unit/clones.log); \
	python3 scripts/verdict.py clone_slack $(CHECK_BUILD)/gemm_unit/clones.log $$? --show ' copies .* sinks '

# ON THE ROUTED LEVELS
# The same three checks on each level's last stage, timed on extracted wires, with their
# own outputs under build/checks/routed.
ROUTED_CHECKS := $(CHECK_BUILD)/routed
routed_checks = $(MAKE) --no-print-directory $(1) CHECK_BUILD=$(ROUTED_CHECKS) \
  CHECK_STAGE_gemm_tile=$(ROUTED_gemm_tile) CHECK_STAGE_gemm_unit=$(ROUTED_gemm_unit)
.PHONY: check-stages-routed check-fanout-routed check-clones-routed

check-stages-routed:
	@$(call routed_checks,check-stages)

check-fanout-routed:
	@$(call routed_checks,check-fanout)

check-clones-routed:
	@$(call routed_checks,check-clones)

# SRAM input hold on the routed top, a report with no limit: hold cells behind each SRAM
# input and its hold slack at FF, and the top's hold cells by master.
report-sram-hold:
	@mkdir -p $(CHECK_BUILD)/gemm_unit
	@CHECK_LEVEL=gemm_unit CHECK_STAGE=$(ROUTED_gemm_unit) CHECK_OUT=$(CHECK_BUILD)/gemm_unit/sram_hold.tsv \
	  $(call check_layout,scripts/sram_hold.tcl,$(CHECK_BUILD)/gemm_unit/sram_hold.log) \
	  || { tail -5 $(CHECK_BUILD)/gemm_unit/sram_hold.log; exit 1; }
	@grep -A20 '^sram_hold ' $(CHECK_BUILD)/gemm_unit/sram_hold.log
	@grep -q '^DONE sram_hold' $(CHECK_BUILD)/gemm_unit/sram_hold.log

# REPAIR BUFFERS AND HOLD CELLS
# Reports with no limit, on the top by default: every buffer and inverter by the command
# that put it in, with the net it drives; and every hold cell with the path it delays.
REPORT_LEVEL ?= gemm_unit
REPORT_STAGE ?= $(CHECK_STAGE)

# The table alone (repair-buffers-table) is also read by report-area-classes.
.PHONY: repair-buffers-table
repair-buffers-table:
	@mkdir -p $(CHECK_BUILD)/$(REPORT_LEVEL)
	@CHECK_LEVEL=$(REPORT_LEVEL) CHECK_STAGE=$(REPORT_STAGE) CHECK_OUT=$(CHECK_BUILD)/$(REPORT_LEVEL)/buffers_$(REPORT_STAGE).tsv \
	  $(call check_layout,scripts/repair_buffers.tcl,$(CHECK_BUILD)/$(REPORT_LEVEL)/buffers_$(REPORT_STAGE).log) \
	  || { tail -5 $(CHECK_BUILD)/$(REPORT_LEVEL)/buffers_$(REPORT_STAGE).log; exit 1; }
	@grep -q '^DONE repair_buffers' $(CHECK_BUILD)/$(REPORT_LEVEL)/buffers_$(REPORT_STAGE).log

report-repair-buffers: repair-buffers-table
	@python3 scripts/repair_buffers.py $(CHECK_BUILD)/$(REPORT_LEVEL)/buffers_$(REPORT_STAGE).tsv

HOLD_WIRES ?= $(if $(filter 12_droute 13_eco,$(REPORT_STAGE)),extracted,placement)

report-hold-cells:
	@mkdir -p $(CHECK_BUILD)/$(REPORT_LEVEL)
	@CHECK_LEVEL=$(REPORT_LEVEL) CHECK_STAGE=$(REPORT_STAGE) CHECK_WIRES=$(HOLD_WIRES) CHECK_OUT=$(CHECK_BUILD)/$(REPORT_LEVEL)/hold_$(REPORT_STAGE).tsv \
	  $(call check_layout,scripts/hold_cells.tcl,$(CHECK_BUILD)/$(REPORT_LEVEL)/hold_$(REPORT_STAGE).log) \
	  || { tail -5 $(CHECK_BUILD)/$(REPORT_LEVEL)/hold_$(REPORT_STAGE).log; exit 1; }
	@grep -q '^DONE hold_cells' $(CHECK_BUILD)/$(REPORT_LEVEL)/hold_$(REPORT_STAGE).log
	@python3 scripts/hold_cells.py $(CHECK_BUILD)/$(REPORT_LEVEL)/hold_$(REPORT_STAGE).tsv

# The share is read on the routed database, whose hold, tree and ECO cells count too.
check-slvt-%:
	@mkdir -p $(CHECK_BUILD)/$*
	@CHECK_LEVEL=$* CHECK_STAGE=$(ROUTED_$*) $(call check_layout,scripts/slvt_share.tcl,$(CHECK_BUILD)/$*/slvt.log); \
	python3 scripts/verdict.py slvt_share $(CHECK_BUILD)/$*/slvt.log $$? --show '^(flavour|R|L|SL) '

# FOUR-STATE RESET
# $(call reset_check,LEVEL,NAME,SOURCE_OPTIONS)
define reset_check
python3 scripts/sim_files.py $(1) scripts/reset_$(subst gemm_,,$(1))_tb.sv $(CHECK_BUILD)/$(1)/$(2).f $(SIM_MODELS) $(3)
$(call check_simulate,$(CHECK_BUILD)/$(1)/$(2).f,reset_$(subst gemm_,,$(1))_tb,$(CHECK_SEED),$(CHECK_BUILD)/$(1)/$(2).log); \
python3 scripts/verdict.py reset_$(1) $(CHECK_BUILD)/$(1)/$(2).log $$?
endef

check-reset: $(addprefix check-reset-,$(CHECK_LEVELS))
check-reset-netlist: $(addprefix check-reset-netlist-,$(CHECK_LEVELS))

check-reset-%:
	@$(call reset_check,$*,reset_rtl,--rtl $(RESET_RTL))

check-reset-netlist-%:
	@$(call reset_check,$*,reset_netlist,$(addprefix --netlist ,$(SYNTH_NETLISTS_$*)))

# SCAN SHIFT
# The top's chains pass through the tiles, so the tile is traced first and its netlist
# stands in for the hard macro.
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))
scan-trace-gemm_unit: scan-trace-gemm_tile

scan-trace-%:
	@mkdir -p $(CHECK_BUILD)/$*
	@rm -f $(CHECK_BUILD)/$*/scan_chains.tsv $(CHECK_BUILD)/$*/scan_netlist.v $(CHECK_BUILD)/$*/scan_tb.sv
	@CHECK_LEVEL=$* CHECK_STAGE=$(SCAN_STAGE) CHECK_OUT=$(CHECK_BUILD)/$*/scan_chains.tsv \
	  CHECK_NETLIST=$(CHECK_BUILD)/$*/scan_netlist.v \
	  $(call check_layout,scripts/scan_chains.tcl,$(CHECK_BUILD)/$*/scan_chains.log); \
	python3 scripts/verdict.py scan_chains $(CHECK_BUILD)/$*/scan_chains.log $$?
	@python3 scripts/scan_bench.py $* $(CHECK_BUILD)/$*/scan_chains.tsv $(CHECK_BUILD)/$*/scan_netlist.v \
	  $(CHECK_BUILD)/$*/scan_tb.sv $(SCAN_BLOCKS_$*) --stitch-log $(FLOW_BUILD)/$*/7_stitch.log

check-scan-%: scan-trace-%
	@python3 scripts/sim_files.py $* $(CHECK_BUILD)/$*/scan_tb.sv $(CHECK_BUILD)/$*/scan.f $(SIM_MODELS) \
	  $(addprefix --netlist ,$(CHECK_BUILD)/$*/scan_netlist.v $(SCAN_NETLISTS_$*))
	@$(call check_simulate,$(CHECK_BUILD)/$*/scan.f,scan_tb,$(CHECK_SEED),$(CHECK_BUILD)/$*/scan.log); \
	python3 scripts/verdict.py scan_shift $(CHECK_BUILD)/$*/scan.log $$? --show '^chain [0-9]+:'

# FLAT TIMING AND CLOCK
# Each level's netlist and extracted wires are written first, then each corner is timed
# flat. Both checks share the slow run when they are made in one call.
FLAT_BUILD := $(CHECK_BUILD)/flat
FLAT_STAGE ?= routed
FLAT_STAGE_gemm_tile ?= $(if $(filter routed,$(FLAT_STAGE)),$(ROUTED_gemm_tile),$(FLAT_STAGE))
FLAT_STAGE_gemm_unit ?= $(if $(filter routed,$(FLAT_STAGE)),$(ROUTED_gemm_unit),$(FLAT_STAGE))
FLAT_INSERTION ?= 640
FLAT_SKEW ?= 120

.PHONY: check-flat-timing check-flat-clock check-ir-sum flat-extract

flat-extract:
	@mkdir -p $(FLAT_BUILD)
	@$(foreach level,$(CHECK_LEVELS),FLAT_STEP=extract CHECK_LEVEL=$(level) CHECK_STAGE=$(FLAT_STAGE_$(level)) \
	  $(call check_layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/extract_$(level).log) \
	  || grep -h "^FAIL" $(FLAT_BUILD)/extract_$(level).log;) true

flat-time-%: flat-extract
	@rm -f $(FLAT_BUILD)/$*.tsv $(FLAT_BUILD)/$*.*.rpt
	@FLAT_STEP=time FLAT_CORNER=$* $(call check_layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/time_$*.log) \
	  || grep -h "^FAIL" $(FLAT_BUILD)/time_$*.log; true

check-flat-timing: flat-time-slow flat-time-fast
	@python3 scripts/flat_verdict.py timing $(FLAT_BUILD)/slow.tsv $(FLAT_BUILD)/fast.tsv

check-flat-clock: flat-time-slow
	@python3 scripts/flat_verdict.py clock $(FLAT_BUILD)/slow.tsv --insertion $(FLAT_INSERTION) --skew $(FLAT_SKEW)

# SUMMED STATIC IR DROP
# The sign-off command's output folders of a run that held its ir check, one a level.
IR_TILE ?= build/signoff/gemm_tile
IR_TOP ?= build/signoff/gemm_unit
IR_LIMIT ?= 3.0

check-ir-sum:
	@python3 scripts/ir_sum.py $(IR_TILE) $(IR_TOP) --limit $(IR_LIMIT)

# FAILING CASES
# Each check must fail on its case in tests/cases, and for the fault planted there, so a
# check that merely cannot run does not count.
CASE_BUILD := $(CHECK_BUILD)/cases
CASE_DB = $(FLOW_BUILD)/gemm_tile/$(CHECK_STAGE).odb
ROUTED_CASE_DB = $(FLOW_BUILD)/gemm_tile/$(ROUTED_gemm_tile).odb

# $(call expect_failure,NAME,LOG,REASON)
define expect_failure
grep -q "^FAIL $(1).*$(2)" $(3) || { echo "the $(1) case did not fail on its fault"; tail -5 $(3); exit 1; }; \
grep "^FAIL $(1)" $(3)
endef

check-cases: scan-trace-gemm_tile
	@mkdir -p $(CASE_BUILD)
	@! python3 scripts/stage_balance.py tests/cases/stage_unbalanced_tile.tsv tests/cases/stage_unbalanced_top.tsv \
	  > $(CASE_BUILD)/stage.log
	@$(call expect_failure,stage_balance,spread [0-9.]* ps,$(CASE_BUILD)/stage.log)
	@CASE_IN=$(CASE_DB) CASE_OUT=$(CASE_BUILD)/fanout_bad.odb \
	  $(call check_layout,tests/cases/fanout_bad.tcl,$(CASE_BUILD)/fanout_bad.log)
	@! CHECK_LEVEL=gemm_tile CHECK_STAGE=fanout_bad CHECK_DB=$(CASE_BUILD)/fanout_bad.odb \
	  $(call check_layout,scripts/register_fanout.tcl,$(CASE_BUILD)/fanout.log)
	@$(call expect_failure,register_fanout,[1-9][0-9]* over 32,$(CASE_BUILD)/fanout.log)
	@CASE_IN=$(FLOW_BUILD)/gemm_unit/$(CHECK_STAGE).odb CASE_OUT=$(CASE_BUILD)/clone_bad.odb \
	  $(call check_layout,tests/cases/clone_bad.tcl,$(CASE_BUILD)/clone_bad.log)
	@! CHECK_LEVEL=gemm_unit CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=$(CASE_BUILD)/clone_bad.odb CHECK_OUT=$(CASE_BUILD)/clones.tsv \
	  $(call check_layout,scripts/clone_slack.tcl,$(CASE_BUILD)/clones.log)
	@$(call expect_failure,clone_slack,misses setup.*t2_group_valid,$(CASE_BUILD)/clones.log)
	@CASE_IN=$(CASE_DB) CASE_OUT=$(CASE_BUILD)/slvt_bad.odb \
	  $(call check_layout,tests/cases/slvt_bad.tcl,$(CASE_BUILD)/slvt_bad.log)
	@! CHECK_LEVEL=gemm_tile CHECK_STAGE=slvt_bad CHECK_DB=$(CASE_BUILD)/slvt_bad.odb \
	  $(call check_layout,scripts/slvt_share.tcl,$(CASE_BUILD)/slvt.log)
	@$(call expect_failure,slvt_share,share [0-9.]*,$(CASE_BUILD)/slvt.log)
	@python3 tests/cases/reset_unreset.py $(CASE_BUILD)/reset_rtl > /dev/null
	@python3 scripts/sim_files.py gemm_unit scripts/reset_unit_tb.sv $(CASE_BUILD)/reset.f $(SIM_MODELS) \
	  --rtl $(CASE_BUILD)/reset_rtl
	@! $(call check_simulate,$(CASE_BUILD)/reset.f,reset_unit_tb,$(CHECK_SEED),$(CASE_BUILD)/reset.log)
	@$(call expect_failure,reset_gemm_unit,samples unknown,$(CASE_BUILD)/reset.log)
	@python3 tests/cases/scan_broken.py $(CHECK_BUILD)/gemm_tile/scan_netlist.v $(CASE_BUILD)/scan_broken.v > /dev/null
	@python3 scripts/sim_files.py gemm_tile $(CHECK_BUILD)/gemm_tile/scan_tb.sv $(CASE_BUILD)/scan.f $(SIM_MODELS) \
	  --netlist $(CASE_BUILD)/scan_broken.v
	@! $(call check_simulate,$(CASE_BUILD)/scan.f,scan_tb,$(CHECK_SEED),$(CASE_BUILD)/scan.log)
	@$(call expect_failure,scan_shift,do not shift,$(CASE_BUILD)/scan.log)
	@python3 tests/cases/scan_unbalanced.py $(CHECK_BUILD)/gemm_tile/scan_chains.tsv $(CASE_BUILD)/scan_unbalanced.tsv > /dev/null
	@! python3 scripts/scan_bench.py gemm_tile $(CASE_BUILD)/scan_unbalanced.tsv $(CHECK_BUILD)/gemm_tile/scan_netlist.v \
	  $(CASE_BUILD)/scan_unbalanced_tb.sv > $(CASE_BUILD)/scan_unbalanced.log
	@$(call expect_failure,scan_shift,over the mean,$(CASE_BUILD)/scan_unbalanced.log)
	@! python3 scripts/flat_verdict.py timing tests/cases/flat_bad_slow.tsv tests/cases/flat_bad_fast.tsv \
	  > $(CASE_BUILD)/flat_timing.log
	@$(call expect_failure,flat_timing,hold WNS -[0-9.]* ps at fast,$(CASE_BUILD)/flat_timing.log)
	@! python3 scripts/flat_verdict.py clock tests/cases/flat_bad_slow.tsv > $(CASE_BUILD)/flat_clock.log
	@$(call expect_failure,flat_clock,skew [0-9.]* ps (limit 120),$(CASE_BUILD)/flat_clock.log)
	@! python3 scripts/flat_verdict.py clock tests/cases/flat_no_srams_slow.tsv > $(CASE_BUILD)/flat_clock_srams.log
	@$(call expect_failure,flat_clock,0 of 20 SRAM clock pins timed,$(CASE_BUILD)/flat_clock_srams.log)
	@! python3 scripts/ir_sum.py tests/cases/ir_sum_tile tests/cases/ir_sum_top > $(CASE_BUILD)/ir_sum.log
	@$(call expect_failure,ir_sum,= [0-9.]* %.*over 3 %,$(CASE_BUILD)/ir_sum.log)
	@! python3 scripts/ir_sum.py tests/cases/ir_sum_tile tests/cases/ir_sum_ideal > $(CASE_BUILD)/ir_sum_ideal.log
	@$(call expect_failure,ir_sum,VDD with ideal supply pins,$(CASE_BUILD)/ir_sum_ideal.log)
	@! CHECK_LEVEL=gemm_unit CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=$(CASE_DB) CHECK_OUT=$(CASE_BUILD)/sram_hold.tsv \
	  $(call check_layout,scripts/sram_hold.tcl,$(CASE_BUILD)/sram_hold.log)
	@$(call expect_failure,sram_hold,no SRAM macro,$(CASE_BUILD)/sram_hold.log)
	@CASE_IN=$(ROUTED_CASE_DB) CASE_OUT=$(CASE_BUILD)/fanout_bad_routed.odb \
	  $(call check_layout,tests/cases/fanout_bad.tcl,$(CASE_BUILD)/fanout_bad_routed.log)
	@! CHECK_LEVEL=gemm_tile CHECK_STAGE=fanout_bad_routed CHECK_DB=$(CASE_BUILD)/fanout_bad_routed.odb \
	  $(call check_layout,scripts/register_fanout.tcl,$(CASE_BUILD)/fanout_routed.log)
	@$(call expect_failure,register_fanout,[1-9][0-9]* over 32,$(CASE_BUILD)/fanout_routed.log)
	@! CHECK_LEVEL=gemm_tile CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=$(CASE_DB) CHECK_WIRES=extracted \
	  CHECK_OUT=$(CASE_BUILD)/stages_unrouted.tsv $(call check_layout,scripts/stage_paths.tcl,$(CASE_BUILD)/stages_unrouted.log)
	@$(call expect_failure,stage_paths,nets have no wires,$(CASE_BUILD)/stages_unrouted.log)
	@CASE_IN=$(FLOW_BUILD)/gemm_unit/$(ROUTED_gemm_unit).odb CASE_OUT=$(CASE_BUILD)/clone_bad_routed.odb \
	  $(call check_layout,tests/cases/clone_bad.tcl,$(CASE_BUILD)/clone_bad_routed.log)
	@! CHECK_LEVEL=gemm_unit CHECK_STAGE=$(ROUTED_gemm_unit) CHECK_DB=$(CASE_BUILD)/clone_bad_routed.odb \
	  CHECK_OUT=$(CASE_BUILD)/clones_routed.tsv $(call check_layout,scripts/clone_slack.tcl,$(CASE_BUILD)/clones_routed.log)
	@$(call expect_failure,clone_slack,could not be extracted,$(CASE_BUILD)/clones_routed.log)
	@! python3 scripts/repair_buffers.py tests/cases/repair_buffers_unknown.tsv > $(CASE_BUILD)/repair_buffers.log
	@$(call expect_failure,repair_buffers,unknown class,$(CASE_BUILD)/repair_buffers.log)
	@! CHECK_LEVEL=gemm_tile CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=$(CASE_DB) CHECK_OUT=$(CASE_BUILD)/hold_cells.tsv \
	  $(call check_layout,scripts/hold_cells.tcl,$(CASE_BUILD)/hold_cells.log)
	@$(call expect_failure,hold_cells,no hold cell,$(CASE_BUILD)/hold_cells.log)
	@echo "PASS check_cases: each of the nine checks and the three reports fail on their cases, and the routed checks on theirs"

# SRAM WRAPPER
# The self-test logic of rtl/gemm_sram.sv against the wrapper of 7a4173e
# (tests/reference/gemm_sram_reference.sv), at both widths: one step of both with the same
# state and read data, proved equal by Yosys' SAT solver while the background select is
# one-hot or zero, and outside a self-test for any select. It reads the RTL alone.
SRAM_PROOF_BUILD := $(CHECK_BUILD)/sram_wrapper
.PHONY: check-sram-wrapper check-sram-wrapper-case

check-sram-wrapper:
	@python3 scripts/sram_wrapper_proof.py --build $(SRAM_PROOF_BUILD)

# The proof must find a compare fault, a write fault and the lack of the one-hot select,
# each by a counterexample at both widths.
check-sram-wrapper-case:
	@mkdir -p $(SRAM_PROOF_BUILD)/cases
	@! python3 scripts/sram_wrapper_proof.py --build $(SRAM_PROOF_BUILD)/cases --case high_class \
	  > $(SRAM_PROOF_BUILD)/cases/high_class.log
	@$(call expect_failure,sram_wrapper high_class 128,compare: counterexample,$(SRAM_PROOF_BUILD)/cases/high_class.log)
	@$(call expect_failure,sram_wrapper high_class 32,compare: counterexample,$(SRAM_PROOF_BUILD)/cases/high_class.log)
	@! python3 scripts/sram_wrapper_proof.py --build $(SRAM_PROOF_BUILD)/cases --case write_class \
	  > $(SRAM_PROOF_BUILD)/cases/write_class.log
	@$(call expect_failure,sram_wrapper write_class 128,write: counterexample,$(SRAM_PROOF_BUILD)/cases/write_class.log)
	@$(call expect_failure,sram_wrapper write_class 32,write: counterexample,$(SRAM_PROOF_BUILD)/cases/write_class.log)
	@! python3 scripts/sram_wrapper_proof.py --build $(SRAM_PROOF_BUILD)/cases --case no_onehot \
	  > $(SRAM_PROOF_BUILD)/cases/no_onehot.log
	@$(call expect_failure,sram_wrapper no_onehot 128,compare: counterexample,$(SRAM_PROOF_BUILD)/cases/no_onehot.log)
	@$(call expect_failure,sram_wrapper no_onehot 32,write: counterexample,$(SRAM_PROOF_BUILD)/cases/no_onehot.log)
	@echo "PASS check_sram_wrapper_case: the proof finds the compare fault, the write fault and a select that is not one-hot"
