# RESET AND CLOCK CROSSINGS
# The top's RTL with its partitions, flattened, in function (mode inputs low). A signal that
# changes asynchronously to a clock reaches a flop, clock-gate enable or macro input of that
# clock only through a synchronizer, unless it also resets that flop asynchronously.
RESET_CROSSINGS_DIR := build/reset_crossings
RESET_CROSSINGS_TIES := scan_mode=0 scan_en=0 mbist_mode=0

.PHONY: check-reset-crossings
check-reset-crossings:
	@python3 scripts/check_reset_crossings.py --tie $(RESET_CROSSINGS_TIES) --platform $(FLOW_PLATFORM) \
		--out $(RESET_CROSSINGS_DIR)/faenzal_pcs
