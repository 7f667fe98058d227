# Tool commands

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
POPPY = poppy

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis: $(1) top, $(2) output folder, $(3) constraints, $(4) sources,
# $(5) macros, $(6) black boxes
define synthesize
	mkdir -p $(2)
	SYNTH_THREADS=$(THREADS) SYNTH_MACROS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	  $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^cells|^area' $(2)/synth.log
endef

# Layout flow: $(1) design settings, $(2) build folder, $(3) targets
# The DFFHQx4 bar must stand on the command line, since the platform sets
# the list with '=' after the design settings are read. The weak xp cells
# stay barred by name, but the hold buffers HB1xp67 to HB4xp67 are free: at
# FF the HB4xp67 gives about twice the delay per area of BUFx2, and the
# partition's hold repair had taken 3,950 BUFx2 cells (333 um2).
LAYOUT_DONT_USE = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp5_ASAP7* HAxp5_ASAP7* INVxp*_ASAP7* \
  MAJIxp5_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1Ixp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp5_ASAP7* XOR2xp5_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7*

# Clock tree step: no hold buffer cell in a tree
# The top's tree builder took an HB3xp67 into its trunk, where the balance
# hook's walk to the leaves stops. The repair behind the tree frees them.
CLOCK_TREE_DONT_USE = $(LAYOUT_DONT_USE) HB*xp67_ASAP7*
define layout_flow
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2))/orfs \
	  PCS_BUILD=$(abspath $(2)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(3)
endef

# Equivalence reference: $(1) top, $(2) synthesis folder, $(3) sources, $(4) macros
# It is written right after the netlist, so that both come from one state
# of the sources.
define equivalence_reference
	$(GATESYN) ref --top $(1) $(foreach f,$(EQ_LIBS) $(foreach m,$(4),$(ASAP7_LIB_DIR)/$(m).lib),--lib $(f)) \
	  --remove-port scan_out -o $(2)/ref.v --findings $(2)/findings.txt $(3) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
endef

# Equivalence job: $(1) top, $(2) folder, $(3) synthesis folder, $(4) macros,
# $(5) netlist, $(6) clocks, $(7) reset
# The scan outputs are taken off both sides and scan_en is held at 0, so
# the stitched chains are out of the comparison. The reference's findings
# name x and parallel_case, so an x of the RTL may take any value.
define equivalence_check
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3)/ref.v $(3)/ref.v.boxes $(2)/in/
	cp -r $(3)/stages $(2)/in/stages
	perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\n\s*output \[\d+:0\] scan_out;//; s/\n\s*assign scan_out\[\d+\] = [^;]*;//g' \
	  $(5) > $(2)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach f,$(EQ_LIBS) $(foreach m,$(4),$(ASAP7_LIB_DIR)/$(m).lib),'$(f)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "reset: {$(7): 0}" \
	  "reset_cycles: 3" \
	  "coarse_cells: true" \
	  "clock: [$(6)]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "threads: $(THREADS)" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "equivalence: exit $$status"; \
	  case $$status in 0) echo equivalent ;; 1|3) echo different ;; *) echo undecided ;; esac > verdict; \
	  test $$status -eq 0
endef

# Simulation: $(1) file list, $(2) testbench, $(3) seed, $(4) plusargs, $(5) log
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1; status=$$?; tail -3 $(5); test $$status -eq 0
	grep -q '^BENCH PASS' $(5)
endef

# Proof budget in seconds; only exit 0 passes, so a run out of time fails
comma := ,
EQ_BUDGET ?= 480
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach g,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(g)))

# Four-state simulation for the project's own checks: {files} is a file list, {top} the bench
export SIMULATOR_CMD = $(POPPY) sim -f {files} --top {top} --seed 1

# Timing script in the router's timer, for the project's own checks
TIMER_CMD = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Tool versions
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version | head -1
	@$(LAYPNR) -version | head -1
	@$(EQCHECK) --version | head -1
	@$(POPPY) --version | head -1
