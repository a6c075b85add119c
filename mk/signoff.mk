# SIGN-OFF
# Both levels to GDS, the partition and its views first, then the command on each level and
# the own checks on the final results. Every step runs even when an earlier one fails, so one
# pass shows every miss; the target fails at the end if any step did.
SIGNOFF_OUT := $(FLOW_BUILD)/signoff_runs
# SIGNOFF_FLAGS=--release holds both levels to the release bars, where nothing may be open.
# The command refuses --record and --release together: record first, then release, in runs
# of their own.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := \
	"signoff run signoff/pcs_port.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/pcs_port" \
	"python3 scripts/power_sources.py --generated $(FLOW_BUILD)/faenzal_pcs/power_sources.toml" \
	"signoff run signoff/faenzal_pcs.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/faenzal_pcs" \
	"$(MAKE) --no-print-directory check-floorplan" \
	"$(MAKE) --no-print-directory check-scan" \
	"$(MAKE) --no-print-directory own-sta" \
	"$(MAKE) --no-print-directory own-sim" \
	"$(MAKE) --no-print-directory power-report-tables"

.PHONY: signoff signoff-selftest
signoff: pcs_port-abstract faenzal_pcs-finish
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "==== $$step"; \
		bash -c "$$step" || { echo "==== FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "==== $$failed step(s) failed"; exit $$(( failed > 0 ))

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
	@mkdir -p $(FLOW_BUILD)/flow_scratch/selftest
	@sed -E '/^sources\.VDD/,/^\]/{s/, \["M9", [0-9.]+, [0-9.]+\],$$/,/}' signoff/faenzal_pcs.toml > $(FLOW_BUILD)/flow_scratch/selftest/one_point_less.toml
	@if python3 scripts/power_sources.py --generated $(FLOW_BUILD)/faenzal_pcs/power_sources.toml \
		--config $(FLOW_BUILD)/flow_scratch/selftest/one_point_less.toml; then \
		echo "FAIL power_sources passes a configuration with a bump point missing"; exit 1; fi
	@echo "PASS a configuration with a bump point missing fails the bump point check"
