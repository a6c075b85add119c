# SETTINGS
OWN_SIM_DIR ?= $(FLOW_BUILD)/own_sim
OWN_RTL_DIR ?= rtl
OWN_TB_DIR ?= tb
OWN_MACROS_DIR ?= macros
OWN_TOP_JSON ?= designs/faenzal_pcs.json
OWN_SIM_LEVELS ?= pcs_port faenzal_pcs
OWN_SIM_CELLS := $(OWN_SIM_DIR)/cells.v
OWN_SIM_SELFTEST := $(OWN_SIM_DIR)/selftest

# Standard-cell power limits against full load (Faenzal-PCS statement of work, Targets).
POWER_IDLE_LIMIT := 0.15
POWER_PARTIAL_LIMIT := 0.35
POWER_RUNS := idle partial workload
POWER_WINDOW_CYCLES := 1500

# The idle and partial runs again with the PHY holding phy_rx_rst_n low on every lane in L1.2
# through the window, with the recovered clocks running (design review S6).
POWER_LANE_RESET_RUNS := idle_cdr partial_cdr
SIM_ARGS_idle_cdr = $(SIM_ARGS_idle) +cdr_loss
SIM_ARGS_partial_cdr = $(SIM_ARGS_partial) +cdr_loss

.PHONY: own-sim own-sim-selftest check-scan-shift check-reset-x check-power-ratios \
	selftest-scan-shift selftest-reset-x selftest-power-ratios

