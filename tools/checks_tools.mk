CHECK_THREADS ?= 4

# OWN CHECKS
# $(call check_layout,SCRIPT,LOG)
define check_layout
FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
endef

# $(call check_simulate,FILE_LIST,TOP,SEED,LOG)
define check_simulate
poppy sim --threads $(CHECK_THREADS) -nospecify -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
endef
