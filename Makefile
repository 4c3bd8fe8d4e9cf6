# Culcairn-SCU build: model, bench, flow stages, own checks and sign-off

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8
CONFIG := signoff/culcairn_scu.toml

include flow/Makefile.inc

.PHONY: all test ci model vectors bench mutants coverage synth floorplan place route final \
        early check-floorplan own signoff clean

all: final

# reference model and its vectors
model:
	python3 -m unittest model/test_model.py

vectors:
	python3 model/make_vectors.py

# function checks of the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

# flow stages
synth: flow-synth

floorplan: flow-floorplan

place: flow-place

route:
	$(ORFS) route

final:
	$(ORFS) finish

# constraints and taps on the placed database, in every mode and corner
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# floorplan and scan targets on the placed database
check-floorplan: place
	openroad -python -exit flow/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb \
	    --min-routing-layer M1 --max-routing-layer M7

# what continuous integration runs
ci: model bench mutants coverage early check-floorplan
	@echo "ci: 6 passed, 0 failed"

test: ci

# full sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff
