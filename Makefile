SHELL := bash
.DEFAULT_GOAL := all
LANES ?= 4
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/scan.mk
include flow/back.mk
include flow/eco.mk
include model/murphi/model.mk

.PHONY: all tools bench function six-lanes model-test xcheck check-route-gate early ci ci-place ci-early ci-check-floorplan ci-check-sram-derate \
	check-sram-derate signoff clean

all: gds views

# tools that the machine image may lack
tools:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install pytest

# function group on the RTL: lock, design.json, every bench run
bench:
	signoff run signoff/sic.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/sic.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the bench's runs on sic_top built with six lanes (tests/six_lanes/run)
six-lanes:
	bash tests/six_lanes/run

model-test:
	python3 -m pytest -q model/test_model.py

xcheck:
	bash tests/xcheck/run.sh

# the route gate of the full route and the ECO, on a first pass's routed database (make route ROUTE_ITERATIONS=1)
check-route-gate:
	BUILD_DIR=$(BUILD_DIR) bash tests/route_gate/run.sh

early: place
	signoff run signoff/sic.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

ci: model-test xcheck function six-lanes ci-place ci-early ci-check-floorplan ci-check-sram-derate

# the flow through scan stitching, as CI runs it
ci-place: scan

ci-early: early

ci-check-floorplan: check-floorplan

# the SRAM check arcs' derate, stricter at every timed macro pin, on the final layout unless DERATE_STAGE names
# another database
DERATE_STAGE ?= final
check-sram-derate: $(BUILD_DIR)/$(DERATE_STAGE).odb
	DERATE_STAGE=$(DERATE_STAGE) $(OPENROAD) scripts/check_sram_derate.tcl

ci-check-sram-derate:
	$(MAKE) --no-print-directory check-sram-derate DERATE_STAGE=3_scan

# every stage to GDS and the views, then each of the project's own checks and the whole sign-off run, which writes
# its figures to runs/signoff.csv, then B1, its layer compare and its sign-off run; all of them run whatever the
# others give, and the target fails if any failed
signoff: all
	@failed=""; \
	for check in check_clocks check-scan check-spares check-sram-derate xcheck; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/sic.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/sic || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory b1 || failed="$$failed b1"; \
	$(MAKE) --no-print-directory check-layers || failed="$$failed check-layers"; \
	signoff run signoff/sic_b1.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/sic_b1 || failed="$$failed signoff-b1"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
