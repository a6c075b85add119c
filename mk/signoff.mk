# SIGN-OFF
# Both levels to GDS, the partition and its views first, then the command on each level and
# the own checks on the final results. Every step runs even when an earlier one fails, so one
# pass shows every miss; the target fails at the end if any step did.
SIGNOFF_OUT := $(FLOW_BUILD)/signoff_runs
SIGNOFF_STEPS := \
	"signoff run signoff/pcs_port.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/pcs_port" \
	"signoff run signoff/faenzal_pcs.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/faenzal_pcs" \
	"$(MAKE) --no-print-directory check-floorplan" \
	"$(MAKE) --no-print-directory check-scan" \
	"$(MAKE) --no-print-directory own-sta" \
	"$(MAKE) --no-print-directory own-sim"

.PHONY: signoff signoff-selftest
signoff: pcs_port-abstract faenzal_pcs-finish
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "==== $$step"; \
		bash -c "$$step" || { echo "==== FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "==== $$failed step(s) failed"; exit $$(( failed > 0 ))

# OWN CHECKS ON BAD INPUTS, AFTER ROUTING
signoff-selftest:
	$(MAKE) --no-print-directory own-sta-selftest
	$(MAKE) --no-print-directory own-sim-selftest
