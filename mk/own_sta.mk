# SETTINGS
# The checks read each level's final results from the build folder and build nothing, so a
# level that is not routed yet fails for its missing files.
OWN_BUILD ?= $(FLOW_BUILD)
OWN_LEVELS ?= pcs_port faenzal_pcs
OWN_MODES ?= func scan_shift scan_capture mbist
OWN_CORNERS ?= slow fast
OWN_SLEW_CORNERS ?= $(OWN_CORNERS)
OWN_REPORTS := $(OWN_BUILD)/own_sta
own_env = DESIGN=$(1) BUILD_DIR=$(OWN_BUILD)/$(1) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM) TMPDIR=/tmp

# One timer session per level, mode and corner. A session's result is removed first, so one
# that does not run leaves nothing for the summary, which then fails. Arguments: check, tool,
# level, mode, corner.
define own_session
.PHONY: own-$(1)-$(3)-$(4)-$(5)
own-$(1)-$(3)-$(4)-$(5):
	@mkdir -p $(OWN_REPORTS)/$(1)/$(3)
	@rm -f $(OWN_REPORTS)/$(1)/$(3)/$(4)_$(5).txt
	@$(call own_env,$(3)) REPORT_DIR=$(OWN_REPORTS)/$(1)/$(3) MODE=$(4) CORNER=$(5) \
		$(2) -no_init -no_splash -exit scripts/check_$(1).tcl > $(OWN_REPORTS)/$(1)/$(3)/$(4)_$(5).log 2>&1; \
		grep -E '^(PASS|FAIL|Error)' $(OWN_REPORTS)/$(1)/$(3)/$(4)_$(5).log || true
endef

own_sessions = $(foreach level,$(OWN_LEVELS),$(foreach mode,$(OWN_MODES),$(foreach corner,$(or $(2),$(OWN_CORNERS)),own-$(1)-$(level)-$(mode)-$(corner))))

$(foreach level,$(OWN_LEVELS),$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),\
	$(eval $(call own_session,flat_timing,sta,$(level),$(mode),$(corner))))))
$(foreach level,$(OWN_LEVELS),$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_SLEW_CORNERS),\
	$(eval $(call own_session,clock_slew,openroad,$(level),$(mode),$(corner))))))

# Gathers one check's session results for every level. Arguments: check, tool, corners if not
# OWN_CORNERS.
define own_summary
	@status=0; for level in $(OWN_LEVELS); do \
		echo "$(1): $$level"; \
		$(call own_env,$$level) REPORT_DIR=$(OWN_REPORTS)/$(1)/$$level MODES="$(OWN_MODES)" CORNERS="$(or $(3),$(OWN_CORNERS))" \
			$(2) -no_init -no_splash -exit scripts/check_$(1).tcl || status=1; \
	done; exit $$status
endef

# OWN TIMING AND LAYOUT CHECKS
.PHONY: own-sta check-flat-sta check-layout check-slvt check-clock-slew
own-sta: check-flat-sta check-layout check-slvt check-clock-slew

# Flat timing over both levels in OpenSTA, every mode at the slow and the fast corner.
check-flat-sta: $(call own_sessions,flat_timing)
	$(call own_summary,flat_timing,sta)

# Outline, channels, M6 reservation and routing layers, on the database and on the DEF.
check-layout:
	@status=0; for level in $(OWN_LEVELS); do \
		$(call own_env,$$level) openroad -no_init -no_splash -exit scripts/check_layout.tcl || status=1; \
		$(call own_env,$$level) CHECK_DEF=$(OWN_BUILD)/$$level/final.def openroad -no_init -no_splash -exit scripts/check_layout.tcl || status=1; \
	done; exit $$status

check-slvt:
	@status=0; for level in $(OWN_LEVELS); do \
		$(call own_env,$$level) sta -no_init -no_splash -exit scripts/check_slvt.tcl || status=1; \
	done; exit $$status

# Slew at every clock-tree pin of the routed database, every mode at the slow and the fast corner.
check-clock-slew: $(call own_sessions,clock_slew,$(OWN_SLEW_CORNERS))
	$(call own_summary,clock_slew,openroad,$(OWN_SLEW_CORNERS))

# OWN CHECKS ON BAD INPUTS
# Each check runs on a bad copy of the routed partition and must fail on the fault that the
# copy carries.
OWN_SELFTEST := $(OWN_REPORTS)/selftest
OWN_PARTITION := $(OWN_BUILD)/pcs_port
own_expect = if grep -E '$(1)' $(2); then echo "PASS $(3)"; else echo "FAIL $(3) not seen"; tail -20 $(2); exit 1; fi

