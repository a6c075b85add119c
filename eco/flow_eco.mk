# FUNCTIONAL ECO
# Release 1.0's RTL, bench and flow scripts stay as they are, so the targets above still build
# it. The ECO's RTL and bench are copies of rtl/ and tb/ with the patches of eco/ applied, and its
# layout is a script on the released routed databases, one level at a time: the edit (new and
# changed cells, routed incrementally), the repair of any timing miss that the edit causes, and
# the finish stage of the main flow. The partition's views are written again for the top.
ECO_BUILD := $(FLOW_BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_env = DESIGN=$(1) BUILD_DIR=$(ECO_BUILD)/$(1) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM) TMPDIR=/tmp
eco_rtl = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(call flow_rtl,$(1)))

# As in the main flow, a stage runs again only when the content of its inputs or its command
# changes, and a stage that fails leaves no checkpoint. Arguments: level, stage, checkpoint, inputs, command.
define eco_stage
$(ECO_BUILD)/$(1)/eco_$(2).hash: $(4) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(4); echo '$(5)'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(ECO_BUILD)/$(1)/$(3): $(ECO_BUILD)/$(1)/eco_$(2).hash
	@echo "eco: $(1) $(2)"
	@start=$$$$(date +%s); export $(call eco_env,$(1)); { $(5); } > $(ECO_BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -40 $(ECO_BUILD)/$(1)/$(2).log; rm -f $$@; exit 1; }; \
		echo "eco: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"

.PHONY: eco-$(1)-$(2)
eco-$(1)-$(2): $(ECO_BUILD)/$(1)/$(3)
endef

