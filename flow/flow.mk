# Implementation flow

THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_BUILD := build

design_json_lsu_quad ?= designs/lsu_quad.json
design_json_lsu_port ?= designs/lsu_port.json
design_json_brunig_lsu ?= design.json

# Stage order per level
# The top places its partitions before its pins, which line up with theirs.
flow_backend := stitch cts repair groute droute eco patch final
flow_stages_lsu_quad := floorplan pins macros taps pdn scan place $(flow_backend)
flow_stages_lsu_port := floorplan pins macros taps pdn scan place $(flow_backend)
# The top adds a hold margin at its own input ports after the patch.
flow_stages_brunig_lsu := floorplan macros pins taps pdn scan place $(filter-out final,$(flow_backend)) porthold final
flow_partitions := lsu_quad lsu_port
flow_corners := ss tt ff

# Inputs of each stage beyond its own script
# A settings file counts only its section for the stage (FILE#Section).
flow_common := flow/common.tcl flow/platform.tcl
flow_inputs_floorplan = flow/partition_size.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/arrangement.tcl) flow/$(1)/settings.tcl\#Floorplan \
	$(if $(filter brunig_lsu,$(1)),$(foreach p,$(flow_partitions),$(FLOW_BUILD)/$(p)/stamps/abstract.key))
