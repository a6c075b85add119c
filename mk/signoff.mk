# SIGN-OFF
# Both levels to GDS, the partition and its views first, then the command on each level and
# the own checks on the final results. Every step runs even when an earlier one fails, so one
# pass shows every miss; the target fails at the end if any step did.
SIGNOFF_OUT := $(FLOW_BUILD)/signoff_runs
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

.PHONY: signoff signoff-release signoff-selftest
signoff: pcs_port-abstract faenzal_pcs-finish
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "==== $$step"; \
		bash -c "$$step" || { echo "==== FAILED: $$step"; failed=$$((failed + 1)); }; \
		done; \
	echo "==== $$failed step(s) failed"; exit $$(( failed > 0 ))

# RELEASE
# The command takes --record and --release only in runs of their own. The partition is recorded
# first, since the top's levels check reads the partition's report from the record run's folder.
# The partition's release run then goes to a folder of its own, beside the top's record run, and
# the top's release starts only when both have passed. The first failure stops the target.
# runs/signoff.csv then holds the recorded figures, to be committed. The two runs side by side
# take RELEASE_THREADS each; a run alone takes twice as many. It builds nothing: run it after
# make signoff.
RELEASE_THREADS ?= $(FLOW_THREADS)
release_run = echo "==== signoff run signoff/$(1).toml $(2) -j $(3) --out $(4)" && \
	signoff run signoff/$(1).toml $(2) -j $(3) --out $(4)
signoff-release:
	@$(call release_run,pcs_port,--record,$$(( 2 * $(RELEASE_THREADS) )),$(SIGNOFF_OUT)/pcs_port) && \
	{ ( $(call release_run,pcs_port,--release,$(RELEASE_THREADS),$(SIGNOFF_OUT)/pcs_port_release) ) & partition=$$!; \
	( $(call release_run,faenzal_pcs,--record,$(RELEASE_THREADS),$(SIGNOFF_OUT)/faenzal_pcs) ); top=$$?; \
	wait $$partition && [ $$top = 0 ]; } && \
	$(call release_run,faenzal_pcs,--release,$$(( 2 * $(RELEASE_THREADS) )),$(SIGNOFF_OUT)/faenzal_pcs_release) && \
	echo "==== released: pcs_port faenzal_pcs"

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
	@sed -E '/^sources\.VDD/,/^\]/{s/, \["M9", [0-9.]+, [0-9.]+\],$$/,/}' signoff/faenzal_pcs_common.toml > $(FLOW_BUILD)/flow_scratch/selftest/one_point_less.toml
	@if python3 scripts/power_sources.py --generated $(FLOW_BUILD)/faenzal_pcs/power_sources.toml \
		--config $(FLOW_BUILD)/flow_scratch/selftest/one_point_less.toml; then \
		echo "FAIL power_sources passes a configuration with a bump point missing"; exit 1; fi
	@echo "PASS a configuration with a bump point missing fails the bump point check"