.PHONY: own-sta-selftest
own-sta-selftest:
	@rm -rf $(OWN_SELFTEST) && mkdir -p $(OWN_SELFTEST)/no_parasitics/pcs_port $(OWN_SELFTEST)/slvt $(OWN_SELFTEST)/sdc

	@echo "flat timing with the limits' setup margin raised to 300 ps"
	@sed 's/uncertainty_ns = \[0.010, 0.030\]/uncertainty_ns = [0.010, 0.300]/' signoff/pcs_port.limits.toml > $(OWN_SELFTEST)/tight.limits.toml
	@! $(call own_env,pcs_port) LIMITS=$(OWN_SELFTEST)/tight.limits.toml REPORT_DIR=$(OWN_SELFTEST)/tight MODE=func CORNER=slow \
		sta -no_init -no_splash -exit scripts/check_flat_timing.tcl > $(OWN_SELFTEST)/tight.log 2>&1
	@$(call own_expect,^FAIL setup/func/slow,$(OWN_SELFTEST)/tight.log,setup slack below the limits' margin fails flat timing)

	@echo "flat timing without the partition's parasitics"
	@ln -sf $(abspath $(OWN_PARTITION))/final.v $(OWN_SELFTEST)/no_parasitics/pcs_port/final.v
	@! DESIGN=pcs_port BUILD_DIR=$(OWN_SELFTEST)/no_parasitics/pcs_port REPORT_DIR=$(OWN_SELFTEST)/no_parasitics/reports \
		MODE=func CORNER=slow PLATFORM_DIR=$(FLOW_PLATFORM) sta -no_init -no_splash -exit scripts/check_flat_timing.tcl \
		> $(OWN_SELFTEST)/no_parasitics.log 2>&1
	@$(call own_expect,^FAIL inputs/func/slow: missing .*final.spef,$(OWN_SELFTEST)/no_parasitics.log,missing SPEF fails flat timing)
	@! DESIGN=pcs_port BUILD_DIR=$(OWN_SELFTEST)/no_parasitics/pcs_port REPORT_DIR=$(OWN_SELFTEST)/no_parasitics/reports \
		MODES=func CORNERS=slow sta -no_init -no_splash -exit scripts/check_flat_timing.tcl > $(OWN_SELFTEST)/no_result.log 2>&1
	@$(call own_expect,^FAIL result/func/slow: no result,$(OWN_SELFTEST)/no_result.log,session without a result fails the flat timing summary)

	@echo "layout with stray M6 and M7 wires and an abstract that closes M6"
	@$(call own_env,pcs_port) SOURCE_DB=$(OWN_PARTITION)/final.odb TARGET_DB=$(OWN_SELFTEST)/stray_wires.odb \
		openroad -no_init -no_splash -exit tests/cases/own_layout_stray_wires.tcl > $(OWN_SELFTEST)/stray_wires.log 2>&1
	@sed '/^  OBS/,/^  END/ s/^    LAYER M6 ;$$/&\n     RECT  0 0 137.268 69.93 ;/' $(OWN_PARTITION)/pcs_port.lef > $(OWN_SELFTEST)/closed.lef
	@! $(call own_env,pcs_port) CHECK_DB=$(OWN_SELFTEST)/stray_wires.odb CHECK_LEF=$(OWN_SELFTEST)/closed.lef \
		openroad -no_init -no_splash -exit scripts/check_layout.tcl > $(OWN_SELFTEST)/layout.log 2>&1
	@$(call own_expect,^FAIL signal_layers: 1 nets above M6 stray_wires,$(OWN_SELFTEST)/layout.log,M7 wire fails the layer check)
	@$(call own_expect,^FAIL m6_free: .* inside the bands: 1 stray_wires,$(OWN_SELFTEST)/layout.log,wire in a reserved band fails the M6 check)
	@$(call own_expect,^FAIL m6_abstract: closed.lef leaves,$(OWN_SELFTEST)/layout.log,closed abstract fails the M6 check)

	@echo "SLVT share with every LVT cell swapped to SLVT"
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(OWN_PARTITION)/final.v > $(OWN_SELFTEST)/slvt/final.v
	@! $(call own_env,pcs_port) CHECK_NETLIST=$(OWN_SELFTEST)/slvt/final.v \
		sta -no_init -no_splash -exit scripts/check_slvt.tcl > $(OWN_SELFTEST)/slvt.log 2>&1
	@$(call own_expect,^FAIL slvt/pcs_port,$(OWN_SELFTEST)/slvt.log,all-SLVT netlist fails the SLVT check)

	@echo "clock slew under a 20 ps clock-path limit in the SDC"
	@cp sdc/pcs_port*.sdc $(OWN_SELFTEST)/sdc/
	@echo 'set_max_transition 20 -clock_path [all_clocks]' >> $(OWN_SELFTEST)/sdc/pcs_port.sdc
	@! $(call own_env,pcs_port) SDC_DIR=$(OWN_SELFTEST)/sdc REPORT_DIR=$(OWN_SELFTEST)/slew MODE=func CORNER=slow \
		openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl > $(OWN_SELFTEST)/slew.log 2>&1
	@$(call own_expect,^FAIL clock_slew/func/slow: .* of 20.0 ps,$(OWN_SELFTEST)/slew.log,clock slew over the SDC limit fails the slew check)

	@echo "clock-pin slew at TT on release 1.0's partition, whose write clock pins the ECO buffers"
	@! $(call own_env,pcs_port) BUILD_DIR=$(FLOW_BUILD)/pcs_port REPORT_DIR=$(OWN_SELFTEST)/slew_typical MODE=func CORNER=typical \
		openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl > $(OWN_SELFTEST)/slew_typical.log 2>&1
	@$(call own_expect,^FAIL clock_slew/func/typical: .*u_eb_sram/u_macro/wclk at [0-9.]+ of 60.0 ps,$(OWN_SELFTEST)/slew_typical.log,clock pin over 60 ps at TT fails the slew check)
