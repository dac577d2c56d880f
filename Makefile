# Brunig-LSU build

THREADS ?= 4
LEVELS := lsu_quad lsu_port brunig_lsu
SIGNOFF := signoff

.PHONY: all bench mutants early lock model vectors ci signoff signoff-runs handoff clean

all: flow-all

include flow/flow.mk
include flow/checks_sim.mk
include flow/checks_report.mk
include flow/handoff.mk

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
# GDS, netlist, SPEF per corner and SDC per mode of each level, LEF and
# Liberty per corner of the partitions and of the top, and each partition's
# port budgets, in build/handoff/LEVEL. Routed levels that exist are taken
# as they stand, so run make flow-all first to bring them up to date.
handoff: $(handoff_views)
	@echo "handoff: $(words $(handoff_views)) views of $(handoff_levels) in $(HANDOFF_DIR)"

# Sign-off of every level from the routed databases, partitions first
# A failing level does not stop the others; the verdicts are listed at the end.
signoff-runs: flow-all handoff
	@for level in $(LEVELS); do \
		echo "signoff: $$level"; \
		$(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --out build/signoff/$$level > build/signoff.$$level.log 2>&1; \
		tail -n 1 build/signoff.$$level.log; \
	done

# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks
# Every check runs even after a failure, and the target fails at the end
# unless every level says SIGNOFF PASS and every check passed.
signoff: signoff-runs
	@$(MAKE) -k check-reports check-scan-shift check-reset-x check-bist check-handoff; echo $$? > build/signoff.checks.status
	@status=0; \
	for level in $(LEVELS); do \
		verdict=$$(tail -n 1 build/signoff.$$level.log); \
		echo "$$level: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	if [ "$$(cat build/signoff.checks.status)" != 0 ]; then echo "signoff: the project's checks failed"; status=1; fi; \
	exit $$status

