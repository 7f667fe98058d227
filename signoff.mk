# Sign-off of every level

# Whole runs write to the command's own folders, where the top's run looks
# for the partition's verdict.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_REPORTS = build/signoff

.PHONY: signoff signoff-port signoff-top signoff-scripts

signoff: signoff-port signoff-top signoff-scripts

# Run the command on each level, partition first
signoff-port: port-views
	@echo "signoff: whole run of pcs_port"
	signoff run signoff/pcs_port.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-handoff signoff-port
	@echo "signoff: whole run of pcs_top"
	signoff run signoff/pcs_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Run the project's own checks on the final layouts
# Each one runs even when an earlier one fails, and any failure fails the target.
signoff-scripts: top-handoff
	@status=0; \
	echo "signoff: flat timing across the hierarchy"; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	echo "signoff: scan shift through every chain of pcs_port"; \
	python3 scripts/scan_shift.py $(PORT)/final/pcs_port.v --build $(BUILD)/scan_shift/pcs_port || status=1; \
	echo "signoff: scan shift through every chain of pcs_top"; \
	python3 scripts/scan_shift.py $(TOP)/final/pcs_top.v $(TOP_VIEWS)/pcs_port.v --build $(BUILD)/scan_shift/pcs_top || status=1; \
	echo "signoff: control outputs after reset"; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	echo "signoff: targets of pcs_port"; \
	python3 scripts/targets.py --def $(PORT)/final/pcs_port.def --netlist $(PORT)/final/pcs_port.v \
	  --partition-report $(SIGNOFF_REPORTS)/pcs_port/report.json \
	  --top-report $(SIGNOFF_REPORTS)/pcs_top/report.json || status=1; \
	echo "signoff: top supply drop with the partitions' load spread over their pins"; \
	python3 scripts/ir_feed.py --def $(TOP)/final/pcs_top.def --lef $(TOP_VIEWS)/pcs_port.lef \
	  --partition-report $(SIGNOFF_REPORTS)/pcs_port/report.json --top-ir $(SIGNOFF_REPORTS)/pcs_top/ir || status=1; \
	echo "signoff: targets of pcs_top"; \
	python3 scripts/targets.py --def $(TOP)/final/pcs_top.def --netlist $(TOP)/final/pcs_top.v \
	  --lef $(TOP_VIEWS)/pcs_port.lef || status=1; \
	exit $$status
