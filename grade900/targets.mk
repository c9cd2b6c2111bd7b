# targets of the 900 MHz grade, each made by make with GRADE=900, as grade900.TARGET
grade900.%: FORCE
	$(MAKE) --no-print-directory GRADE=900 $*

# the shipped databases timed at the grade's period, extracted, at SS, with their setup misses sorted by
# class, the partition alone and the top flat with its partitions
GRADE_BASELINE := $(BUILD)/grade900/baseline
grade_classes = TIMING_CORNER=ss CLASS_REPORT=$(GRADE_BASELINE)/$(1).txt $(2) \
  $(call pnr,$(CHECKS_DIR)/timing_classes.tcl,$(GRADE_BASELINE)/$(1).log)

baseline.900: $(DIR_BANK_BUILD)/6_final.odb $(BOYLE_DIR_BUILD)/6_final.odb FORCE
	@mkdir -p $(GRADE_BASELINE)
	$(call grade_classes,dir_bank,CLASS_TOP=dir_bank SDC_FILE=constraints/dir_bank_900.func.sdc \
	  TOP_NETLIST=$(DIR_BANK_BUILD)/6_final.v TOP_SPEF=$(DIR_BANK_BUILD)/6_final_ss.spef)
	$(call grade_classes,flat,CLASS_TOP=boyle_dir SDC_FILE=constraints/boyle_dir_900.func.sdc \
	  TOP_NETLIST=$(BOYLE_DIR_BUILD)/6_final.v TOP_SPEF=$(BOYLE_DIR_BUILD)/6_final_ss.spef \
	  BANK_NETLIST=$(DIR_BANK_BUILD)/6_final.v BANK_SPEF=$(DIR_BANK_BUILD)/6_final_ss.spef)
	cat $(GRADE_BASELINE)/dir_bank.txt $(GRADE_BASELINE)/flat.txt

.PHONY: baseline.900

# the grade's design files, which the sign-off targets read
$(BUILD)/grade900/design.json $(BUILD)/grade900/dir_bank.json: FORCE
	$(MAKE) --no-print-directory GRADE=900 $@
