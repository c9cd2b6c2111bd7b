# equivalence of a top's netlist with its RTL, in two steps through its synthesis
TOP_EQUIV_CLOCKS := core_clk hclk

# $(call drop_output,PORT,IN,OUT): copy of a netlist of the top with an output made a wire
drop_output = perl -0pe 's/(module boyle_dir\s*\([^;]*?),\s*$(1)\b/$$1/s or die "no port $(1) in $(2)\n"; \
  s/\boutput\s*(\[\d+:0\])?\s*$(1);/wire $$1 $(1);/ or die "no output $(1) in $(2)\n"' $(2) > $(3)

# $(call top_equiv,TARGET,BUILD,RTL FILES)
# The RTL is proved against its synthesis, registers paired by the synthesis stages, and the
# synthesis against the final netlist, registers paired by name. Stitching leaves scan_out to the chains
# on the final side alone, so both copies lose the port.
define top_equiv
$(1).rtl: $(2)/1_synth.v $(3) $$(EQUIV_JOB)
	rm -rf $$(realpath $(2))/equiv/rtl && mkdir -p $(2)/equiv/rtl/in
	$$(call equiv_reference,boyle_dir,$(2)/equiv/rtl/in/ref.v,$(3),,dir_bank)
	cp $(2)/1_synth.v $(2)/equiv/rtl/in/net.v
	cp -r $(2)/1_synth_stages $(2)/equiv/rtl/in/stages
	$$(call equiv_job,$$(EQUIV_JOB),$$(realpath $(2))/equiv/rtl,boyle_dir,$$(TOP_EQUIV_CLOCKS),)
	$$(call equiv,$$(realpath $(2))/equiv/rtl,$$(realpath $(2))/equiv/rtl/equiv.log)

$(1).final: $(1).rtl $(2)/6_final.v $$(EQUIV_NETLISTS_JOB)
	rm -rf $$(realpath $(2))/equiv/final && mkdir -p $(2)/equiv/final/in
	cp $(2)/equiv/rtl/in/ref.v.boxes $(2)/equiv/final/in/
	$$(call drop_output,scan_out,$(2)/1_synth.v,$(2)/equiv/final/in/synth.v)
	$$(call drop_output,scan_out,$(2)/6_final.v,$(2)/equiv/final/in/net.v)
	$$(call equiv_job,$$(EQUIV_NETLISTS_JOB),$$(realpath $(2))/equiv/final,boyle_dir,$$(TOP_EQUIV_CLOCKS),scan_en=0)
	$$(call equiv,$$(realpath $(2))/equiv/final,$$(realpath $(2))/equiv/final/equiv.log)

$(1): $(1).rtl $(1).final

.PHONY: $(1) $(1).rtl $(1).final
endef