flow_inputs_pins = flow/pin_rows.tcl flow/$(1)/pins.tcl flow/$(1)/settings.tcl\#Pins
flow_inputs_macros = flow/macro_rows.tcl flow/$(1)/macros.tcl $(wildcard flow/$(1)/arrangement.tcl) flow/$(1)/settings.tcl\#Macros
flow_inputs_taps = flow/$(1)/settings.tcl\#Taps
flow_inputs_pdn = $(if $(filter brunig_lsu,$(1)),flow/macro_rows.tcl,flow/partition_pdn.tcl) flow/$(1)/pdn.tcl flow/$(1)/settings.tcl\#Power\ grid
flow_inputs_scan =
flow_inputs_place = flow/$(1)/settings.tcl\#Placement $(wildcard flow/$(1)/regions.tcl) $(wildcard constraints/$(1)/*.sdc)
flow_inputs_stitch = flow/backend.tcl
flow_inputs_cts = flow/backend.tcl $(wildcard flow/$(1)/cts.tcl) $(wildcard constraints/$(1)/*.sdc) \
	$(if $(filter brunig_lsu,$(1)),flow/$(1)/settings.tcl\#Clock\ tree)
flow_inputs_repair = flow/backend.tcl flow/$(1)/settings.tcl\#Hold\ repair $(wildcard constraints/$(1)/*.sdc)
flow_inputs_groute = flow/backend.tcl flow/$(1)/settings.tcl\#Hold\ repair flow/$(1)/settings.tcl\#Routing
flow_inputs_droute = flow/$(1)/settings.tcl\#Routing
flow_inputs_eco = flow/stages/eco_apply.tcl $(wildcard constraints/$(1)/*.sdc)
flow_inputs_patch = flow/stages/patch_apply.tcl $(wildcard constraints/$(1)/*.sdc) flow/$(1)/settings.tcl\#Patch flow/$(1)/settings.tcl\#Routing
flow_inputs_porthold = flow/stages/patch_apply.tcl $(wildcard constraints/$(1)/*.sdc) flow/$(1)/settings.tcl\#Port\ hold flow/$(1)/settings.tcl\#Routing
flow_inputs_final = flow/backend.tcl

flow_rtl = $(if $(wildcard $(design_json_$(1))),$(shell $(PYTHON) flow/design_files.py $(design_json_$(1)) files))

# Run one OpenROAD stage, keep its log and show its progress lines
# $(1) level, $(2) stage checkpoint, $(3) previous checkpoint, $(4) script
define flow_openroad
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) STAGE=$(2) PREVIOUS_STAGE=$(3) THREADS=$(THREADS) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) $(4) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) FAILED"; exit 1; }
	@grep -E '^[a-z]+: ' $(FLOW_BUILD)/$(1)/logs/$(2).log | grep -v '^flow: read' || true
endef

.PHONY: flow-stamps-force
flow-stamps-force:

# Synthesis of one level
define flow_synth_rules
$(FLOW_BUILD)/$(1)/stamps/synth.key: flow-stamps-force
	@$(PYTHON) flow/stamp.py $$@ flow/stages/synth.tcl flow/abc.sh flow/platform.tcl flow/$(1)/settings.tcl\#Synthesis \
		$(design_json_$(1)) $$(call flow_rtl,$(1))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/stamps/synth.key
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) synthesis from $(design_json_$(1))"
	@LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) DESIGN_JSON=$(design_json_$(1)) THREADS=$(THREADS) \
		$(YOSYS) -c flow/stages/synth.tcl < /dev/null > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 \
		|| { grep -i -B2 -A4 error $(FLOW_BUILD)/$(1)/logs/1_synth.log | tail -n 30; echo "flow: $(1) synthesis FAILED"; exit 1; }
	@grep -E "Chip area|cells$$$$" $(FLOW_BUILD)/$(1)/reports/synth_stat.txt | sed 's/^ */flow: $(1) /'

synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
endef

# One placement-flow stage; $(1) level, $(2) stage, $(3) number, $(4) previous stage, $(5) previous number
define flow_stage_rules
$(FLOW_BUILD)/$(1)/stamps/$(2).key: $(FLOW_BUILD)/$(1)/stamps/$(4).key flow-stamps-force
	@$(PYTHON) flow/stamp.py $$@ flow/stages/$(2).tcl $(flow_common) $$(call flow_inputs_$(2),$(1)) \
		$(FLOW_BUILD)/$(1)/stamps/$(4).key

$(FLOW_BUILD)/$(1)/$(3)_$(2).odb: $(FLOW_BUILD)/$(1)/stamps/$(2).key $(if $(5),$(FLOW_BUILD)/$(1)/$(5)_$(4).odb,$(FLOW_BUILD)/$(1)/synth.v)
	$$(call flow_openroad,$(1),$(3)_$(2),$(5)_$(4),flow/stages/$(2).tcl)

$(2)-$(1): $(FLOW_BUILD)/$(1)/$(3)_$(2).odb
endef

define flow_level_rules
$(call flow_synth_rules,$(1))
$(foreach stage,$(flow_stages_$(1)),$(eval $(call flow_stage_rules,$(1),$(stage),$(call flow_position,$(1),$(stage)),$(call flow_before,$(1),$(stage)),$(call flow_before_number,$(1),$(stage)))))
endef

# Position of a stage (synthesis is 1) and the stage before it
flow_index = $(strip $(foreach n,$(shell seq 1 $(words $(flow_stages_$(1)))),$(if $(filter $(2),$(word $(n),$(flow_stages_$(1)))),$(n))))
flow_position = $(shell echo $$(($(call flow_index,$(1),$(2)) + 1)))
flow_before = $(if $(filter 1,$(call flow_index,$(1),$(2))),synth,$(word $(shell echo $$(($(call flow_index,$(1),$(2)) - 1))),$(flow_stages_$(1))))
flow_before_number = $(if $(filter 1,$(call flow_index,$(1),$(2))),,$(call flow_index,$(1),$(2)))

$(foreach level,lsu_quad lsu_port brunig_lsu,$(eval $(call flow_level_rules,$(level))))

# Partition abstracts, one corner a session
# They come from the routed database with its parasitics; CI, which stops at
# placement, writes them from the placed database (ABSTRACT_SOURCE=place).
ABSTRACT_SOURCE ?= final
abstract_checkpoint = $(if $(filter place,$(ABSTRACT_SOURCE)),8_place,$(call flow_position,$(1),final)_final)
define flow_abstract_rules
$(FLOW_BUILD)/$(1)/stamps/abstract.key: $(FLOW_BUILD)/$(1)/stamps/$(ABSTRACT_SOURCE).key flow-stamps-force
	@$(PYTHON) flow/stamp.py $$@ flow/stages/abstract.tcl flow/abstract_lef.py flow/backend.tcl $(flow_common) $(wildcard constraints/$(1)/*.sdc) flow/$(1)/settings.tcl\#Views \
		$(FLOW_BUILD)/$(1)/stamps/$(ABSTRACT_SOURCE).key

$(FLOW_BUILD)/$(1)/abstract/$(1).lef: $(FLOW_BUILD)/$(1)/stamps/abstract.key $(FLOW_BUILD)/$(1)/$(call abstract_checkpoint,$(1)).odb
	@mkdir -p $(FLOW_BUILD)/$(1)/abstract $(FLOW_BUILD)/$(1)/logs
	@for corner in $(flow_corners); do \
		echo "flow: $(1) abstract at $$$$corner"; \
		LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) ABSTRACT_CHECKPOINT=$(call abstract_checkpoint,$(1)) CORNER=$$$$corner THREADS=$(THREADS) \
			$(OPENROAD) -exit -no_init -threads $(THREADS) flow/stages/abstract.tcl \
			> $(FLOW_BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
			|| { tail -n 30 $(FLOW_BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	@$(PYTHON) flow/abstract_lef.py $(FLOW_BUILD)/$(1)/abstract/$(1).lef

abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1).lef
endef

$(foreach level,$(flow_partitions),$(eval $(call flow_abstract_rules,$(level))))

# GDS of each routed level; the top merges its partitions' GDS
define flow_gds_rules
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/$(call flow_position,$(1),final)_final.odb flow/gds.sh $(2)
	@echo "flow: $(1) GDS"
	@bash flow/gds.sh $(1) $(FLOW_BUILD)/$(1) $(2) > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/$(1)/logs/gds.log; echo "flow: $(1) GDS FAILED"; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(FLOW_BUILD)/$(1)/logs/gds.log | sort | uniq -c | head -n 5 || true

gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
endef
$(foreach p,$(flow_partitions),$(eval $(call flow_gds_rules,$(p),)))
$(eval $(call flow_gds_rules,brunig_lsu,$(foreach p,$(flow_partitions),$(FLOW_BUILD)/$(p)/final.gds)))

# Every level to GDS with its views
flow-all: gds-brunig_lsu $(foreach p,$(flow_partitions),gds-$(p) abstract-$(p))

# The top reads its partitions as macros
$(FLOW_BUILD)/brunig_lsu/stamps/floorplan.key: $(foreach p,$(flow_partitions),$(FLOW_BUILD)/$(p)/stamps/abstract.key)
$(FLOW_BUILD)/brunig_lsu/2_floorplan.odb: $(foreach p,$(flow_partitions),$(FLOW_BUILD)/$(p)/abstract/$(p).lef)

.PHONY: $(foreach level,lsu_quad lsu_port brunig_lsu,$(foreach stage,synth $(flow_stages_$(level)),$(stage)-$(level))) \
	abstract-lsu_quad abstract-lsu_port ci-flow check-floorplan flow-all \
	$(foreach level,lsu_quad lsu_port brunig_lsu,gds-$(level))

# Every level through placement, as CI runs it
# The partitions are placed and their abstracts written before the top.
# The stages stop on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or cell, and an unconnected supply.
ci-flow: $(FLOW_BUILD)/brunig_lsu/8_place.odb

# Floorplan and scan targets of every placed level, then the check's own bad inputs
# Each bad input must fail on the rule that it breaks.
check-floorplan: ci-flow
	@for level in lsu_quad lsu_port brunig_lsu; do \
		LEVEL_DIR=$(FLOW_BUILD)/$$level $(PYTHON) scripts/check_floorplan.py $$level || exit 1; \
	done
	@echo "check-floorplan: tests/cases/floorplan_bad_channel.tcl must fail on its channel"
	@! $(PYTHON) scripts/check_floorplan.py brunig_lsu --settings tests/cases/floorplan_bad_channel.tcl \
		> $(FLOW_BUILD)/floorplan_bad_channel.log
	@grep '^FAIL channels in settings' $(FLOW_BUILD)/floorplan_bad_channel.log
	@echo "check-floorplan: tests/cases/floorplan_bad_orientation.json must fail on its orientation"
	@! $(PYTHON) scripts/check_floorplan.py lsu_quad --layout tests/cases/floorplan_bad_orientation.json \
		> $(FLOW_BUILD)/floorplan_bad_orientation.log
	@grep '^FAIL macro orientation' $(FLOW_BUILD)/floorplan_bad_orientation.log
	@echo "check-floorplan: PASS"
