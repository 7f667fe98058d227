# Sign-off of every level

# Whole runs write to the command's own folders, where the top's run looks
# for the partition's verdict.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_REPORTS = build/signoff

.PHONY: signoff signoff-base signoff-port signoff-top signoff-scripts \
        signoff-eco signoff-eco-sources signoff-port-eco signoff-top-eco signoff-scripts-eco signoff-equivalence \
        own-checks own-checks-eco

# The base first, then the revision with changes A and B on its layouts
# Each level's own checks note their verdict and let make go on, so that a
# listed miss of the base does not stop the revision's checks. The verdicts
# are judged once everything has run.
OWN_CHECK_VERDICTS = $(BUILD)/own_checks

signoff: signoff-base signoff-eco
	@status=0; \
	for name in base revision; do \
	  verdict=$$(cat $(OWN_CHECK_VERDICTS)/$$name 2>/dev/null || echo missing); \
	  echo "signoff: own checks of the $$name: exit $$verdict"; \
	  [ "$$verdict" = 0 ] || status=1; \
	done; exit $$status
signoff-base: signoff-port signoff-top signoff-scripts
signoff-eco: signoff-port-eco signoff-top-eco signoff-scripts-eco signoff-equivalence

# Run the command on each level, partition first
signoff-port: port-views
	@echo "signoff: whole run of pcs_port"
	signoff run signoff/pcs_port.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-handoff signoff-port
	@echo "signoff: whole run of pcs_top"
	signoff run signoff/pcs_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Own checks on the final layouts: $(1) partition's views, $(2) top's views,
# $(3) partition views at the top, $(4) report folders' suffix, $(5) flat
# timing target, $(6) four-state target, $(7) work suffix, $(8) more
# arguments of targets.py for the partition, $(9) for the top, $(10) the
# target of the top's supply drop, $(11) its log and $(12) the floorplan
# checks, which the revision's layouts share with the base. The partition's targets
# read the top's share of the drop from that log, since the command's top
# drop is a 'tool:' row of the pending list, so the drop runs first.
# Each one runs even when an earlier one fails, and any failure fails the target.
define own_checks
	@status=0; \
	echo "signoff: flat timing across the hierarchy"; \
	$(MAKE) --no-print-directory CHECK_ONLY=1 $(5) || status=1; \
	echo "signoff: scan shift through every chain of pcs_port"; \
	python3 scripts/scan_shift.py $(1)/pcs_port.v --build $(BUILD)/scan_shift/pcs_port$(7) || status=1; \
	echo "signoff: scan shift through every chain of pcs_top"; \
	python3 scripts/scan_shift.py $(2)/pcs_top.v $(3)/pcs_port.v --build $(BUILD)/scan_shift/pcs_top$(7) || status=1; \
	echo "signoff: control outputs after reset"; \
	$(MAKE) --no-print-directory CHECK_ONLY=1 $(6) || status=1; \
	echo "signoff: top supply drop with each block's current at its own supply pins"; \
	$(MAKE) --no-print-directory CHECK_ONLY=1 $(10) || status=1; \
	echo "signoff: targets of pcs_port"; \
	python3 scripts/targets.py --def $(1)/pcs_port.def --netlist $(1)/pcs_port.v \
	  --partition-report $(SIGNOFF_REPORTS)/pcs_port$(4)/report.json \
	  --top-report $(SIGNOFF_REPORTS)/pcs_top$(4)/report.json --top-drop $(11) $(8) || status=1; \
	echo "signoff: top supply drop with the partitions' load spread over their pins"; \
	python3 scripts/ir_feed.py --def $(2)/pcs_top.def --lef $(3)/pcs_port.lef \
	  --partition-report $(SIGNOFF_REPORTS)/pcs_port$(4)/report.json --top-ir $(SIGNOFF_REPORTS)/pcs_top$(4)/ir || status=1; \
	echo "signoff: targets of pcs_top"; \
	python3 scripts/targets.py --def $(2)/pcs_top.def --netlist $(2)/pcs_top.v \
	  --lef $(3)/pcs_port.lef $(9) || status=1; \
	$(if $(12),echo "signoff: floorplans and keep-outs of both levels"; $(MAKE) --no-print-directory CHECK_ONLY=1 $(12) || status=1;) \
	exit $$status
endef

# The checks alone read the reports of the last runs
signoff-scripts: signoff-top
	@mkdir -p $(OWN_CHECK_VERDICTS) && rm -f $(OWN_CHECK_VERDICTS)/base
	$(MAKE) --no-print-directory CHECK_ONLY=1 own-checks; echo $$? > $(OWN_CHECK_VERDICTS)/base

own-checks: $(call check_needs,top-handoff)
	$(call own_checks,$(PORT)/final,$(TOP)/final,$(TOP_VIEWS),,flat-timing,xcheck,,,,top-ir,$(TOP)/ir/ir_top.log,port-check top-check)

# Revision sources, copied once all of the revision's layouts are built
signoff-eco-sources: eco-port-a eco-top-b
	$(MAKE) --no-print-directory eco-sources-a eco-sources-ab

signoff-port-eco: signoff-eco-sources
	@echo "signoff: whole run of pcs_port revision a"
	signoff run signoff/pcs_port_eco.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-eco-sources signoff-port-eco
	@echo "signoff: whole run of pcs_top revision ab"
	signoff run signoff/pcs_top_eco.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-scripts-eco: signoff-top-eco
	@mkdir -p $(OWN_CHECK_VERDICTS) && rm -f $(OWN_CHECK_VERDICTS)/revision
	$(MAKE) --no-print-directory CHECK_ONLY=1 own-checks-eco; echo $$? > $(OWN_CHECK_VERDICTS)/revision

ECO_PORT_TARGETS = --eco-report $(SIGNOFF_REPORTS)/pcs_port_eco/report.json
ECO_TOP_TARGETS = --eco-report $(SIGNOFF_REPORTS)/pcs_top_eco/report.json

own-checks-eco: $(call check_needs,eco-port-a eco-top-b)
	$(call own_checks,$(ECO_PORT_A)/final,$(ECO_TOP_B)/final,$(ECO_TOP_B)/port,_eco,eco-flat-timing,eco-xcheck,_eco,$(ECO_PORT_TARGETS),$(ECO_TOP_TARGETS),eco-top-ir,$(ECO_TOP_B)/ir/ir_top.log)

# Equivalence of both revisions and of the base's routed netlists
signoff-equivalence: eco-port-a eco-top-b
	@status=0; \
	for check in eco-equiv-a eco-equiv-b eco-equiv-final-a eco-equiv-final-b eco-equiv-base-port eco-equiv-base-top \
	             eco-equiv-fault-a eco-equiv-fault-b; do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory CHECK_ONLY=1 $$check || { echo "signoff: FAIL: $$check"; status=1; }; \
	done; exit $$status
