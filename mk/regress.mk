# SEED REGRESSION
# Every run of the sign-off bench list on the listed seeds, in RTL, outside CI. The summary goes
# to runs/regress_seeds.rst. A seed that fails is listed there with its first error; a simulation
# that did not run or left no result line fails the target.
REGRESS_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
REGRESS_JOBS ?= 3
REGRESS_DIR := build/regress
REGRESS_SUMMARY := runs/regress_seeds.rst

.PHONY: regress regress-selftest
regress: $(SIM_PROGRAM)
	python3 scripts/regress.py --program $(SIM_PROGRAM) --design designs/pcs_port.json --seeds $(REGRESS_SEEDS) \
		--jobs $(REGRESS_JOBS) --period $(SIM_PERIOD) --out $(REGRESS_DIR)
	python3 scripts/regress_summary.py --design designs/pcs_port.json --seeds $(REGRESS_SEEDS) --logs $(REGRESS_DIR) \
		--out $(REGRESS_SUMMARY) --table $(REGRESS_DIR)/table.csv

# BAD INPUT
# Logs of one run on three seeds: a pass, a bench failure and a log cut off before its result line.
# Only the last may fail the summary.
REGRESS_CASE := tests/cases/regress_cut_log
regress-selftest:
	@mkdir -p $(REGRESS_DIR)_selftest
	@if python3 scripts/regress_summary.py --design $(REGRESS_CASE)/design.json --seeds 1 2 3 --logs $(REGRESS_CASE) \
		--out $(REGRESS_DIR)_selftest/summary.rst --table $(REGRESS_DIR)_selftest/table.csv \
		> $(REGRESS_DIR)_selftest/summary.log 2>&1; then \
		echo "FAIL regress_summary passes a log without its result line"; exit 1; fi
	@grep -q '^FAIL regress +test=workload seed 3: no result line' $(REGRESS_DIR)_selftest/summary.log \
		&& grep -q '^regress: 1 passed, 1 missed, 1 broken of 3' $(REGRESS_DIR)_selftest/summary.log \
		&& ! grep -q 'seed 2:' $(REGRESS_DIR)_selftest/summary.log \
		&& echo "PASS a log without its result line fails the regression summary, a failing seed is listed only" \
		|| { echo "FAIL regress_summary fails, but not on the cut log alone"; cat $(REGRESS_DIR)_selftest/summary.log; exit 1; }
