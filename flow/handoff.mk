# Hand-off views

HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_CHECK_DIR := $(FLOW_BUILD)/checks/handoff
TCLSH ?= tclsh
handoff_levels := $(flow_partitions) brunig_lsu
handoff_modes := func bist shift flow

.PHONY: check-handoff

# Routed inputs
# A routed file that exists is named by its absolute path, for which the
# flow has no rule, so make compares its time with the view's but never
# takes it back through the flow's stamps. A missing one is built by the
# flow target given as the second argument.
handoff_input = $(if $(wildcard $(1)),$(abspath $(1)),$(2))
handoff_final = $(call handoff_input,$(FLOW_BUILD)/$(1)/$(2),$(FLOW_BUILD)/$(1)/$(call flow_position,$(1),final)_final.odb)

# GDS, netlist, SPEF and SDC of one level
# ASAP7 has one extraction model and its corners differ only in Liberty, so
# the one extracted SPEF serves every corner. Each mode's SDC gets the
# level's shared constraints inlined, so that it reads on its own.
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_input,$(FLOW_BUILD)/$(1)/final.gds,$(FLOW_BUILD)/$(1)/final.gds)
	@mkdir -p $$(@D)
	@cp $(FLOW_BUILD)/$(1)/final.gds $$@
	@echo "handoff: $$@"

$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_final,$(1),final.v)
	@mkdir -p $$(@D)
	@cp $(FLOW_BUILD)/$(1)/final.v $$@
	@echo "handoff: $$@"

$(foreach corner,$(flow_corners),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(call handoff_final,$(1),final.spef)
	@mkdir -p $$(@D)
	@cp $(FLOW_BUILD)/$(1)/final.spef $$@
	@echo "handoff: $$@"

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc constraints/$(1)/$(1).sdc
	@mkdir -p $$(@D)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		sys.stdout.write(re.sub(r"^source (constraints/\S+)\n", lambda line: open(line.group(1)).read(), text, flags=re.M))' \
		$$< > $$@
	@echo "handoff: $$@"
endef

# LEF, Liberty and budget of one partition
# The views are the flow's own abstracts, and the budget is written from the
# SDC of every mode and the partition's sign-off bounds.
define handoff_partition_rules
$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_input,$(FLOW_BUILD)/$(1)/abstract/$(1).lef,$(FLOW_BUILD)/$(1)/abstract/$(1).lef)
	@mkdir -p $$(@D)
	@cp $(FLOW_BUILD)/$(1)/abstract/$(1).lef $$@
	@echo "handoff: $$@"

