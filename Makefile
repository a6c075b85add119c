# Faenzal-PCS build: make ci (the test command), make signoff, make model

SHELL := /bin/bash
.DEFAULT_GOAL := ci
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: ci signoff vectors check-vectors

# VECTORS AND MODEL CHECKS
vectors:
	python3 model/gen_cases.py --out tests/cases

check-vectors:
	python3 tests/test_model.py
	python3 model/gen_cases.py --out build/vectors_check
	for file in build/vectors_check/*; do diff -q $$file tests/cases/$$(basename $$file) || exit 1; done

# PLAN TABLE
# Cells and area per unit of both levels' synthesis netlists, which the plan includes. The
# netlists are read as they stand, so this starts no synthesis.
.PHONY: unit-table
unit-table:
	python3 scripts/unit_table.py --level pcs_port $(FLOW_BUILD)/pcs_port/synth.v 22000 \
		--level faenzal_pcs $(FLOW_BUILD)/faenzal_pcs/synth.v 12000 > doc/unit_cells.rst.new \
		|| { rm -f doc/unit_cells.rst.new; exit 1; }
	mv doc/unit_cells.rst.new doc/unit_cells.rst

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SCAN PATH CHECK
# The structure behind the scan-port multicycle paths, on the placed partition, then on a
# copy where scan_in[0] also feeds a D pin, which must fail.
SCAN_CHECK_ENV = DESIGN=pcs_port BUILD_DIR=build/pcs_port THREADS=$(THREADS) PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TMPDIR=/tmp

.PHONY: check-scan check-scan-selftest
check-scan: pcs_port-place
	$(SCAN_CHECK_ENV) openroad -no_init -exit scripts/check_scan_paths.tcl

check-scan-selftest: pcs_port-place
	@mkdir -p build/selftest
	$(SCAN_CHECK_ENV) SOURCE_DB=build/pcs_port/3_place.odb TARGET_DB=build/selftest/scan_into_data.odb \
		openroad -no_init -exit tests/cases/flow_scan_into_data.tcl > build/selftest/scan_into_data.log 2>&1
	@if $(SCAN_CHECK_ENV) CHECK_DB=build/selftest/scan_into_data.odb openroad -no_init -exit scripts/check_scan_paths.tcl \
		> build/selftest/check_scan_paths.log 2>&1; then echo "FAIL check_scan_paths passes on a scan input into D"; exit 1; fi
	@grep -E '^FAIL scan_inputs' build/selftest/check_scan_paths.log && echo "PASS scan input into D fails the scan path check"
