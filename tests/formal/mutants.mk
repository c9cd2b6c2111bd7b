FORMAL_BUILD := $(BUILD)/formal
FORMAL_DIR := tests/formal
FORMAL_RTL := $(filter-out rtl/sram_256x128.sv,$(DIR_BANK_RTL))
FORMAL_SCRIPTS := $(addprefix $(FORMAL_DIR)/,boxes.v mutate.py cut.py wrapper.py verdict.py)
FORMAL_APART := --apart 'line_(parked|ready|flush)' --apart 'u_recall_buffer\.line_match'
FORMAL_BOUND := 6
FORMAL_INDUCTION := 4
FORMAL_SECONDS := 1800

# the own-entry compare of the recall-buffer search stuck at 0 in entry 13, as sign-off draws it
FORMAL_FILE.own_entry := rtl/bank/bank_recall_buffer.sv
FORMAL_MUTANT.own_entry := --term "search_index == INDEX_W'(i)" --value "1'b0" --only-index 13
FORMAL_EXPECT.own_entry := equivalent

# the same compare stuck at 0 in every entry
FORMAL_FILE.own_entry_all := rtl/bank/bank_recall_buffer.sv
FORMAL_MUTANT.own_entry_all := --term "search_index == INDEX_W'(i)" --value "1'b0"
FORMAL_EXPECT.own_entry_all := equivalent

# the MTIME load condition inverted, a mutant that the bench catches, so the proof must find a difference
FORMAL_FILE.mtime_load := rtl/bank/bank_walk.sv
FORMAL_MUTANT.mtime_load := --term "if (mtime_load)" --value "if (!mtime_load)"
FORMAL_EXPECT.mtime_load := different

# $(call formal_netlist,FILES,FOLDER): flat netlist of the partition with the macros and clock gates boxed
formal_netlist = yosys -q -l $(2)/read.log -p "read_verilog -sv -lib $(FORMAL_DIR)/boxes.v; \
  read_slang --top dir_bank --ignore-assertions $(1); proc; flatten; memory -nomap; memory_map; opt_clean; \
  write_json $(2)/flat.json" \
  && python3 $(FORMAL_DIR)/cut.py $(2)/flat.json $(2)/share.json --top dir_bank --clock core_clk --share $(FORMAL_APART)

$(FORMAL_BUILD)/rtl/share.json: $(FORMAL_RTL) $(FORMAL_SCRIPTS)
	@mkdir -p $(@D)
	$(call formal_netlist,$(FORMAL_RTL),$(@D))

formal.%: $(FORMAL_BUILD)/rtl/share.json $(FORMAL_RTL) $(FORMAL_SCRIPTS) FORCE
	@[ -n "$(FORMAL_EXPECT.$*)" ] || { echo "formal: no mutant named $*"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)/$*
	python3 $(FORMAL_DIR)/mutate.py $(FORMAL_FILE.$*) $(FORMAL_BUILD)/$*/$(notdir $(FORMAL_FILE.$*)) $(FORMAL_MUTANT.$*)
	$(call formal_netlist,$(subst $(FORMAL_FILE.$*),$(FORMAL_BUILD)/$*/$(notdir $(FORMAL_FILE.$*)),$(FORMAL_RTL)),$(FORMAL_BUILD)/$*)
	python3 $(FORMAL_DIR)/wrapper.py $(FORMAL_BUILD)/rtl/share.json $(FORMAL_BUILD)/$*/share.json \
	  $(FORMAL_BUILD)/$*/miter.v --top dir_bank --clock core_clk
	yosys -q -l $(FORMAL_BUILD)/$*/miter.log -p "read_json $(FORMAL_BUILD)/rtl/share.json; rename dir_bank gold; \
	  read_json $(FORMAL_BUILD)/$*/share.json; rename dir_bank gate; read_verilog -sv $(FORMAL_BUILD)/$*/miter.v; \
	  hierarchy -top shared_miter; proc; flatten; setundef -zero; setundef -init -zero; check -assert; opt -fast; formalff -clk2ff; \
	  techmap; opt -fast; setundef -zero; aigmap; opt_clean; write_aiger -zinit $(FORMAL_BUILD)/$*/miter.aig" \
	  2> >(grep -v 'like \$$anyseq' >&2)
	start=$$(date +%s); timeout $(FORMAL_SECONDS) yosys-abc -c "read_aiger $(FORMAL_BUILD)/$*/miter.aig; strash; \
	  print_stats; bmc3 -F $(FORMAL_BOUND); print_status; ind -F $(FORMAL_INDUCTION) -v; print_status" \
	  > $(FORMAL_BUILD)/$*/proof.log; status=$$?; \
	  echo "formal: exit $$status after $$(( $$(date +%s) - start )) s" >> $(FORMAL_BUILD)/$*/proof.log
	python3 $(FORMAL_DIR)/verdict.py $(FORMAL_BUILD)/$*/proof.log --expect $(FORMAL_EXPECT.$*)

formal: formal.own_entry formal.mtime_load

.PHONY: formal
