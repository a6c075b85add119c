# HAND-OFF VIEWS
# Both levels from their final databases into build/handoff/LEVEL, each file listed in the
# level's manifest.tsv with how it was made and its checksum. The inputs are checked as plain
# files, so a missing database stops the target by name instead of starting a flow stage.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift scan_capture mbist
handoff_inputs = $(foreach file,final.odb final.gds final.v final.spef,$(FLOW_BUILD)/$(1)/$(file)) \
	$(call flow_blocks,$(1)) $(call flow_sdc,$(1))

# One tool session with its log under handoff/logs; the log's tail shows on failure.
# Arguments: level, log name, settings, script.
handoff_tool = echo "handoff: $(1) $(2)"; \
	( export $(call flow_env,$(1)) VIEW_DIR=$(HANDOFF_DIR)/$(1) $(3); openroad -no_init -exit $(4) ) \
		> $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 || { tail -40 $(HANDOFF_DIR)/logs/$(1)_$(2).log; exit 1; }

# One manifest line. Arguments: level, file, how it was made.
handoff_made = printf '%s\t%s\n' "$(2)" "$(3)" >> $(HANDOFF_DIR)/$(1)/manifest.made

define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	@{ echo "# $(1) hand-off views, repository at $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
		for file in final.odb final.spef; do echo "# from $(FLOW_BUILD)/$(1)/$$file sha256 $$(sha256sum < $(FLOW_BUILD)/$(1)/$$file | cut -d' ' -f1)"; done; \
		printf 'file\tmade by\tsha256\n'; } > $(HANDOFF_DIR)/$(1)/manifest.tsv

	@cp $(FLOW_BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@$(call handoff_made,$(1),$(1).gds,copy of final.gds from the finish stage (flow/stream_gds.py over final.def$(if $(call flow_block_gds,$(1)), and the partition's final.gds)); kit SRAM cells empty)
	@cp $(FLOW_BUILD)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@$(call handoff_made,$(1),$(1).v,copy of final.v from the finish stage (write_verilog without fill and tap cells))

	@for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_tool,$(1),$$corner,CORNER=$$corner,flow/abstract.tcl); \
		$(call handoff_made,$(1),$(1)_$$corner.lib,flow/abstract.tcl CORNER=$$corner: write_timing_model on final.odb and final.spef$(if $(call flow_blocks,$(1)), and pcs_port_$$corner.lib) with the func constraints and no driving cell); \
	done
	@$(call handoff_made,$(1),$(1).lef,flow/abstract.tcl CORNER=slow: write_abstract_lef -bloat_occupied_layers$(if $(filter pcs_port,$(1)), with the reserved M6 bands open))

	@for corner in $(HANDOFF_CORNERS); do \
		cp $(FLOW_BUILD)/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; \
		$(call handoff_made,$(1),$(1)_$$corner.spef,copy of final.spef from the finish stage (extract_parasitics on the kit's one rule set); the same extraction at every corner); \
	done

	@for mode in $(HANDOFF_MODES); do \
		$(call handoff_tool,$(1),$$mode,MODE=$$mode,flow/handoff_sdc.tcl); \
		$(call handoff_made,$(1),$(1)_$$mode.sdc,flow/handoff_sdc.tcl MODE=$$mode: write_sdc of sdc/$(1)_$$mode.sdc read on final.odb with the built tree and final.spef at every corner); \
	done

	@cd $(HANDOFF_DIR)/$(1) && while IFS=$$'\t' read -r file how; do \
		[ -s "$$file" ] || { echo "handoff: $(1)/$$file was not written"; exit 1; }; \
		printf '%s\t%s\t%s\n' "$$file" "$$how" "$$(sha256sum < $$file | cut -d' ' -f1)" >> manifest.tsv; \
	done < manifest.made && rm manifest.made
	@echo "handoff: $(1) done, $(HANDOFF_DIR)/$(1)/manifest.tsv"
endef

.PHONY: handoff
handoff:
	@missing=0; for file in $(foreach level,$(FLOW_LEVELS),$(call handoff_inputs,$(level))); do \
		[ -s $$file ] || { echo "handoff: $$file is missing (make signoff builds it)"; missing=1; }; \
	done; exit $$missing
	$(call handoff_level,pcs_port)
	$(call handoff_level,faenzal_pcs)
