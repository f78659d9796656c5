EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 300
EQUIV_MEMORY_GB ?= 8

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# NETLIST OF A DATABASE
# $(call equiv_layout,SCRIPT,LOG)
define equiv_layout
laypnr -no_init -no_splash -threads $(EQUIV_THREADS) -exit $(1) > $(2) 2>&1
endef

# JOB FILE
# $(call equiv_job,FOLDER,TOP,CLOCKS,CONSTANTS)
# The registers are matched by behaviour, because the reference names them by word and
# the netlist by bit. With more than one clock the control rule is off, so glitches on
# clocks and resets and the clock crossings are not checked.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $(2)"; \
  echo "verilog_design2_top: $(2)"; \
  echo "liberty_files:"; \
  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),echo "  - '$(lib)'";) \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call equiv_list,$(3))]"; \
  $(if $(word 2,$(3)),echo "control_rule: off";) \
  echo "constants: {$(subst =,: ,$(call equiv_list,$(4)))}"; \
  echo "hints: [in/stages]"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "budget_rss_gb: $(EQUIV_MEMORY_GB)"; \
  echo "report_json: report.json"; \
  echo "log_file: detail.log"; \
} > $(1)/job.yaml
endef

# PROOF
# $(call equiv_prove,FOLDER,NAME)
# The checker refuses a path through a link, so it runs in the resolved folder. Only
# exit 0 is a proof. Exit 2 is no answer and fails like a difference (1) or a refused
# job (3 to 5).
define equiv_prove
( cd "$$(realpath $(1))" || exit 5; \
  start=$$(date +%s); \
  $(call prove,job.yaml) > proof.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -h "Verdict:" proof.log | sed 's/^.*Verdict: /  /' | cut -c1-400; \
  case $$status in \
    0) echo "PASS $(2): equivalent ($$seconds s)" ;; \
    1) echo "FAIL $(2): not equivalent ($$seconds s)" ;; \
    2) echo "FAIL $(2): no answer ($$seconds s)" ;; \
    *) echo "FAIL $(2): the proof did not run (exit $$status)"; tail -5 proof.log ;; \
  esac; \
  exit $$status )
endef
