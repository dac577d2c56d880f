# Brunig-LSU build

THREADS ?= 4
LEVELS := lsu_quad lsu_port brunig_lsu
SIGNOFF := signoff

.PHONY: all bench mutants early lock model vectors ci signoff signoff-runs handoff clean

all: flow-all

include flow/flow.mk
include flow/checks_sim.mk
include flow/checks_report.mk

# testbench and mutants through the sign-off command
bench:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

# constraints before routing, on each level's placed database
early: ci-flow
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --early build/$$level/8_place.odb -j $(THREADS) --out build/signoff/$$level.early || exit 1; done

mutants:
	$(SIGNOFF) run signoff/brunig_lsu.toml --only mutants --out build/signoff/brunig_lsu.mutants

lock:
	$(SIGNOFF) lock

# protocol models, outside CI
model:
	bash model/murphi/run.sh

vectors:
	python3 model/check_vectors.py

ci:
	bash .ci/run

clean:
	rm -rf build/*

# Hand-off views of every level
# GDS, netlist, SPEF and SDC of each level, and each partition's LEF,
# Liberty per corner and port budgets.
handoff: flow-all
	@for level in $(LEVELS); do \
		mkdir -p build/handoff/$$level; \
		cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef build/handoff/$$level/; \
		cp constraints/$$level/*.sdc build/handoff/$$level/; \
	done
	@for level in $(flow_partitions); do \
		cp build/$$level/abstract/* build/handoff/$$level/; \
		cp signoff/$$level.toml build/handoff/$$level/$$level.budgets.toml; \
	done
	@echo "handoff: views in build/handoff"

# Sign-off of every level from the routed databases, partitions first
# A failing level does not stop the others; the verdicts are listed at the end.
signoff-runs: handoff
	@for level in $(LEVELS); do \
		echo "signoff: $$level"; \
		$(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --out build/signoff/$$level > build/signoff.$$level.log 2>&1; \
		tail -n 1 build/signoff.$$level.log; \
	done

# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks
signoff: signoff-runs
	-$(MAKE) check-reports check-scan-shift check-reset-x check-bist flat-timing
	@for level in $(LEVELS); do echo "$$level: $$(tail -n 1 build/signoff.$$level.log)"; done

