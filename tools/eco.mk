# Tool commands of the netlist ECO

# Equivalence reference with black boxes: $(1) top, $(2) synthesis folder,
# $(3) sources, $(4) macros, $(5) black boxes
define eco_equivalence_reference
	$(GATESYN) ref --top $(1) $(foreach f,$(EQ_LIBS) $(foreach m,$(4),$(ASAP7_LIB_DIR)/$(m).lib),--lib $(f)) \
	  $(foreach b,$(5),--blackbox $(b)) --remove-port scan_out -o $(2)/ref.v --findings $(2)/findings.txt $(3) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
endef

# Equivalence job over several clocks and resets: $(1) top, $(2) folder,
# $(3) synthesis folder, $(4) macros, $(5) netlist, $(6) clocks, $(7) resets
# A second clock needs the control rule off, so crossings and glitches are
# not compared. Each reset is held low for the first three cycles. Output
# buffers that drive scan_out directly are left open, because the port is
# taken off the netlist.
define eco_equivalence_check
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3)/ref.v $(3)/ref.v.boxes $(2)/in/
	cp -r $(3)/stages $(2)/in/stages
	perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\n\s*output \[\d+:0\] scan_out;//; s/\n\s*assign scan_out\[\d+\] = [^;]*;//g; \
	  my %open; s/\.(\w+)\(scan_out\[(\d+)\]\)/$$open{$$2} = 1; ".$$1(scan_out_open_$$2)"/ge; \
	  my $$wires = join "", map {" wire scan_out_open_$$_;\n"} sort keys %open; s/^(\s*input\b)/$$wires$$1/m' \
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
	  "reset: {$(subst :,: ,$(subst $(eval) ,$(comma) ,$(foreach r,$(7),$(r):0)))}" \
	  "reset_cycles: 3" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(foreach c,$(6),'$(c)'))]" \
	  $(if $(word 2,$(6)),"control_rule: off") \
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
