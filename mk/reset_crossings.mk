# RESET AND CLOCK CROSSINGS
# The top's RTL with its partitions, flattened, in function (mode inputs low). A signal that
# changes asynchronously to a clock reaches a flop, clock-gate enable or macro input of that
# clock only through a synchronizer, unless it also resets that flop asynchronously. The
# self-test runs the check on a small handshake with five planted crossings, which must be
# flagged, and correct ones beside them, which must not.
RESET_CROSSINGS_DIR := build/reset_crossings
RESET_CROSSINGS_TIES := scan_mode=0 scan_en=0 mbist_mode=0
RESET_CROSSINGS_CASE := tests/cases/reset_crossing_handshake.json
RESET_CROSSINGS_PLANTED := busy mirror refused seen_reset u_gate.u_icg

.PHONY: check-reset-crossings check-reset-crossings-selftest
check-reset-crossings:
	@python3 scripts/check_reset_crossings.py --tie $(RESET_CROSSINGS_TIES) --platform $(FLOW_PLATFORM) \
		--out $(RESET_CROSSINGS_DIR)/faenzal_pcs

check-reset-crossings-selftest:
	@mkdir -p $(RESET_CROSSINGS_DIR)/selftest
	@if python3 scripts/check_reset_crossings.py --design $(RESET_CROSSINGS_CASE) --tie scan_mode=0 scan_en=0 \
		--platform $(FLOW_PLATFORM) --out $(RESET_CROSSINGS_DIR)/selftest > $(RESET_CROSSINGS_DIR)/selftest/check.log 2>&1; then \
		echo "FAIL check_reset_crossings passes on the planted crossings"; exit 1; fi
	@if sed -n 's/^FAIL reset_crossings \([^ :]*\) .*/\1/p' $(RESET_CROSSINGS_DIR)/selftest/check.log \
		| diff -q - <(printf '%s\n' $(RESET_CROSSINGS_PLANTED)) > /dev/null; then \
		echo "PASS the five planted crossings fail the reset crossing check, and no other register"; \
	else echo "FAIL check_reset_crossings does not flag exactly the planted crossings"; \
		cat $(RESET_CROSSINGS_DIR)/selftest/check.log; exit 1; fi
