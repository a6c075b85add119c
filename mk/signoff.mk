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
# The command takes --record and --release only in runs of their own. Each partition is recorded
# first, since its top's levels check reads the partition's report from the record run's folder.
# The partition's release run then goes to a folder of its own, beside the top's record run, and
# the top's release starts only when both have passed. The first failure stops the target.
# runs/signoff.csv then holds the recorded figures, to be committed. The two runs side by side
# take RELEASE_THREADS each; a run alone takes twice as many.
RELEASE_CONFIGS ?= pcs_port faenzal_pcs pcs_port_eco faenzal_pcs_eco
RELEASE_THREADS ?= $(FLOW_THREADS)
release_out = $(if $(filter %_eco,$(1)),$(ECO_SIGNOFF_OUT),$(SIGNOFF_OUT))/$(1)
release_run = echo "==== signoff run signoff/$(1).toml $(2) -j $(3) --out $(4)" && \
	signoff run signoff/$(1).toml $(2) -j $(3) --out $(4)
release_partition = $(call release_run,$(1),--record,$$(( 2 * $(RELEASE_THREADS) )),$(call release_out,$(1)))
release_alone = $(call release_run,$(1),--release,$$(( 2 * $(RELEASE_THREADS) )),$(2))
# A partition and its top: the partition's release and the top's record side by side.
release_pair = $(call release_partition,$(1)) && \
	{ ( $(call release_run,$(1),--release,$(RELEASE_THREADS),$(call release_out,$(1))_release) ) & partition=$$!; \
	( $(call release_run,$(2),--record,$(RELEASE_THREADS),$(call release_out,$(2))) ); top=$$?; \
	wait $$partition && [ $$top = 0 ]; } && \
	$(call release_alone,$(2),$(call release_out,$(2)))
# A configuration given without its partner runs alone, record then release.
release_single = $(call release_run,$(1),--record,$$(( 2 * $(RELEASE_THREADS) )),$(call release_out,$(1))) && \
	$(call release_alone,$(1),$(call release_out,$(1)))
release_steps = $(strip \
	$(if $(filter pcs_port,$(RELEASE_CONFIGS)),$(if $(filter faenzal_pcs,$(RELEASE_CONFIGS)),$(call release_pair,pcs_port,faenzal_pcs) &&,$(call release_single,pcs_port) &&),$(if $(filter faenzal_pcs,$(RELEASE_CONFIGS)),$(call release_single,faenzal_pcs) &&)) \
	$(if $(filter pcs_port_eco,$(RELEASE_CONFIGS)),$(if $(filter faenzal_pcs_eco,$(RELEASE_CONFIGS)),$(call release_pair,pcs_port_eco,faenzal_pcs_eco) &&,$(call release_single,pcs_port_eco) &&),$(if $(filter faenzal_pcs_eco,$(RELEASE_CONFIGS)),$(call release_single,faenzal_pcs_eco) &&)))
signoff-release:
	@$(release_steps) echo "==== released: $(RELEASE_CONFIGS)"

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
