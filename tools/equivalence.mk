# EQUIVALENCE
# $(call equivalence,TOP,FOLDER,RTL_FILES,NETLIST,HINTS)
# The checker refuses inputs reached through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
define equivalence
rm -rf $(2) && mkdir -p $(2)/ref $(2)/net
gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  --findings $(2)/ref/$(1).found -o $(2)/ref/$(1).v $(3) > $(2)/ref.log 2>&1
cp $(4) $(2)/net/$(1).v
cp -r $(5) $(2)/hints
{ echo "input_paths:"; \
  echo "  - ['ref/$(1).v', 'ref/$(1).v.boxes']"; \
  echo "  - ['net/$(1).v', 'ref/$(1).v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "hints: ['hints']"; \
  echo "budget_wall_s: 1800"; } > $(2)/job.yaml
cd $$(readlink -f $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,
