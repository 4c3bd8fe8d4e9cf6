# Culcairn-SCU build: model, bench, flow stages, own checks and sign-off

SHELL := /bin/bash
# Layout stages give the same result only at the same thread count, so the count is fixed here
override NUM_CORES := 6
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record
CONFIG := signoff/culcairn_scu.toml

include flow/Makefile.inc

.PHONY: all test ci ci-function ci-layout picture model vectors bench mutants coverage formal synth floorplan place route final \
        early check-floorplan own flat-timing views pin-access footprint signoff clean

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

# proofs: every copy of the M31 adders equals the sum modulo p, and control mutant 90 changes no output
# of the fold unit under the sequencer's schedule
formal:
	tests/formal/reduction/prove.sh
	tests/formal/mutant_90/prove.sh

# flow stages
synth: flow-synth

floorplan: flow-floorplan

place: flow-place

route: flow-route

final: flow-final

# constraints and taps on the placed database, in every mode and corner
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# floorplan and scan targets on the placed database
check-floorplan: place
	openroad -python -exit flow/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb \
	    --config flow/config.mk

# what continuous integration runs: the function checks beside the flow through global placement, whose
# database the early sign-off run and the floorplan check read
GLOBAL_PLACE_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-function ci-layout
	@echo "ci: 7 passed, 0 failed"

ci-function:
	$(MAKE) --no-print-directory -j 1 model bench mutants coverage formal

ci-layout:
	$(MAKE) --no-print-directory -j 1 flow-global-place
	signoff run $(CONFIG) --early $(GLOBAL_PLACE_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)
	openroad -python -exit flow/scripts/check_floorplan.py $(GLOBAL_PLACE_ODB) \
	    --config flow/config.mk

test: ci

# the project's own checks on the final layout, with the parasitics that the sign-off run extracted
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/culcairn_scu
SDC := flow/constraints/culcairn_scu.sdc
SPEF_SLOW := $(SIGNOFF_OUT)/parasitics/SS.spef
SPEF_FAST := $(SIGNOFF_OUT)/parasitics/FF.spef
SPEF_TYPICAL := $(SIGNOFF_OUT)/parasitics/TT.spef

own:
	python3 scripts/loop_report.py $(FINAL_ODB) $(SDC) --spef-slow $(SPEF_SLOW) --spef-fast $(SPEF_FAST) \
	    --work build/own/loop_report
	openroad -python -no_splash -exit scripts/vt_mix.py $(FINAL_ODB)
	openroad -python -no_splash -exit scripts/utilization.py $(FINAL_ODB)
	CLOCK_DB=$(FINAL_ODB) CLOCK_SDC=$(SDC) CLOCK_SPEF_SLOW=$(SPEF_SLOW) CLOCK_SPEF_FAST=$(SPEF_FAST) \
	    CLOCK_SPEF_TYPICAL=$(SPEF_TYPICAL) \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl
	scripts/xprop_sim.sh
	python3 tests/scan/scan_shift.py $(FINAL_ODB) $(FLOW_REPORTS)/scan_chains.rpt
	openroad -python -exit flow/scripts/check_floorplan.py $(FINAL_ODB) \
	    --config flow/config.mk --growth 10
	$(MAKE) --no-print-directory flat-timing

# the ports timed flat in a test top, a chip register behind each keeping its budget, against the block alone
flat-timing:
	FLAT_DB=$(FINAL_ODB) FLAT_SPEF_SLOW=$(SPEF_SLOW) FLAT_SPEF_FAST=$(SPEF_FAST) FLAT_WORK=build/own/flat_timing \
	  openroad -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

# hand-off views from the final layout and sign-off's parasitics: a timing model per corner in its own session,
# and constraints that stand alone for each mode and corner; the check times the layout against them
VIEWS := build/views
VIEWS_RUN = VIEWS_DB=$(FINAL_ODB) VIEWS_SDC=$(SDC) VIEWS_DIR=$(VIEWS) \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit

views:
	test -f $(FINAL_ODB) && test -f $(SPEF_SLOW) && test -f $(SPEF_FAST)
	$(VIEWS_RUN) flow/scripts/views.tcl
	VIEWS_CORNER=slow VIEWS_SPEF=$(SPEF_SLOW) $(VIEWS_RUN) flow/scripts/views.tcl
	VIEWS_CORNER=fast VIEWS_SPEF=$(SPEF_FAST) $(VIEWS_RUN) flow/scripts/views.tcl
	for mode in func shift; do \
	  VIEWS_MODE=$$mode VIEWS_CORNER=slow VIEWS_SPEF=$(SPEF_SLOW) $(VIEWS_RUN) flow/scripts/views_sdc.tcl || exit 1; \
	  VIEWS_MODE=$$mode VIEWS_CORNER=fast VIEWS_SPEF=$(SPEF_FAST) $(VIEWS_RUN) flow/scripts/views_sdc.tcl || exit 1; \
	done
	rm -f $(VIEWS)/culcairn_scu.sdc
	python3 scripts/check_views.py $(VIEWS) --database $(FINAL_ODB) --work build/views_check --threads 4
	$(MAKE) --no-print-directory pin-access
	$(MAKE) --no-print-directory footprint

# chip-level routes of the three abutted pairs (R0|R0, R0|MY, MX above R0) against the abstract, every
# signal pin to a buffer in front of it
pin-access:
	PIN_ACCESS_LEF=$(VIEWS)/culcairn_scu.lef PIN_ACCESS_WORK=build/pin_access \
	  openroad -no_init -no_splash -threads 2 -exit scripts/check_pin_access.tcl

# outline, pins and M9 straps of the abstract and the final layout against those of release 1.1
footprint:
	openroad -python -no_splash -exit scripts/footprint.py check $(VIEWS)/culcairn_scu.lef $(FINAL_ODB) \
	    doc/footprint_1_1.txt

# floorplan picture of the final layout for the README, cells coloured by unit
PICTURE := build/floorplan.png

picture:
	test -f $(FINAL_ODB)
	openroad -python -no_splash -threads 1 -exit flow/scripts/floorplan_image.py $(FINAL_ODB) $(PICTURE)

# full sign-off from a clean checkout: the flow to GDS with the ECO, the sign-off command, then the own checks
# (--record renews runs/signoff.csv)
signoff: flow-eco
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j 2 --output-sync=target own views || status=1; \
	$(MAKE) picture || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