$(HANDOFF_DIR)/$(1)/$(1)_budget.toml: flow/handoff_budget.tcl $(wildcard constraints/$(1)/*.sdc) signoff/$(1).toml
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@$(TCLSH) flow/handoff_budget.tcl $(1) $$@ > $(HANDOFF_DIR)/logs/$(1)_budget.log 2>&1 \
		|| { cat $(HANDOFF_DIR)/logs/$(1)_budget.log; rm -f $$@; exit 1; }
	@$(PYTHON) -c 'import sys, tomllib; tomllib.load(open(sys.argv[1], "rb"))' $$@ || { rm -f $$@; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/logs/$(1)_budget.log
endef

define handoff_partition_lib
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(call handoff_input,$(FLOW_BUILD)/$(1)/abstract/$(1)_$(2).lib,$(FLOW_BUILD)/$(1)/abstract/$(1).lef)
	@mkdir -p $$(@D)
	@cp $(FLOW_BUILD)/$(1)/abstract/$(1)_$(2).lib $$@
	@echo "handoff: $$@"
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(flow_partitions),$(eval $(call handoff_partition_rules,$(level))))
$(foreach level,$(flow_partitions),$(foreach corner,$(flow_corners),$(eval $(call handoff_partition_lib,$(level),$(corner)))))

# LEF and Liberty of the top, one corner a session
# The tile places and times the ring as one block. The views come from the
# routed top with its partitions' Liberty and its own extracted parasitics.
handoff_top_dir := $(HANDOFF_DIR)/brunig_lsu
handoff_top_views := $(handoff_top_dir)/brunig_lsu.lef $(foreach corner,$(flow_corners),$(handoff_top_dir)/brunig_lsu_$(corner).lib)
$(handoff_top_views) &: flow/stages/handoff_views.tcl flow/backend.tcl $(flow_common) $(wildcard constraints/brunig_lsu/*.sdc) \
		$(call handoff_final,brunig_lsu,final.odb) $(call handoff_final,brunig_lsu,final.spef) \
		$(foreach p,$(flow_partitions),$(foreach corner,$(flow_corners),\
			$(call handoff_input,$(FLOW_BUILD)/$(p)/abstract/$(p)_$(corner).lib,$(FLOW_BUILD)/$(p)/abstract/$(p).lef)))
	@mkdir -p $(handoff_top_dir) $(HANDOFF_DIR)/logs
	@for corner in $(flow_corners); do \
		echo "handoff: brunig_lsu views at $$corner"; \
		LEVEL=brunig_lsu LEVEL_DIR=$(FLOW_BUILD)/brunig_lsu CORNER=$$corner VIEW_DIR=$(handoff_top_dir) THREADS=$(THREADS) \
			$(OPENROAD) -exit -no_init -threads $(THREADS) flow/stages/handoff_views.tcl \
			> $(HANDOFF_DIR)/logs/brunig_lsu_$$corner.log 2>&1 \
			|| { tail -n 30 $(HANDOFF_DIR)/logs/brunig_lsu_$$corner.log; echo "handoff: brunig_lsu views at $$corner FAILED"; exit 1; }; \
	done

# Every view of every level
handoff_views := $(handoff_top_views) \
	$(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level)/$(level).gds $(HANDOFF_DIR)/$(level)/$(level).v \
		$(foreach corner,$(flow_corners),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
		$(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc)) \
	$(foreach level,$(flow_partitions),$(HANDOFF_DIR)/$(level)/$(level).lef $(HANDOFF_DIR)/$(level)/$(level)_budget.toml \
		$(foreach corner,$(flow_corners),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))

# Presence and reading of every view, then the top linked into a tile
# The bad case runs first on a copy of the views without the top's fast
# Liberty, and must fail on that view even while the views are missing.
check-handoff:
	@rm -rf $(HANDOFF_CHECK_DIR)/missing_view
	@mkdir -p $(HANDOFF_CHECK_DIR)/missing_view
	@if [ -d $(HANDOFF_DIR) ]; then cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_CHECK_DIR)/missing_view/; fi
	@rm -f $(HANDOFF_CHECK_DIR)/missing_view/brunig_lsu/brunig_lsu_ff.lib
	@echo "check-handoff: views without brunig_lsu_ff.lib must fail on that view"
	@! HANDOFF_DIR=$(HANDOFF_CHECK_DIR)/missing_view WORK_DIR=$(HANDOFF_CHECK_DIR)/missing_view_work \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_handoff.tcl > $(HANDOFF_CHECK_DIR)/missing_view.log 2>&1
	@grep '^FAIL missing brunig_lsu/brunig_lsu_ff.lib' $(HANDOFF_CHECK_DIR)/missing_view.log
	@HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_CHECK_DIR)/work \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_handoff.tcl > $(HANDOFF_CHECK_DIR)/check.log 2>&1; \
		status=$$?; \
		grep -E '^(check_handoff: |FAIL )' $(HANDOFF_CHECK_DIR)/check.log; \
		[ $$status -eq 0 ] || { echo "check-handoff: FAIL (openroad exit $$status, see $(HANDOFF_CHECK_DIR)/check.log)"; exit 1; }
	@echo "check-handoff: PASS"