# CELL MODELS
$(OWN_SIM_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --out $@

# SCAN SHIFT THROUGH EVERY CHAIN
check-scan-shift: $(OWN_SIM_CELLS)
	@status=0; for level in $(OWN_SIM_LEVELS); do \
		python3 scripts/scan_shift.py --level $$level --build $(FLOW_BUILD) --cells $(OWN_SIM_CELLS) --out $(OWN_SIM_DIR)/scan_shift/$$level || status=1; \
	done; exit $$status

# CONTROL OUTPUTS KNOWN AFTER RESET
check-reset-x: $(OWN_SIM_CELLS)
	python3 scripts/reset_x.py --rtl $(OWN_RTL_DIR) --cells $(OWN_SIM_CELLS) --out $(OWN_SIM_DIR)/reset_x

# ACTIVITY RUNS ON THE FINAL NETLISTS
# The partition's netlist stands in all four places of the top's RTL; at the top both netlists
# are simulated. The nets are traced to SAIF inside each run's window, and OpenSTA takes every
# cell pin's activity from its net. The top is measured once its final netlist exists, the four
# partitions until then. POWER_PARTITION_NETLIST=$(OWN_SIM_DIR)/power/pcs_port_synth_flat.v runs the
# synthesized partition instead, in its own folder.
POWER_LEVEL ?= $(if $(wildcard $(FLOW_BUILD)/faenzal_pcs/final.v),faenzal_pcs,pcs_port)
POWER_PARTITION_NETLIST ?= $(FLOW_BUILD)/pcs_port/final.v
POWER_DIR = $(OWN_SIM_DIR)/power$(if $(filter-out $(FLOW_BUILD)/pcs_port/final.v,$(POWER_PARTITION_NETLIST)),_$(basename $(notdir $(POWER_PARTITION_NETLIST))))
power_rtl_pcs_port = $(filter-out %/pcs_port.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(OWN_TOP_JSON)"))["files"]))'))
power_netlists_pcs_port = $(POWER_PARTITION_NETLIST)
power_netlists_faenzal_pcs = $(FLOW_BUILD)/faenzal_pcs/final.v $(POWER_PARTITION_NETLIST)
POWER_BENCH = tests/power_trace.vlt $(OWN_TB_DIR)/sram_activity_pkg.sv $(sort $(wildcard $(OWN_MACROS_DIR)/*.v)) $(OWN_SIM_CELLS)
POWER_MONITORS = tests/activity_window.sv tests/sram_enables.sv

# The synthesized partition is hierarchical, so it is flattened with the final netlist's separator.
# Its absolute path keeps the flow's synthesis rule from running here.
POWER_LIBERTY_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
$(OWN_SIM_DIR)/power/pcs_port_synth_flat.v: $(abspath $(FLOW_BUILD)/pcs_port/synth.v) $(OWN_SIM_CELLS)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_verilog -lib $(OWN_SIM_CELLS); \
	  read_liberty -lib $(addprefix $(POWER_LIBERTY_DIR)/,fakeram7_256x32.lib fakeram_256x64.lib fakeregfile_32x46.lib); \
	  read_verilog $<; hierarchy -top pcs_port; flatten -separator /; opt_clean -purge; write_verilog -noattr -noexpr $@"

# Verilator's C++ is compiled without optimization: the netlists and their trace code come to
# about 200 MB, which -O1 takes three times as long to compile, and a run needs a few minutes at most.
define power_level
$(POWER_DIR)/$(1)/obj/Vfaenzal_tb: $(POWER_BENCH) $(power_rtl_$(1)) $(power_netlists_$(1)) $(OWN_TB_DIR)/faenzal_tb.sv $(POWER_MONITORS)
	@mkdir -p $(POWER_DIR)/$(1)
	@start=$$$$(date +%s); \
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-MULTIDRIVEN --timescale 1ns/1ps --x-initial unique --x-assign unique -O1 --output-groups 3 \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $$(if $$(shell command -v ccache),-MAKEFLAGS OBJCACHE=ccache) --trace-saif --trace-underscore \
	  --Mdir $(POWER_DIR)/$(1)/obj --top-module faenzal_tb -o Vfaenzal_tb \
	  $(POWER_BENCH) $(power_rtl_$(1)) $(power_netlists_$(1)) $(OWN_TB_DIR)/faenzal_tb.sv $(POWER_MONITORS) \
	  > $(POWER_DIR)/$(1)/build.log 2>&1 || { tail -30 $(POWER_DIR)/$(1)/build.log; exit 1; }; \
	echo "activity build $(1): $$$$(( $$$$(date +%s) - start )) s"

$(POWER_DIR)/$(1)/%.saif: $(POWER_DIR)/$(1)/obj/Vfaenzal_tb
	@rm -f $$@; start=$$$$(date +%s); \
	$$< +verilator+seed+1 $$(SIM_ARGS_$$*) +period_ns=1.0 +activity_cycles=$(POWER_WINDOW_CYCLES) \
		+activity_file=$$@ +error_print_limit=1000000 > $(POWER_DIR)/$(1)/$$*.log 2>&1; \
	echo "activity run $(1) $$*: $$$$(( $$$$(date +%s) - start )) s, $$$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_DIR)/$(1)/$$*.log | tail -1)"; \
	test -s $$@

check-power-ratios-$(1): $(foreach run,$(POWER_RUNS) $(POWER_LANE_RESET_RUNS),$(POWER_DIR)/$(1)/$(run).saif)
	python3 scripts/power_ratios.py --level $(1) --build $(FLOW_BUILD) --netlist $(POWER_PARTITION_NETLIST) \
		--cells $(OWN_SIM_CELLS) --out $(POWER_DIR)/$(1)/sta \
		--activity $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(1)/$(run).saif) \
		--logs $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(1)/$(run).log) \
		--lane-reset-activity $(foreach run,$(POWER_LANE_RESET_RUNS),$(POWER_DIR)/$(1)/$(run).saif) \
		--lane-reset-logs $(foreach run,$(POWER_LANE_RESET_RUNS),$(POWER_DIR)/$(1)/$(run).log) \
		--cycles $(POWER_WINDOW_CYCLES) --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT) \
		--json $(POWER_DIR)/$(1)/power.json
endef

$(foreach level,pcs_port faenzal_pcs,$(eval $(call power_level,$(level))))

POWER_PARTITION_NOTE = NOTE check-power-ratios: $(FLOW_BUILD)/faenzal_pcs/final.v is not built, so the ratios cover \
	the four pcs_port instances and leave out the cells of the top

check-power-ratios:
	@$(if $(filter pcs_port,$(POWER_LEVEL)),echo "$(POWER_PARTITION_NOTE)")
	@$(MAKE) --no-print-directory check-power-ratios-$(POWER_LEVEL)

# ALL THREE
own-sim:
	@status=0; \
	for check in check-scan-shift check-reset-x check-power-ratios; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# BAD INPUTS
# Each check must fail on its bad input, for the reason the input was made for: a partition
# netlist with one flop cut out of chain 5, an RTL copy whose lane 1 coefficient register has
# lost its reset, and the full-load activity given as the idle run's.
own-sim-selftest:
	@status=0; \
	for check in selftest-scan-shift selftest-reset-x selftest-power-ratios; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

selftest-scan-shift: $(OWN_SIM_CELLS)
	@mkdir -p $(OWN_SIM_SELFTEST)
	@python3 tests/cases/scan_chain_bypass.py --netlist $(FLOW_BUILD)/pcs_port/final.v \
		--chains $(FLOW_BUILD)/pcs_port/scan_chains.txt --chain 5 --out $(OWN_SIM_SELFTEST)/chain_bypass.v
	@if python3 scripts/scan_shift.py --level pcs_port --netlist $(OWN_SIM_SELFTEST)/chain_bypass.v \
		--out $(OWN_SIM_SELFTEST)/scan_shift > $(OWN_SIM_SELFTEST)/scan_shift.log 2>&1; then \
		echo "FAIL check-scan-shift passes with chain 5 cut short"; exit 1; fi
	@grep -E '^FAIL scan_shift pcs_port chain 5: the pattern reaches its last flop after [0-9]+ shifts, not inverted' $(OWN_SIM_SELFTEST)/scan_shift.log \
		&& echo "PASS a flop cut out of chain 5 fails check-scan-shift" \
		|| { echo "FAIL check-scan-shift fails, but not on chain 5"; exit 1; }

selftest-reset-x: $(OWN_SIM_CELLS)
	@mkdir -p $(OWN_SIM_SELFTEST)
	@python3 tests/cases/reset_x_lost_reset.py --out $(OWN_SIM_SELFTEST)/rtl_lost_reset
	@if python3 scripts/reset_x.py --rtl $(OWN_SIM_SELFTEST)/rtl_lost_reset --sequences power_up \
		--out $(OWN_SIM_SELFTEST)/reset_x > $(OWN_SIM_SELFTEST)/reset_x.log 2>&1; then \
		echo "FAIL check-reset-x passes with a coefficient register without reset"; exit 1; fi
	@grep -m1 -E '^FAIL reset_x power_up .*phy_tx_coeff_1 = x+' $(OWN_SIM_SELFTEST)/reset_x.log \
		&& echo "PASS a coefficient register without reset fails check-reset-x" \
		|| { echo "FAIL check-reset-x fails, but not on phy_tx_coeff_1"; exit 1; }

selftest-power-ratios: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/pcs_port/$(run).saif)
	@mkdir -p $(OWN_SIM_SELFTEST)
	@if python3 scripts/power_ratios.py --level pcs_port --build $(FLOW_BUILD) --netlist $(POWER_PARTITION_NETLIST) \
		--cells $(OWN_SIM_CELLS) --out $(OWN_SIM_SELFTEST)/power \
		--activity $(addprefix $(POWER_DIR)/pcs_port/,workload.saif partial.saif workload.saif) \
		--logs $(addprefix $(POWER_DIR)/pcs_port/,workload.log partial.log workload.log) \
		--cycles $(POWER_WINDOW_CYCLES) --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT) \
		> $(OWN_SIM_SELFTEST)/power.log 2>&1; then \
		echo "FAIL check-power-ratios passes with full-load activity as idle"; exit 1; fi
	@grep -E '^FAIL power_ratios pcs_port idle/full: 100\.0%' $(OWN_SIM_SELFTEST)/power.log \
		&& echo "PASS full-load activity as idle fails check-power-ratios" \
		|| { echo "FAIL check-power-ratios fails, but not on the idle ratio"; exit 1; }
