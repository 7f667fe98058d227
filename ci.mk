# Continuous integration targets

SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci ci-model ci-port-signoff ci-top-signoff ci-port-early ci-top-early

ci: ci-model ci-port-signoff ci-top-signoff ci-flow ci-port-early ci-top-early
	@echo "ci: every step passed"

# Reference model tests
ci-model:
	@echo "ci: reference model tests"
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Sign-off groups that need only the sources
ci-port-signoff:
	@echo "ci: lock, design, bench, coverage and mutants of pcs_port"
	signoff run signoff/pcs_port.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_pcs_port

ci-top-signoff:
	@echo "ci: lock, design, bench, coverage and mutants of pcs_top"
	signoff run signoff/pcs_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_pcs_top

# Constraints and taps before routing
ci-port-early: ci-flow
	@echo "ci: early sign-off of the placed pcs_port"
	signoff run signoff/pcs_port.toml --early $(PORT_RESULTS)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci_pcs_port_early

ci-top-early: $(TOP)/synth/pcs_top.v $(PORT)/stage/abstract.done
	@echo "ci: early sign-off of the synthesized pcs_top"
	signoff run signoff/pcs_top.toml --early $(TOP)/synth/pcs_top.v -D port_lef=$(abspath $(PORT_RESULTS))/pcs_port.lef \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/ci_pcs_top_early

# Own checks of what sign-off does not judge
.PHONY: port-scan xcheck port-targets

port-scan: $(PORT)/stage/place.done
	@echo "check: scan shift through every chain of the placed pcs_port"
	python3 scripts/scan_shift.py $(PORT_RESULTS)/3_place.v --build $(PORT)/scan_shift

xcheck: $(call check_needs,$(PORT)/synth/pcs_port.v)
	@echo "check: control outputs after reset"
	BUILD=$(BUILD) scripts/xcheck.sh pcs_port
	BUILD=$(BUILD) scripts/xcheck.sh pcs_top
	BUILD=$(BUILD) scripts/xcheck.sh pcs_port $(PORT)/synth/pcs_port.v

port-targets: $(PORT)/stage/place.done
	@echo "check: targets that sign-off does not measure"
	python3 scripts/targets.py --def $(PORT_RESULTS)/3_place.def --netlist $(PORT)/synth/pcs_port.v \
	  --partition-report $(SIGNOFF_OUT)/ci_pcs_port/report.json
