# equivalence of the ECO netlist with the patched RTL, in two steps through its synthesis
ECO_EQUIV = $(realpath $(TOP_BUILD))/equiv
ECO_EQUIV_NETLIST ?= $(TOP_BUILD)/6_final.v
ECO_EQUIV_CLOCKS := core_clk hclk

# $(call drop_output,PORT,IN,OUT): copy of a netlist of the top with an output made a wire
drop_output = perl -0pe 's/(module boyle_dir\s*\([^;]*?),\s*$(1)\b/$$1/s or die "no port $(1) in $(2)\n"; \
  s/\boutput\s*(\[\d+:0\])?\s*$(1);/wire $$1 $(1);/ or die "no output $(1) in $(2)\n"' $(2) > $(3)

# patched RTL against its synthesis, registers paired by the synthesis stages
eco.equiv.rtl: $(TOP_BUILD)/1_synth.v $(ECO_SRC_FILES) $(EQUIV_JOB)
	rm -rf $(ECO_EQUIV)/rtl && mkdir -p $(ECO_EQUIV)/rtl/in
	$(call equiv_reference,boyle_dir,$(ECO_EQUIV)/rtl/in/ref.v,$(ECO_SRC_FILES),,dir_bank)
	cp $(TOP_BUILD)/1_synth.v $(ECO_EQUIV)/rtl/in/net.v
	cp -r $(TOP_BUILD)/1_synth_stages $(ECO_EQUIV)/rtl/in/stages
	$(call equiv_job,$(EQUIV_JOB),$(ECO_EQUIV)/rtl,boyle_dir,$(ECO_EQUIV_CLOCKS),)
	$(call equiv,$(ECO_EQUIV)/rtl,$(ECO_EQUIV)/rtl/equiv.log)

# synthesis against the final netlist, registers paired by name
# Stitching leaves scan_out to the chains on the final side alone, so both copies lose the port.
eco.equiv.final: eco.equiv.rtl $(ECO_EQUIV_NETLIST) $(EQUIV_NETLISTS_JOB)
	rm -rf $(ECO_EQUIV)/final && mkdir -p $(ECO_EQUIV)/final/in
	cp $(ECO_EQUIV)/rtl/in/ref.v.boxes $(ECO_EQUIV)/final/in/
	$(call drop_output,scan_out,$(TOP_BUILD)/1_synth.v,$(ECO_EQUIV)/final/in/synth.v)
	$(call drop_output,scan_out,$(ECO_EQUIV_NETLIST),$(ECO_EQUIV)/final/in/net.v)
	$(call equiv_job,$(EQUIV_NETLISTS_JOB),$(ECO_EQUIV)/final,boyle_dir,$(ECO_EQUIV_CLOCKS),scan_en=0)
	$(call equiv,$(ECO_EQUIV)/final,$(ECO_EQUIV)/final/equiv.log)

eco.equiv: eco.equiv.rtl eco.equiv.final

.PHONY: eco.equiv eco.equiv.rtl eco.equiv.final
