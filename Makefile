# Alewife-RDC

NUM_CORES ?= 8
export NUM_CORES

# Physical design flow
# Results go to build/flow/. flow/stages.py redoes a stage only when the
# content of its inputs has changed.

.PHONY: platform synth floorplan place cts route final views check-floorplan ci-flow

platform synth floorplan place cts route views:
	python3 flow/stages.py $@

# The feed points follow the M7 straps, so they are written again from the
# final database. A change shows in git.
final:
	python3 flow/stages.py $@
	openroad -python -exit scripts/power_sources.py --odb build/flow/6_final.odb

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py

# CI's flow runs through the placement report, which stops on an
# unconstrained endpoint. The keep-out check needs a legal placement, because
# global placement ignores the macro halos and leaves cells inside them.
ci-flow: place check-floorplan

# Pin order and scan chains of the final database, for the SoC and the
# tester. views/alewife_rdc_pins.csv is a committed copy of the pin order.
.PHONY: pin-order scan-chains
pin-order:
	openroad -python -exit scripts/write_pin_order.py --odb build/flow/6_final.odb --out build/flow/alewife_rdc_pins.csv

scan-chains:
	openroad -python -exit scripts/write_scan_chains.py --odb build/flow/6_final.odb --out build/flow/alewife_rdc_scan.stil

# Reference model and test cases

.PHONY: cases model-test
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# Sign-off and the project's own checks
# signoff is the machine's sign-off command. Each --only run gets its own
# folder, because a run empties the folder it writes to. The configuration
# names the derived platform, so it is built first.

SIGNOFF = signoff run signoff/alewife_rdc.toml
# The run that the README quotes records its figures: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=

.PHONY: bench signoff-function reset-x scan-shift own-checks flow-checks signoff ci
bench: platform
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

FUNCTION_CORES ?= $(NUM_CORES)
signoff-function: platform
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/function

reset-x:
	python3 scripts/check_reset_x.py

scan-shift: scan-chains
	python3 scripts/check_scan_shift.py build/flow/6_final.v --chains build/flow/alewife_rdc_scan.stil

# The placement report's endpoint gate and the routing report's parser,
# each shown to stop on a bad input, and the planted faults' patches, which
# the release run applies to a copy and which stop applying when the RTL
# moves under them
flow-checks:
	sta -no_init -exit tests/flow/unconstrained_gate.tcl
	sta -no_init -exit tests/flow/route_violations.tcl
	for patch in tests/faults/*.patch; do git apply --check $$patch || exit 1; done

own-checks: reset-x scan-shift
	python3 scripts/check_slvt.py build/flow/6_final.odb
	python3 scripts/check_straps.py build/flow/6_final.odb
	$(PYTHON_EXE) scripts/check_gds_layers.py build/flow/6_final.gds
	python3 scripts/check_chains.py build/flow/6_final.odb

# The committed views in views/ are compared with the ones built here.
signoff: final views own-checks pin-order
	$(SIGNOFF) $(SIGNOFF_FLAGS)

# CI synthesizes on every core, then runs two lanes side by side, the rest of
# the flow on one half of the cores and the function checks on the other.
# signoff takes every core it can see unless told, so each run gets -j.
# Output is held per target to keep the log readable.
CI_FUNCTION_CORES = $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )))
CI_FLOW_CORES = $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - $(NUM_CORES) / 2 : 1 )))

ci: export PLACE_TIMING_DRIVEN = 0
ci:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -j 2 --output-sync=target \
	    ci-flow model-test reset-x flow-checks signoff-function \
	    NUM_CORES=$(CI_FLOW_CORES) FUNCTION_CORES=$(CI_FUNCTION_CORES)
	$(SIGNOFF) --early build/flow/3_4_detail_place.odb -j $(NUM_CORES) --out build/signoff/early
