# POWER AND IR REPORT
# Rewrites the generated tables of doc/power.rst from the top's activity runs on its final
# netlists and the last sign-off runs of both levels in $(SIGNOFF_OUT). The tables are written
# even when a budget fails; the target then fails. POWER_REPORT_DATABASES names the databases
# as the run records do, for example "r06 partition, r09 top".
# power-report-tables only rewrites the tables from the figures that check-power-ratios left,
# as make signoff does after its own checks.
# RUN names the run that writes the tables (RUN=r12). With SIGNOFF_FLAGS=--release the report
# refuses to write them without RUN and POWER_REPORT_DATABASES, or from a checkout with
# uncommitted changes outside doc/, runs/ and README.md.
RUN ?=
POWER_REPORT_DATABASES ?=
POWER_REPORT_JSON = $(POWER_DIR)/faenzal_pcs/power.json
POWER_REPORT_SUFFIX ?=
POWER_REPORT_BENCH ?= tb/faenzal_tb.sv
POWER_REPORT_COMMAND = python3 scripts/power_report.py --power $(POWER_REPORT_JSON) --build $(FLOW_BUILD) \
	--signoff $(SIGNOFF_OUT) --config-suffix "$(POWER_REPORT_SUFFIX)" --bench $(POWER_REPORT_BENCH) --doc doc/power.rst --databases "$(POWER_REPORT_DATABASES)" --run "$(RUN)" \
	$(if $(filter --release,$(SIGNOFF_FLAGS)),--release)

.PHONY: power-report power-report-tables
power-report: $(foreach run,$(POWER_RUNS) $(POWER_LANE_RESET_RUNS),$(POWER_DIR)/faenzal_pcs/$(run).saif)
	@rm -f $(POWER_REPORT_JSON); status=0; \
	$(MAKE) --no-print-directory check-power-ratios-faenzal_pcs || status=1; \
	$(POWER_REPORT_COMMAND) || status=1; \
	exit $$status

power-report-tables:
	$(POWER_REPORT_COMMAND)

# BAD INPUTS
# The report must refuse a release without a run name, before it reads any result. On built
# results it must fail on an idle log in which port 2's template SRAM is enabled on an idle
# cycle, and on a top VDD drop raised to 2.0%, which at full load scaled by 1.25 passes 3%.
POWER_REPORT_SELFTEST = $(FLOW_BUILD)/flow_scratch/selftest/power_report

.PHONY: power-report-selftest
power-report-selftest:
	@mkdir -p $(POWER_REPORT_SELFTEST)
	@if python3 scripts/power_report.py --power $(POWER_REPORT_SELFTEST)/none.json --doc $(POWER_REPORT_SELFTEST)/power.rst \
		--databases "selftest" --release > $(POWER_REPORT_SELFTEST)/release.log 2>&1; then \
		echo "FAIL power_report writes release tables without a run name"; exit 1; fi
	@grep -q "^FAIL power_report: release refused, no run name" $(POWER_REPORT_SELFTEST)/release.log \
		&& echo "PASS a release without a run name fails the power report" \
		|| { echo "FAIL power_report fails, but not on the missing run name"; exit 1; }
	@test -s $(POWER_REPORT_JSON) || { echo "FAIL power-report-selftest: $(POWER_REPORT_JSON) missing, run make power-report"; exit 1; }
	@python3 tests/cases/power_report_bad_inputs.py --power $(POWER_REPORT_JSON) --signoff $(SIGNOFF_OUT) \
		--out $(POWER_REPORT_SELFTEST)
	@if python3 scripts/power_report.py --power $(POWER_REPORT_SELFTEST)/power.json --build $(FLOW_BUILD) \
		--signoff $(POWER_REPORT_SELFTEST)/signoff_runs --doc $(POWER_REPORT_SELFTEST)/power.rst \
		> $(POWER_REPORT_SELFTEST)/report.log 2>&1; then \
		echo "FAIL power_report passes an enabled SRAM and a raised drop"; exit 1; fi
	@grep -q "^FAIL power_report: u_port2/u_tpl_sram/u_macro enabled on 1 idle cycles in the idle run" $(POWER_REPORT_SELFTEST)/report.log \
		&& echo "PASS an SRAM enabled on an idle cycle fails the power report" \
		|| { echo "FAIL power_report fails, but not on the enabled SRAM"; exit 1; }
	@grep -q "^FAIL power_report VDD at 1.25 x full load" $(POWER_REPORT_SELFTEST)/report.log \
		&& echo "PASS a raised VDD drop fails the power report" \
		|| { echo "FAIL power_report fails, but not on the VDD drop"; exit 1; }
