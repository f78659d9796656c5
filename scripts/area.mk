# AREA REPORTS
# Reports with no limit, on the top: where its area lies. Like the checks they read what
# the flow has built and never start a flow stage; only the unit report runs a synthesis
# of its own, under build/area, which the flow never reads.
AREA_BUILD := build/area
.PHONY: report-area-units report-area-classes report-area-cases

# SYNTHESIZED AREA BY UNIT
# The top synthesized as the flow does it, with its cells then grouped back into the
# modules (SYNTH_BY_MODULE in tools/tools.mk), against the flow's own flat synthesis. The
# register copies are counted in the flow's flat netlist.
AREA_SYNTH := $(AREA_BUILD)/gemm_unit
FLAT_SYNTH = $(FLOW_BUILD)/gemm_unit/1_synth
AREA_MACROS := fakeram* gemm_tile
AREA_REGISTERS := DFF* SDF* ASYNC_DFF*
# $(call module_area,REPORT,TABLE,MORE_OPTIONS)
module_area = python3 tools/module_area.py $(1) $(2) $(foreach p,$(AREA_MACROS),--macro '$(p)') \
  $(foreach p,$(AREA_REGISTERS),--register '$(p)') $(3)

$(AREA_SYNTH).hash: FORCE
	$(call stamp,$(UNIT_RTL) constraints/gemm_unit/*.sdc tools/synth.tcl tools/tools.mk flow/platform.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) by_module)

$(AREA_SYNTH)/cells_by_module.txt: SYNTH_BY_MODULE := 1
$(AREA_SYNTH)/cells_by_module.txt: $(AREA_SYNTH).hash
	$(call synthesize,gemm_unit,$(@D),$(UNIT_RTL),constraints/gemm_unit/func.sdc,gemm_tile)
	@test -s $@

report-area-units: $(AREA_SYNTH)/cells_by_module.txt
	@mkdir -p $(CHECK_BUILD)/gemm_unit
	@$(call module_area,$<,$(AREA_SYNTH)/modules.tsv,--log $(AREA_SYNTH)/synth.log)
	@$(call module_area,$(FLAT_SYNTH)/cells.txt,$(CHECK_BUILD)/gemm_unit/flat_modules.tsv,)
	@python3 scripts/area_units.py $(AREA_SYNTH)/modules.tsv --flat $(CHECK_BUILD)/gemm_unit/flat_modules.tsv \
	  --netlist $(FLAT_SYNTH)/gemm_unit.v $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  --out $(CHECK_BUILD)/gemm_unit/area_units.tsv | tee $(CHECK_BUILD)/gemm_unit/area_units.txt

# PLACED AREA BY CLASS
# Every standard cell of a stage (REPORT_STAGE, 9_repair by default; 13_eco for the routed
# top) by class, with the rows' area, and the repair buffers by net group from the table of
# report-repair-buffers. Where the stage has a DEF, its cell and row area must agree with
# those of scripts/check_floorplan.py.
AREA_LEFS = $(CHECK_LEFS) $(addprefix --lef ,$(wildcard $(FLOW_BUILD)/gemm_tile/views/gemm_tile.lef))
AREA_DEF = $(wildcard $(FLOW_BUILD)/$(REPORT_LEVEL)/$(REPORT_STAGE).def)

report-area-classes: repair-buffers-table
	@mkdir -p $(CHECK_BUILD)/$(REPORT_LEVEL)
	@CHECK_LEVEL=$(REPORT_LEVEL) CHECK_STAGE=$(REPORT_STAGE) CHECK_OUT=$(CHECK_BUILD)/$(REPORT_LEVEL)/classes_$(REPORT_STAGE).tsv \
	  $(call check_layout,scripts/area_classes.tcl,$(CHECK_BUILD)/$(REPORT_LEVEL)/classes_$(REPORT_STAGE).log) \
	  || { tail -5 $(CHECK_BUILD)/$(REPORT_LEVEL)/classes_$(REPORT_STAGE).log; exit 1; }
	@grep -q '^DONE area_classes' $(CHECK_BUILD)/$(REPORT_LEVEL)/classes_$(REPORT_STAGE).log
	@python3 scripts/area_classes.py $(CHECK_BUILD)/$(REPORT_LEVEL)/classes_$(REPORT_STAGE).tsv \
	  --buffers $(CHECK_BUILD)/$(REPORT_LEVEL)/buffers_$(REPORT_STAGE).tsv \
	  $(if $(AREA_DEF),--def $(AREA_DEF) $(AREA_LEFS)) --out $(CHECK_BUILD)/$(REPORT_LEVEL)/area_classes_$(REPORT_STAGE).tsv \
	  | tee $(CHECK_BUILD)/$(REPORT_LEVEL)/area_classes_$(REPORT_STAGE).txt

# FAILING CASES
# Each report must fail, for the fault planted, on a cut or corrupted copy of its own
# input: the synthesis report cut short and with a line it does not know, the module
# table without its total and with a module of no unit, and the class table cut in a row,
# with an unknown class and without rows, and a stage with no database.
AREA_CASES := $(CHECK_BUILD)/cases/area
AREA_CASE_CLASSES = $(CHECK_BUILD)/gemm_unit/classes_$(CHECK_STAGE).tsv

# $(call area_case,NAME,COMMAND,REASON)
define area_case
! $(2) > $(AREA_CASES)/$(1).log; \
$(call expect_failure,$(firstword $(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1))),$(3),$(AREA_CASES)/$(1).log)
endef

report-area-cases: $(AREA_SYNTH)/cells_by_module.txt
	@test -s $(AREA_CASE_CLASSES) || { echo "run make report-area-classes first ($(AREA_CASE_CLASSES))"; exit 1; }
	@mkdir -p $(AREA_CASES)
	@head -n 400 $< > $(AREA_CASES)/cut.txt
	@sed '300s/.*/        7    0.612   NAND2x1_ASAP7_75t_R extra words/' $< > $(AREA_CASES)/corrupt.txt
	@$(call area_case,module_area_cut,$(call module_area,$(AREA_CASES)/cut.txt,$(AREA_CASES)/cut.tsv,),cut short)
	@$(call area_case,module_area_corrupt,$(call module_area,$(AREA_CASES)/corrupt.txt,$(AREA_CASES)/corrupt.tsv,),:300: unparsed line)
	@$(call area_case,module_area_missing,$(call module_area,$(AREA_CASES)/none.txt,$(AREA_CASES)/none.tsv,),no report)
	@$(call module_area,$<,$(AREA_CASES)/modules.tsv,) > /dev/null
	@head -n -1 $(AREA_CASES)/modules.tsv > $(AREA_CASES)/modules_cut.tsv
	@sed 's/gemm_sequencer/gemm_stray/g' $(AREA_CASES)/modules.tsv > $(AREA_CASES)/modules_stray.tsv
	@$(call area_case,area_units_cut,python3 scripts/area_units.py $(AREA_CASES)/modules_cut.tsv \
	  --flat $(AREA_CASES)/modules.tsv --netlist $(FLAT_SYNTH)/gemm_unit.v $(foreach lef,$(CELL_LEFS),--lef $(lef)),no row '\*')
	@$(call area_case,area_units_stray,python3 scripts/area_units.py $(AREA_CASES)/modules_stray.tsv \
	  --flat $(AREA_CASES)/modules.tsv --netlist $(FLAT_SYNTH)/gemm_unit.v $(foreach lef,$(CELL_LEFS),--lef $(lef)),gemm_stray.*no unit)
	@{ head -n 3000 $(AREA_CASE_CLASSES); sed -n 3001p $(AREA_CASE_CLASSES) | cut -f1-3; } > $(AREA_CASES)/classes_cut.tsv
	@cp $(basename $(AREA_CASE_CLASSES))_rows.tsv $(AREA_CASES)/classes_cut_rows.tsv
	@awk -F'\t' 'BEGIN{OFS="\t"} NR==5000{$$4="spare"} {print}' $(AREA_CASE_CLASSES) > $(AREA_CASES)/classes_unknown.tsv
	@cp $(basename $(AREA_CASE_CLASSES))_rows.tsv $(AREA_CASES)/classes_unknown_rows.tsv
	@head -n 1 $(AREA_CASE_CLASSES) > $(AREA_CASES)/classes_empty.tsv
	@cp $(basename $(AREA_CASE_CLASSES))_rows.tsv $(AREA_CASES)/classes_empty_rows.tsv
	@$(call area_case,area_classes_cut,python3 scripts/area_classes.py $(AREA_CASES)/classes_cut.tsv,3001: a row of 3 fields)
	@$(call area_case,area_classes_unknown,python3 scripts/area_classes.py $(AREA_CASES)/classes_unknown.tsv,:5000: unknown class 'spare')
	@$(call area_case,area_classes_empty,python3 scripts/area_classes.py $(AREA_CASES)/classes_empty.tsv,lists no cell)
	@! CHECK_LEVEL=gemm_unit CHECK_STAGE=none CHECK_DB=$(AREA_CASES)/none.odb CHECK_OUT=$(AREA_CASES)/classes_none.tsv \
	  $(call check_layout,scripts/area_classes.tcl,$(AREA_CASES)/area_classes_db.log)
	@$(call expect_failure,area_classes,no database,$(AREA_CASES)/area_classes_db.log)
	@echo "PASS report_area_cases: both area reports and the converter fail on their nine cases"
