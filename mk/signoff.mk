# SIGN-OFF
# Release 1.0 and the ECO to GDS, each partition and its views first, then the command on each
# level of both, the placement checks of release 1.0 and every own check on the ECO'd design.
# Every step runs even when an earlier one fails, so one pass shows every miss; the target fails
# at the end if any step did.
SIGNOFF_OUT := $(FLOW_BUILD)/signoff_runs
# The top ECO configuration reads the partition's report from this folder.
ECO_SIGNOFF_OUT := $(FLOW_BUILD)/eco/signoff_runs
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := \
	"signoff run signoff/pcs_port.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/pcs_port" \
	"python3 scripts/power_sources.py --generated $(FLOW_BUILD)/faenzal_pcs/power_sources.toml" \
	"signoff run signoff/faenzal_pcs.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/faenzal_pcs" \
	"$(MAKE) --no-print-directory check-floorplan" \
	"$(MAKE) --no-print-directory check-scan" \
	"signoff run signoff/pcs_port_eco.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(ECO_SIGNOFF_OUT)/pcs_port_eco" \
	"python3 scripts/power_sources.py --generated $(FLOW_BUILD)/eco/faenzal_pcs/power_sources.toml" \
	"signoff run signoff/faenzal_pcs_eco.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(ECO_SIGNOFF_OUT)/faenzal_pcs_eco" \
	"$(MAKE) --no-print-directory eco-own-checks"

.PHONY: signoff signoff-release signoff-selftest
signoff: pcs_port-abstract faenzal_pcs-finish eco
	@mkdir -p $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "==== $$step"; \
		bash -c "$$step" || { echo "==== FAILED: $$step"; failed=$$((failed + 1)); }; \
		done; \
	echo "==== $$failed step(s) failed"; exit $$(( failed > 0 ))

# RELEASE
# The command takes --record and --release only in runs of their own. Each configuration is
# recorded and then released, one at a time and the partition first, since a top's levels check
# reads its partition's report. The first failure stops the target. runs/signoff.csv then holds
# the recorded figures, to be committed.
RELEASE_CONFIGS ?= pcs_port faenzal_pcs pcs_port_eco faenzal_pcs_eco
release_out = $(if $(filter %_eco,$(1)),$(ECO_SIGNOFF_OUT),$(SIGNOFF_OUT))/$(1)
signoff-release:
	@$(foreach config,$(RELEASE_CONFIGS),$(foreach flag,--record --release,\
		echo "==== signoff run signoff/$(config).toml $(flag)" && \
		signoff run signoff/$(config).toml $(flag) -j $(FLOW_THREADS) --out $(call release_out,$(config)) && )) \
	echo "==== released: $(RELEASE_CONFIGS)"

# BUMP POINTS
# The top's sign-off configuration holds the bump points of its last layout. They are copied
# from the finish stage with this target, and the sign-off steps above check that they match.
.PHONY: power-sources
power-sources: faenzal_pcs-finish
	python3 scripts/power_sources.py --generated $(FLOW_BUILD)/faenzal_pcs/power_sources.toml --write

# OWN CHECKS ON BAD INPUTS, AFTER ROUTING
# The bump point check fails on a copy of the configuration without its last VDD point.
signoff-selftest:
	$(MAKE) --no-print-directory own-sta-selftest
	$(MAKE) --no-print-directory own-sim-selftest
	$(MAKE) --no-print-directory power-report-selftest
	$(MAKE) --no-print-directory eco-graft-selftest
	@mkdir -p $(FLOW_BUILD)/flow_scratch/selftest
	@sed -E '/^sources\.VDD/,/^\]/{s/, \["M9", [0-9.]+, [0-9.]+\],$$/,/}' signoff/faenzal_pcs_common.toml > $(FLOW_BUILD)/flow_scratch/selftest/one_point_less.toml
	@if python3 scripts/power_sources.py --generated $(FLOW_BUILD)/faenzal_pcs/power_sources.toml \
		--config $(FLOW_BUILD)/flow_scratch/selftest/one_point_less.toml; then \
		echo "FAIL power_sources passes a configuration with a bump point missing"; exit 1; fi
	@echo "PASS a configuration with a bump point missing fails the bump point check"
