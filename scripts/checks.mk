CHECKS_BUILD := $(BUILD)/checks
CHECKS_DIR := scripts

# placed databases for the floorplan check, netlists for the cell counts
DIR_BANK_CHECK_DESIGN ?= $(DIR_BANK_BUILD)/3_place.odb
BOYLE_DIR_CHECK_DESIGN ?= $(BOYLE_DIR_BUILD)/3_place.odb
DIR_BANK_CHECK_NETLIST ?= $(DIR_BANK_BUILD)/5_route.v
BOYLE_DIR_CHECK_NETLIST ?= $(BOYLE_DIR_BUILD)/5_route.v

# $(call check_report,COMMAND,REPORT,LOG): runs a check and shows its report, which must exist
check_report = rm -f $(2); ( $(1) ) > /dev/null; status=$$?; \
  if [ -s $(2) ]; then cat $(2); else echo "FAIL $(2) was not written, see $(3)"; tail -5 $(3); status=1; fi; \
  exit $$status

# floorplan and scan targets
checks.floorplan.%: FORCE
	@mkdir -p $(CHECKS_BUILD)/$*
	@$(call check_report,CHECK_LEVEL=$* CHECK_DESIGN=$(CHECK_DESIGN) EXTRA_LEFS="$(CHECK_LEFS)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/$*/floorplan.txt CHECK_CHAINS=$(CHECKS_BUILD)/$*/chains.txt \
	  $(call pnr,$(CHECKS_DIR)/check_floorplan.tcl,$(CHECKS_BUILD)/$*/floorplan.log),$(CHECKS_BUILD)/$*/floorplan.txt,$(CHECKS_BUILD)/$*/floorplan.log)

checks.floorplan.dir_bank: CHECK_DESIGN = $(DIR_BANK_CHECK_DESIGN)
checks.floorplan.dir_bank: $(DIR_BANK_CHECK_DESIGN)
checks.floorplan.boyle_dir: CHECK_DESIGN = $(BOYLE_DIR_CHECK_DESIGN)
checks.floorplan.boyle_dir: CHECK_LEFS = $(BOYLE_DIR_BANK_LEF)
checks.floorplan.boyle_dir: $(BOYLE_DIR_CHECK_DESIGN)

# threshold share and hold repair
checks.vt_share: $(DIR_BANK_CHECK_NETLIST) $(BOYLE_DIR_CHECK_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CHECKS_DIR)/vt_share.py --bank $(DIR_BANK_CHECK_NETLIST) --top $(BOYLE_DIR_CHECK_NETLIST) \
	  --report $(CHECKS_BUILD)/vt_share.txt

checks.hold_buffers: $(DIR_BANK_CHECK_NETLIST) $(BOYLE_DIR_CHECK_NETLIST) $(KIT)
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CHECKS_DIR)/hold_buffers.py --bank $(DIR_BANK_CHECK_NETLIST) --top $(BOYLE_DIR_CHECK_NETLIST) \
	  --lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_*.lef) --report $(CHECKS_BUILD)/hold_buffers.txt

checks.ci: checks.floorplan.dir_bank

.PHONY: checks.ci checks.vt_share checks.hold_buffers