# PATCHED SOURCES
# The RTL, the bench and the SRAM models, whose bench hooks the bench patch may change.
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv macros/*.v)) $(ECO_PATCHES)
$(ECO_BUILD)/sources.hash: $(ECO_SOURCE_FILES) FLOW_FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_FILES) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_SOURCES)/patched: $(ECO_BUILD)/sources.hash
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb macros $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	cd $(ECO_SOURCES) && find rtl tb macros -type f | sort | xargs sha256sum > patched

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched

# PARTITION
# The patched RTL is synthesized as the main flow does, and the modules of the units that the
# patches change replace release 1.0's in its synthesis netlist, for the equivalence check of the
# ECO netlist and the new cones.
$(eval $(call eco_stage,pcs_port,synth,synth.v,flow/synth.tcl flow/asap7.tcl flow/pcs_port.cfg eco/compose_synth.py $(ECO_SOURCES)/patched $(FLOW_BUILD)/pcs_port/synth.v,RTL_FILES="$(call eco_rtl,pcs_port)" BUILD_DIR=$(ECO_BUILD)/pcs_port/resynthesis yosys -c flow/synth.tcl && python3 eco/compose_synth.py --patched $(ECO_BUILD)/pcs_port/resynthesis/synth.v --released $(FLOW_BUILD)/pcs_port/synth.v --patches $(filter %rtl.patch,$(ECO_PATCHES)) --out $(ECO_BUILD)/pcs_port/synth.v))
# The patched next state of the registers that eco/pcs_port_registers.txt names, as new cells.
$(ECO_BUILD)/pcs_port/cones.tcl: eco/graft.py eco/pcs_port_registers.txt $(ECO_BUILD)/pcs_port/synth.v $(FLOW_BUILD)/pcs_port/synth.v $(FLOW_BUILD)/pcs_port/final.gds
	python3 eco/graft.py --patched $(ECO_BUILD)/pcs_port/synth.v --released $(FLOW_BUILD)/pcs_port/synth.v --layout $(FLOW_BUILD)/pcs_port/final.v \
		--registers eco/pcs_port_registers.txt --liberty $(FLOW_PLATFORM)/lib/NLDM --out $@

$(eval $(call eco_stage,pcs_port,edit,5_edit.odb,eco/edit.tcl eco/pcs_port_changes.tcl $(ECO_BUILD)/pcs_port/cones.tcl $(FLOW_COMMON) flow/pcs_port.cfg $(FLOW_BUILD)/pcs_port/final.gds,START_DB=$(FLOW_BUILD)/pcs_port/5_eco.odb CHANGES=eco/pcs_port_changes.tcl openroad -no_init -exit eco/edit.tcl))
$(eval $(call eco_stage,pcs_port,repair,5_eco.odb,eco/repair.tcl $(FLOW_COMMON) flow/pcs_port.cfg $(call flow_sdc,pcs_port) $(ECO_BUILD)/pcs_port/5_edit.odb,openroad -no_init -exit eco/repair.tcl))
$(eval $(call eco_stage,pcs_port,finish,final.gds,flow/finish.tcl flow/stream_gds.py scripts/clock_report.tcl $(FLOW_COMMON) flow/pcs_port.cfg $(call flow_sdc,pcs_port) $(ECO_BUILD)/pcs_port/5_eco.odb,openroad -no_init -exit flow/finish.tcl && $(call flow_clock_report,pcs_port,final)))
$(eval $(call eco_stage,pcs_port,abstract,pcs_port_fast.lib,flow/abstract.tcl $(FLOW_COMMON) flow/pcs_port.cfg $(call flow_sdc,pcs_port) $(ECO_BUILD)/pcs_port/final.gds,CORNER=slow openroad -no_init -exit flow/abstract.tcl && CORNER=typical openroad -no_init -exit flow/abstract.tcl && CORNER=fast openroad -no_init -exit flow/abstract.tcl))

$(ECO_BUILD)/pcs_port/pcs_port.lef $(ECO_BUILD)/pcs_port/pcs_port_slow.lib $(ECO_BUILD)/pcs_port/pcs_port_typical.lib: $(ECO_BUILD)/pcs_port/pcs_port_fast.lib

# The graft fails on a register list that leaves out a register whose next state changed.
.PHONY: eco-graft-selftest
eco-graft-selftest: $(ECO_BUILD)/pcs_port/synth.v $(FLOW_BUILD)/pcs_port/final.gds
	@mkdir -p $(ECO_BUILD)/pcs_port/selftest
	@grep -v '^u_lane0/u_rx_aligner pair_valid$$' eco/pcs_port_registers.txt > $(ECO_BUILD)/pcs_port/selftest/registers.txt
	@if python3 eco/graft.py --patched $(ECO_BUILD)/pcs_port/synth.v --released $(FLOW_BUILD)/pcs_port/synth.v --layout $(FLOW_BUILD)/pcs_port/final.v \
		--registers $(ECO_BUILD)/pcs_port/selftest/registers.txt --liberty $(FLOW_PLATFORM)/lib/NLDM --out $(ECO_BUILD)/pcs_port/selftest/cones.tcl \
		> $(ECO_BUILD)/pcs_port/selftest/graft.log 2>&1; then \
		echo "FAIL graft takes a register list without u_lane0/u_rx_aligner pair_valid"; exit 1; fi
	@grep -q "u_lane0/u_rx_aligner: the register list misses \['pair_valid'\]" $(ECO_BUILD)/pcs_port/selftest/graft.log \
		&& echo "PASS graft fails on a register list without u_lane0/u_rx_aligner pair_valid" \
		|| { echo "FAIL graft fails, but not on the missing register"; cat $(ECO_BUILD)/pcs_port/selftest/graft.log; exit 1; }

# The abstract must equal the released one, so that the top's floorplan, grid and routes stay
# valid.
.PHONY: eco-check-abstract
eco-check-abstract: $(ECO_BUILD)/pcs_port/pcs_port_fast.lib $(FLOW_BUILD)/pcs_port/pcs_port_fast.lib
	@cmp $(FLOW_BUILD)/pcs_port/pcs_port.lef $(ECO_BUILD)/pcs_port/pcs_port.lef \
		&& echo "PASS eco abstract: pcs_port.lef equals release 1.0's" \
		|| { echo "FAIL eco abstract: pcs_port.lef differs from release 1.0's"; exit 1; }

# TOP
# The top's RTL is unchanged, so its released synthesis netlist is the resynthesized RTL. It
# takes the ECO partition's views and GDS.
ECO_BLOCK_VIEWS := $(ECO_BUILD)/pcs_port/pcs_port_fast.lib $(ECO_BUILD)/pcs_port/final.gds
# The edit places and routes without timing, so it needs only the partition's abstract, which
# equals release 1.0's.
$(eval $(call eco_stage,faenzal_pcs,edit,5_edit.odb,eco/edit.tcl eco/faenzal_pcs_changes.tcl $(FLOW_COMMON) flow/faenzal_pcs.cfg $(FLOW_BUILD)/faenzal_pcs/final.gds $(ECO_BUILD)/pcs_port/pcs_port.lef,START_DB=$(FLOW_BUILD)/faenzal_pcs/5_eco.odb CHANGES=eco/faenzal_pcs_changes.tcl openroad -no_init -exit eco/edit.tcl))
# The top's repair holds release 1.0's cells in place while the resizer runs (eco/faenzal_pcs_repair.tcl).
$(eval $(call eco_stage,faenzal_pcs,repair,5_eco.odb,eco/faenzal_pcs_repair.tcl eco/repair.tcl $(FLOW_COMMON) flow/faenzal_pcs.cfg $(call flow_sdc,faenzal_pcs) $(ECO_BUILD)/faenzal_pcs/5_edit.odb $(ECO_BLOCK_VIEWS),openroad -no_init -exit eco/faenzal_pcs_repair.tcl))
$(eval $(call eco_stage,faenzal_pcs,finish,final.gds,flow/finish.tcl flow/stream_gds.py scripts/clock_report.tcl $(FLOW_COMMON) flow/faenzal_pcs.cfg $(call flow_sdc,faenzal_pcs) $(ECO_BUILD)/faenzal_pcs/5_eco.odb $(ECO_BLOCK_VIEWS),openroad -no_init -exit flow/finish.tcl && $(call flow_clock_report,faenzal_pcs,final)))

$(ECO_BUILD)/faenzal_pcs/synth.v: $(FLOW_BUILD)/faenzal_pcs/synth.v
	@mkdir -p $(@D)
	cp $< $@

# The ECO adds no register, so the scan chains are release 1.0's.
$(ECO_BUILD)/%/scan_chains.txt: $(FLOW_BUILD)/%/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco
eco: $(ECO_BUILD)/pcs_port/synth.v eco-check-abstract $(ECO_BUILD)/faenzal_pcs/final.gds $(ECO_BUILD)/faenzal_pcs/synth.v \
	$(ECO_BUILD)/pcs_port/scan_chains.txt $(ECO_BUILD)/faenzal_pcs/scan_chains.txt

# The [frozen] tables of the ECO sign-off configurations name the cells that each edit removed.
# After an edit changes, this writes the lists again from its report; the configurations are
# committed files, so a list that no longer matches the layout fails sign-off's frozen check.
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_BUILD)/pcs_port/5_edit.odb $(ECO_BUILD)/faenzal_pcs/5_edit.odb
	python3 eco/frozen_except.py --report $(ECO_BUILD)/pcs_port/5_edit_changes.rpt --released $(FLOW_BUILD)/pcs_port/final.v --config signoff/pcs_port_eco.toml
	python3 eco/frozen_except.py --report $(ECO_BUILD)/faenzal_pcs/5_edit_changes.rpt --released $(FLOW_BUILD)/faenzal_pcs/final.v --config signoff/faenzal_pcs_eco.toml

# OWN CHECKS ON THE ECO
# The checks of make signoff read the ECO's build folder, RTL and bench. Clock-pin slew is read at
# the typical corner as well, where the specification sets its limit.
ECO_OWN_VARS = FLOW_BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_BUILD)/signoff_runs OWN_RTL_DIR=$(ECO_SOURCES)/rtl \
	OWN_TB_DIR=$(ECO_SOURCES)/tb OWN_MACROS_DIR=$(ECO_SOURCES)/macros OWN_TOP_JSON=designs/faenzal_pcs_eco.json OWN_SLEW_CORNERS="slow typical fast" \
	POWER_REPORT_SUFFIX=_eco POWER_REPORT_BENCH=$(ECO_SOURCES)/tb/faenzal_tb.sv
.PHONY: eco-own-checks
eco-own-checks:
	@status=0; for check in own-sta own-sim power-report-tables; do \
		$(MAKE) --no-print-directory $(ECO_OWN_VARS) $$check || status=1; \
	done; exit $$status
