SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.3
# 1 keeps the modules after optimising across them and reports cells and area by module
# (cells_by_module.txt). Such a run keeps no run record: the constraints name the cells
# of the flat netlist, so a few of them name nothing (SDC-002), which the record counts as
# an unchecked end. Its netlist is only counted, never used.
SYNTH_BY_MODULE ?=

# SYNTHESIS
# $(call synthesize,TOP,OUTPUT_FOLDER,RTL_FILES,SDC,BLACK_BOXES)
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOX="$(5)" \
SYNTH_KEEP="gemm_sync* gemm_rst_sync*" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_BY_MODULE=$(SYNTH_BY_MODULE) \
gatesyn $(if $(filter 1,$(SYNTH_BY_MODULE)),,--run-record $(2)/run.json )tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
# $(call pnr_stage,LEVEL,STAGE)
define pnr_stage
FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_HOOKS=tools/pnr_hooks.tcl \
laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit flow/lib/run.tcl > build/flow/$(1)/$(2).log 2>&1 \
|| { tail -30 build/flow/$(1)/$(2).log; exit 1; }
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
poppy sim -f $(1) --top $(2) --seed $(3)
endef

# EQUIVALENCE
# $(call reference,TOP,OUTPUT,RTL_FILES,BLACK_BOXES)
define reference
gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
  --remove-port scan_out -o $(2) $(3)
endef
# $(call prove,JOB_FILE)
define prove
eqcheck --config $(1)
endef
