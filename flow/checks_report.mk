# Checks of the routed hierarchy beyond the sign-off command
# These read the routed levels and never rebuild them. Each check is then
# shown failing on its own bad input from tests/cases.

CHECKS_DIR := $(FLOW_BUILD)/checks
report_checks := check-routed-floorplan check-vt-mix check-macro-slack check-clock-balance flat-timing check-idle-power

.PHONY: check-reports $(report_checks)

# Every check in turn, failing at the end if any failed
check-reports:
	@failed=""; \
	for check in $(report_checks); do \
		echo "check-reports: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-reports: FAIL$$failed"; exit 1; fi; \
	echo "check-reports: PASS"

# Utilisation and channels of the routed levels
check-routed-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@for level in lsu_quad lsu_port brunig_lsu; do \
		LEVEL_DIR=$(FLOW_BUILD)/$$level $(PYTHON) scripts/check_floorplan.py $$level --routed || exit 1; \
	done
	@echo "check-routed-floorplan: tests/cases/routed_bad_utilisation.json must fail on its utilisation"
	@! $(PYTHON) scripts/check_floorplan.py lsu_quad --routed --layout tests/cases/routed_bad_utilisation.json \
		> $(CHECKS_DIR)/routed_bad_utilisation.log
	@grep '^FAIL utilisation' $(CHECKS_DIR)/routed_bad_utilisation.log
	@echo "check-routed-floorplan: PASS"

# SLVT share of every level and of the hierarchy
check-vt-mix:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_vt_mix.py
	@echo "check-vt-mix: tests/cases/vt_bad_quad.v must fail on its SLVT share"
	@! $(PYTHON) scripts/check_vt_mix.py --netlist lsu_quad=tests/cases/vt_bad_quad.v > $(CHECKS_DIR)/vt_bad_quad.log
	@grep '^FAIL lsu_quad: ' $(CHECKS_DIR)/vt_bad_quad.log
	@echo "check-vt-mix: PASS"

# Setup slack at the register files of each partition, func at SS
check-macro-slack:
	@mkdir -p $(CHECKS_DIR)/macro_slack
	@for level in lsu_quad lsu_port; do \
		LEVEL=$$level LEVEL_DIR=$(FLOW_BUILD)/$$level OUT_DIR=$(CHECKS_DIR)/macro_slack \
			$(OPENROAD) -exit -no_init -threads 4 scripts/macro_slack.tcl > $(CHECKS_DIR)/macro_slack/$$level.log 2>&1; \
		status=$$?; \
		grep -E '^(macro_slack|flow): |^Error' $(CHECKS_DIR)/macro_slack/$$level.log; \
		[ $$status -eq 0 ] || { echo "macro_slack: $$level FAIL (openroad exit $$status)"; exit 1; }; \
	done
	@echo "check-macro-slack: tests/cases/macro_slack_tight.sdc must fail on its slack"
	@! LEVEL=lsu_quad LEVEL_DIR=$(FLOW_BUILD)/lsu_quad OUT_DIR=$(CHECKS_DIR)/macro_slack_bad MACRO_SDC=tests/cases/macro_slack_tight.sdc \
		$(OPENROAD) -exit -no_init -threads 4 scripts/macro_slack.tcl > $(CHECKS_DIR)/macro_slack_tight.log 2>&1
	@grep '^macro_slack: lsu_quad FAIL into' $(CHECKS_DIR)/macro_slack_tight.log
	@echo "check-macro-slack: PASS"

# Clock insertion of each level and the balance between partitions
check-clock-balance:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_clock_balance.py
	@echo "check-clock-balance: tests/cases/clock_unbalanced must fail on its balance"
	@! $(PYTHON) scripts/check_clock_balance.py --summaries tests/cases/clock_unbalanced > $(CHECKS_DIR)/clock_unbalanced.log
	@grep '^FAIL balance ss' $(CHECKS_DIR)/clock_unbalanced.log
	@echo "check-clock-balance: PASS"

# Flat timing of both levels with their extracted parasitics
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/flat_timing.py
	@echo "flat-timing: tests/cases/flat_bad_quad.spef must fail on its read"
	@! $(PYTHON) scripts/flat_timing.py --modes func --corners ss --spef lsu_quad=tests/cases/flat_bad_quad.spef \
		--out $(CHECKS_DIR)/flat_bad > $(CHECKS_DIR)/flat_bad_quad.log
	@grep '^flat_timing: FAIL func ss: sta exited' $(CHECKS_DIR)/flat_bad_quad.log
	@grep 'net missing_net not found' $(CHECKS_DIR)/flat_bad/func_ss.log | head -n 1
	@echo "flat-timing: PASS"

# Standard-cell power with the elements configured and idle, against the workload
# The bad cases run first, so they are seen to fail even while the routed
# levels are missing.
check-idle-power:
	@mkdir -p $(CHECKS_DIR)/idlepower
	@echo "check-idle-power: tests/cases/idle_power_high must fail on its idle share"
	@! $(PYTHON) scripts/check_idle_power.py --reports tests/cases/idle_power_high \
		> $(CHECKS_DIR)/idlepower/idle_power_high.log
	@grep '^FAIL idle share' $(CHECKS_DIR)/idlepower/idle_power_high.log
	@echo "check-idle-power: tests/cases/idle_window_length must fail on its idle window"
	@! $(PYTHON) scripts/check_idle_power.py --reports tests/cases/idle_window_length \
		> $(CHECKS_DIR)/idlepower/idle_window_length.log
	@grep '^idle_power: FAIL idle: the netlist window lasts' $(CHECKS_DIR)/idlepower/idle_window_length.log
	@echo "check-idle-power: tests/cases/idle_window_shift must fail on its window's start"
	@! $(PYTHON) scripts/check_idle_power.py --reports tests/cases/idle_window_shift \
		> $(CHECKS_DIR)/idlepower/idle_window_shift.log
	@grep '^idle_power: FAIL idle: window_on rose in cycle 513 of the netlist run and 514' $(CHECKS_DIR)/idlepower/idle_window_shift.log
	@$(PYTHON) scripts/check_idle_power.py
	@echo "check-idle-power: PASS"
