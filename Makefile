# Brunig-LSU build

THREADS ?= 4
LEVELS := lsu_quad lsu_port brunig_lsu
SIGNOFF := signoff

.PHONY: all bench mutants early lock model vectors ci signoff clean

all: place-lsu_quad place-lsu_port place-brunig_lsu

include flow/flow.mk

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
