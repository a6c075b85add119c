# TESTBENCH SIMULATION (Verilator)
SIM_DIR := build/sim
SIM_KIT := /opt/orfs/flow/platforms/asap7/verilog/stdcell
SIM_RTL = $(sort $(wildcard rtl/*.sv))
SIM_MACROS = $(sort $(wildcard macros/*.v))
SIM_BENCH := tb/sram_activity_pkg.sv tb/faenzal_tb.sv
SIM_PROGRAM := $(SIM_DIR)/obj/Vfaenzal_tb
SIM_PERIOD := 1.0
SIM_RUNS := workload idle partial rates eq_contention eq_errors resets reset_sweep handover power_states registers bist

SIM_ARGS_workload := +test=workload +seed=1
SIM_ARGS_idle := +test=idle +squelch
SIM_ARGS_partial := +test=partial +seed=3
SIM_ARGS_rates := +test=rates +seed=4
SIM_ARGS_eq_contention := +test=eq_contention +seed=5
SIM_ARGS_eq_errors := +test=eq_errors +seed=6
SIM_ARGS_resets := +test=resets +seed=7
SIM_ARGS_reset_sweep := +test=reset_sweep +seed=8
SIM_ARGS_handover := +test=handover +seed=9
SIM_ARGS_power_states := +test=power_states +seed=10
SIM_ARGS_registers := +test=registers +seed=11
SIM_ARGS_bist := +test=bist

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

# The kit ships RVT models only; the cells that the RTL names are taken from them under their own names.
$(SIM_DIR)/kit_cells.v: $(SIM_RTL)
	mkdir -p $(SIM_DIR)
	awk '/^primitive/,/^endprimitive/' $(SIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.tmp
	for cell in $$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[LRS]L?\b' $(SIM_RTL) | sort -u); do \
	  regular=$$(echo $$cell | sed -E 's/_75t_(L|SL|R)$$/_75t_R/'); \
	  awk -v name=$$regular '$$1 == "module" && $$2 == name { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
	    $(SIM_KIT)/asap7sc7p5t_*.v | sed "s/\b$$regular\b/$$cell/" >> $@.tmp; \
	done
	mv $@.tmp $@

$(SIM_PROGRAM): $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_DIR)/kit_cells.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -O1 -j 4 --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 $(if $(shell command -v ccache),-MAKEFLAGS OBJCACHE=ccache) \
	  --Mdir $(SIM_DIR)/obj --top-module faenzal_tb -o Vfaenzal_tb \
	  tb/sram_activity_pkg.sv $(SIM_MACROS) $(SIM_DIR)/kit_cells.v $(SIM_RTL) tb/faenzal_tb.sv \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_PROGRAM)
	@start=$$(date +%s.%N); \
	$(SIM_PROGRAM) +verilator+seed+1 $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$*.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	grep -q '^BENCH PASS' $(SIM_DIR)/$*.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$*.log

sim: $(SIM_PROGRAM)
	@status=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do $(MAKE) --no-print-directory sim-$$run || status=1; done; \
	end=$$(date +%s.%N); \
	printf 'all runs %6.2f s\n' $$(echo "$$end - $$start" | bc); \
	grep -h '^FIGURE' $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(SIM_RUNS))) 2>/dev/null; \
	exit $$status
