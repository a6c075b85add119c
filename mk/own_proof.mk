# EQUIVALENT MUTANT
# The partition's mutant 8 of the sign-off draw: in lane_handover, bit 0 of lane 1's hold_count
# stuck at 0 in the compare with HOLD_LAST that drives lane_handed. sby proves the mutated unit
# equal to the original from a start of zeros, as the sign-off command defines an equivalent
# mutant. The bad input is bit 1 of the same compare, which changes lane_handed and must fail.
PROOF_DIR := build/mutant_proof

.PHONY: prove-mutant8 prove-mutant8-selftest
prove-mutant8:
	python3 scripts/mutant_proof.py --name "mutant 8" --bit 0 --stuck 0 --out $(PROOF_DIR)/mutant8

prove-mutant8-selftest:
	@mkdir -p $(PROOF_DIR)
	@if python3 scripts/mutant_proof.py --name "hold_count bit 1" --bit 1 --stuck 0 --out $(PROOF_DIR)/bit1 \
		> $(PROOF_DIR)/bit1.log 2>&1; then \
		echo "FAIL mutant_proof passes bit 1 of hold_count stuck at 0"; exit 1; fi
	@grep -q '^FAIL mutant_proof hold_count bit 1: not equivalent' $(PROOF_DIR)/bit1.log \
		&& echo "PASS bit 1 of hold_count stuck at 0 fails the mutant proof" \
		|| { echo "FAIL mutant_proof fails, but not on a difference"; cat $(PROOF_DIR)/bit1.log; exit 1; }
