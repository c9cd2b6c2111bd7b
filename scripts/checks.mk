CHECKS_BUILD ?= $(BUILD)/checks
CORE_PERIOD_PS ?= 1250
CHECKS_DIR := scripts

# placed databases for the floorplan check, netlists for the cell counts
DIR_BANK_CHECK_DESIGN ?= $(DIR_BANK_BUILD)/3_place.odb
BOYLE_DIR_CHECK_DESIGN ?= $(BOYLE_DIR_BUILD)/3_place.odb
DIR_BANK_CHECK_NETLIST ?= $(DIR_BANK_BUILD)/6_final.v
BOYLE_DIR_CHECK_NETLIST ?= $(BOYLE_DIR_BUILD)/6_final.v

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

# cells of the top by origin
BOYLE_DIR_SYNTH_NETLIST ?= $(BOYLE_DIR_BUILD)/1_synth.v
BOYLE_DIR_CHECK_LAYOUT ?= $(BOYLE_DIR_BUILD)/6_final.def

checks.cells: $(BOYLE_DIR_SYNTH_NETLIST) $(BOYLE_DIR_CHECK_NETLIST) $(BOYLE_DIR_CHECK_LAYOUT) $(KIT)
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CHECKS_DIR)/cell_census.py --synth $(BOYLE_DIR_SYNTH_NETLIST) --final $(BOYLE_DIR_CHECK_NETLIST) \
	  --def $(BOYLE_DIR_CHECK_LAYOUT) --lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_*.lef) \
	  --rst $(CHECKS_BUILD)/cells.rst --csv $(CHECKS_BUILD)/cells.csv

checks.ci: checks.floorplan.dir_bank

.PHONY: checks.ci checks.vt_share checks.hold_buffers checks.cells

include $(TOOLS_DIR)/sim_checks.mk

# $(call sim_report,COMMAND,LOG,REPORT): keeps the verdict lines of a simulation log
sim_report = $(1); status=$$?; grep -E '^(PASS|FAIL) |^     [^ ]' $(2) > $(3); exit $$status

# four-state run of the RTL from reset
FOUR_STATE_RTL ?= rtl/boyle_pkg.sv $(sort $(filter-out rtl/boyle_pkg.sv,$(DIR_BANK_RTL) $(BOYLE_DIR_RTL)))
FOUR_STATE_FILES := $(FOUR_STATE_RTL) $(wildcard tb/models/*.sv) $(CHECKS_DIR)/four_state_tb.sv
FOUR_STATE_BUILD := $(CHECKS_BUILD)/four_state

checks.four_state: $(FOUR_STATE_FILES)
	@mkdir -p $(FOUR_STATE_BUILD)
	@printf '%s\n' $(abspath $(FOUR_STATE_FILES)) > $(FOUR_STATE_BUILD)/files.f
	@$(call check_report,$(call sim_report,$(call simulate,$(FOUR_STATE_BUILD)/files.f,four_state_tb,1,$(FOUR_STATE_BUILD)/sim.log),$(FOUR_STATE_BUILD)/sim.log,$(FOUR_STATE_BUILD)/report.txt),$(FOUR_STATE_BUILD)/report.txt,$(FOUR_STATE_BUILD)/sim.log)

# scan shift through every chain of a stitched netlist
# The chains traced by the floorplan check on the same database give the expected lengths.
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
SCAN_CELL_SOURCE ?= $(PLATFORM_DIR)/verilog/stdcell
DIR_BANK_SCAN_NETLIST ?= $(DIR_BANK_BUILD)/3_place.v
BOYLE_DIR_SCAN_NETLIST ?= $(BOYLE_DIR_BUILD)/3_place.v
$(DIR_BANK_BUILD)/3_place.v: $(DIR_BANK_BUILD)/3_place.odb ;
$(BOYLE_DIR_BUILD)/3_place.v: $(BOYLE_DIR_BUILD)/3_place.odb ;

$(CELL_MODELS): $(CHECKS_DIR)/cell_models.py
	@mkdir -p $(@D)
	python3 $< --source $(SCAN_CELL_SOURCE) --output $@

checks.scan.dir_bank: SCAN_NETLISTS = $(DIR_BANK_SCAN_NETLIST)
checks.scan.dir_bank: SCAN_TRACES = --chains $(CHECKS_BUILD)/dir_bank/chains.txt
checks.scan.dir_bank: $(DIR_BANK_SCAN_NETLIST)
checks.scan.boyle_dir: SCAN_NETLISTS = $(BOYLE_DIR_SCAN_NETLIST) $(DIR_BANK_SCAN_NETLIST)
BOYLE_DIR_SCAN_CHAINS ?= $(CHECKS_BUILD)/boyle_dir/chains.txt
checks.scan.boyle_dir: SCAN_TRACES = --chains $(BOYLE_DIR_SCAN_CHAINS) --bank $(CHECKS_BUILD)/dir_bank/chains.txt
checks.scan.boyle_dir: $(BOYLE_DIR_SCAN_NETLIST) $(DIR_BANK_SCAN_NETLIST)

checks.scan.%: $(CELL_MODELS) FORCE
	@mkdir -p $(CHECKS_BUILD)/scan_$*
	@rm -f $(CHECKS_BUILD)/scan_$*/report.txt
	@python3 $(CHECKS_DIR)/scan_lengths.py $(SCAN_TRACES) --netlist $(SCAN_NETLISTS) > $(CHECKS_BUILD)/scan_$*/lengths.f \
	  || { echo "FAIL scan shift $*: no chains traced on these netlists, run checks.floorplan first"; exit 1; }
	@printf '%s\n' $(abspath $(CELL_MODELS) tb/models/fakeram_256x128.sv $(SCAN_NETLISTS) \
	  $(CHECKS_DIR)/scan_shift_driver.sv $(CHECKS_DIR)/scan_shift_$*_tb.sv) \
	  | cat - $(CHECKS_BUILD)/scan_$*/lengths.f > $(CHECKS_BUILD)/scan_$*/files.f
	@$(call check_report,$(call sim_report,$(call simulate_netlist,$(CHECKS_BUILD)/scan_$*/files.f,scan_shift_$*_tb,$(CHECKS_BUILD)/scan_$*/sim.log),$(CHECKS_BUILD)/scan_$*/sim.log,$(CHECKS_BUILD)/scan_$*/report.txt),$(CHECKS_BUILD)/scan_$*/report.txt,$(CHECKS_BUILD)/scan_$*/sim.log)

.PHONY: checks.four_state

# RECALL_COUNT across 2^32
# The case writes the count inside the design, so it is compiled only with RECALL_COUNT_PRESET, which
# sign-off never sets.
RECALL_WRAP_BUILD := $(CHECKS_BUILD)/recall_wrap

checks.recall_wrap: $(CHECKS_DIR)/recall_wrap.py tb/bench.f FORCE
	@mkdir -p $(RECALL_WRAP_BUILD)
	@sed 's|^|$(CURDIR)/|' tb/bench.f > $(RECALL_WRAP_BUILD)/files.f
	@$(call check_report,$(call simulate_bench,$(RECALL_WRAP_BUILD)/files.f,boyle_dir_tb,1,RECALL_COUNT_PRESET,test=recall_count,$(RECALL_WRAP_BUILD)/sim.log); \
	  python3 $(CHECKS_DIR)/recall_wrap.py --status $$? --copy "the RTL" --log $(RECALL_WRAP_BUILD)/sim.log \
	  --report $(RECALL_WRAP_BUILD)/report.txt,$(RECALL_WRAP_BUILD)/report.txt,$(RECALL_WRAP_BUILD)/sim.log)

.PHONY: checks.recall_wrap

# flat timing over both levels, one corner a session, and the clock arrival table
# A SPEF name holds % in place of the corner.
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
BOYLE_DIR_TIMING_NETLIST ?= $(BOYLE_DIR_BUILD)/6_final.v
DIR_BANK_TIMING_NETLIST ?= $(DIR_BANK_BUILD)/6_final.v
BOYLE_DIR_SPEF ?= $(BOYLE_DIR_BUILD)/6_final_%.spef
DIR_BANK_SPEF ?= $(DIR_BANK_BUILD)/6_final_%.spef

# The arrival table comes from the functional mode.
checks.flat_timing: FORCE
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    name=$$( [ $$mode = func ] && echo $$corner || echo $${mode}_$$corner ); \
	    ( $(call check_report,TIMING_CORNER=$$corner TIMING_MODE=$$mode CORE_PERIOD_PS=$(CORE_PERIOD_PS) SDC_FILE=$$( [ $$mode = func ] && echo $(BOYLE_DIR_SDC) || echo $(BOYLE_DIR_SHIFT_SDC) ) \
	      TOP_NETLIST=$(BOYLE_DIR_TIMING_NETLIST) BANK_NETLIST=$(DIR_BANK_TIMING_NETLIST) \
	      TOP_SPEF=$(subst %,$$corner,$(BOYLE_DIR_SPEF)) BANK_SPEF=$(subst %,$$corner,$(DIR_BANK_SPEF)) \
	      CHECK_REPORT=$(FLAT_BUILD)/$$name.txt ARRIVAL_CSV=$(FLAT_BUILD)/arrival_$$name.csv \
	      $(call pnr,$(CHECKS_DIR)/flat_timing.tcl,$(FLAT_BUILD)/$$name.log),$(FLAT_BUILD)/$$name.txt,$(FLAT_BUILD)/$$name.log) ) \
	      || status=1; \
	  done; \
	done; \
	python3 $(CHECKS_DIR)/clock_table.py --corners $(FLAT_BUILD)/arrival_ss.csv $(FLAT_BUILD)/arrival_ff.csv \
	  --csv $(FLAT_BUILD)/clock_arrival.csv --rst $(FLAT_BUILD)/clock_arrival.rst || status=1; \
	exit $$status

# routing trial of a stand-in data array onto the top's notch pins, through the top's abstract
NOTCH_TRIAL_BUILD := $(CHECKS_BUILD)/notch_trial
NOTCH_TRIAL_ABSTRACT ?= $(BOYLE_DIR_BUILD)/views/boyle_dir.lef

checks.notch_trial: $(NOTCH_TRIAL_ABSTRACT) $(KIT) FORCE
	@mkdir -p $(NOTCH_TRIAL_BUILD)
	@$(call check_report,TRIAL_ABSTRACT=$(NOTCH_TRIAL_ABSTRACT) TRIAL_DIR=$(NOTCH_TRIAL_BUILD) \
	  CHECK_REPORT=$(NOTCH_TRIAL_BUILD)/report.txt \
	  $(call pnr,$(CHECKS_DIR)/notch_trial.tcl,$(NOTCH_TRIAL_BUILD)/trial.log),$(NOTCH_TRIAL_BUILD)/report.txt,$(NOTCH_TRIAL_BUILD)/trial.log)

.PHONY: checks.notch_trial

checks: checks.floorplan.dir_bank checks.floorplan.boyle_dir $(CHECKS_TOP_FINAL) checks.vt_share checks.hold_buffers checks.four_state \
  checks.recall_wrap checks.scan.dir_bank checks.scan.boyle_dir checks.flat_timing checks.cells checks.notch_trial \
  checks.wire_plan checks.hold_gap checks.partition_inputs formal

.PHONY: checks

# hold slack of the flow's own parasitics against sign-off's, at the worst sign-off endpoints
HOLD_GAP_SIGNOFF ?= $(SIGNOFF_OUT)/boyle_dir/timing
HOLD_GAP_BUILD ?= $(BOYLE_DIR_BUILD)

checks.hold_gap: FORCE
	@mkdir -p $(CHECKS_BUILD)/hold_gap
	@status=0; \
	for mode in func shift; do \
	  ( $(call check_report,TIMING_CORNER=ff TIMING_MODE=$$mode SDC_FILE=$$( [ $$mode = func ] && echo $(BOYLE_DIR_SDC) || echo $(BOYLE_DIR_SHIFT_SDC) ) \
	    SIGNOFF_TABLE=$(HOLD_GAP_SIGNOFF)/$$mode/FF/sta.tsv LAYOUT_DB=$(HOLD_GAP_BUILD)/6_final.odb \
	    FLOW_SPEF=$(HOLD_GAP_BUILD)/6_final_ff.spef EXTRA_LIBS="$(BOYLE_DIR_BANK_LIB_FF)" \
	    CHECK_REPORT=$(CHECKS_BUILD)/hold_gap/$$mode.txt \
	    $(call pnr,$(CHECKS_DIR)/hold_gap.tcl,$(CHECKS_BUILD)/hold_gap/$$mode.log),$(CHECKS_BUILD)/hold_gap/$$mode.txt,$(CHECKS_BUILD)/hold_gap/$$mode.log) ) \
	    || status=1; \
	done; \
	exit $$status

.PHONY: checks.hold_gap

# slew of the planned links on sign-off's slow extraction
WIRE_PLAN_SPEF ?= $(SIGNOFF_OUT)/boyle_dir/parasitics/SS.spef
WIRE_PLAN_SLEW ?= 150

checks.wire_plan: FORCE
	@mkdir -p $(CHECKS_BUILD)
	@$(call check_report,SLEW_LIMIT=$(WIRE_PLAN_SLEW) SDC_FILE=$(BOYLE_DIR_SDC) \
	  LAYOUT_DB=$(HOLD_GAP_BUILD)/6_final.odb SPEF=$(WIRE_PLAN_SPEF) EXTRA_LIBS="$(BOYLE_DIR_BANK_LIB)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/wire_plan.txt \
	  $(call pnr,$(CHECKS_DIR)/wire_plan_check.tcl,$(CHECKS_BUILD)/wire_plan.log),$(CHECKS_BUILD)/wire_plan.txt,$(CHECKS_BUILD)/wire_plan.log)

.PHONY: checks.wire_plan

# stage table of the wire plan, committed with its generator
WIRE_PLAN_CELLS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_SL

wire_plan.table: $(KIT)
	python3 $(CHECKS_DIR)/wire_plan.py \
	  --lib $(foreach vt,LVT SLVT RVT,$(KIT_DIR)/lib/ss/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib) \
	  --rc $(KIT_DIR)/setRC.tcl runs/boyle_dir-r19d.layer_rc --cells $(WIRE_PLAN_CELLS) \
	  --layers average M2/M3 M4/M5 M6/M7 --slew 150 --rst doc/wire_plan_stages.rst > /dev/null

.PHONY: wire_plan.table

# partition timing with the edges that the top delivers at its pins, one corner a session
# The top's extraction gives the largest slew of each corner, which every data input of the partition
# then takes. SS also takes the wire plan's bound.
PARTITION_INPUTS_BUILD := $(CHECKS_BUILD)/partition_inputs
PARTITION_INPUTS_DESIGN ?= $(DIR_BANK_BUILD)/6_final.odb
PARTITION_INPUTS_SIGNOFF ?= $(SIGNOFF_OUT)/dir_bank
PARTITION_INPUTS_TOP ?= $(BOYLE_DIR_BUILD)/6_final.odb
PARTITION_INPUTS_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/boyle_dir
PARTITION_INPUTS_BANK_LIB ?= $(DIR_BANK_BUILD)/views/dir_bank_%.lib
PARTITION_INPUTS_CORNERS ?= ss tt ff
PARTITION_INPUTS_PLAN_SLEW ?= $(WIRE_PLAN_SLEW)

checks.partition_inputs: FORCE
	@mkdir -p $(PARTITION_INPUTS_BUILD)
	@status=0; \
	for corner in $(PARTITION_INPUTS_CORNERS); do \
	  extraction=$${corner^^}.spef; \
	  plan=$$( [ $$corner = ss ] && echo $(PARTITION_INPUTS_PLAN_SLEW) ); \
	  ( $(call check_report,CHECK_LEVEL=boyle_dir TIMING_CORNER=$$corner SDC_FILE=$(BOYLE_DIR_SDC) \
	    LAYOUT_DB=$(PARTITION_INPUTS_TOP) SPEF=$(PARTITION_INPUTS_TOP_SIGNOFF)/parasitics/$$extraction \
	    EXTRA_LIBS=$(subst %,$$corner,$(PARTITION_INPUTS_BANK_LIB)) SLEW_FILE=$(PARTITION_INPUTS_BUILD)/slew_$$corner.txt \
	    CHECK_REPORT=$(PARTITION_INPUTS_BUILD)/top_$$corner.txt \
	    $(call pnr,$(CHECKS_DIR)/partition_inputs.tcl,$(PARTITION_INPUTS_BUILD)/top_$$corner.log),$(PARTITION_INPUTS_BUILD)/top_$$corner.txt,$(PARTITION_INPUTS_BUILD)/top_$$corner.log) ) \
	  && ( $(call check_report,CHECK_LEVEL=dir_bank TIMING_CORNER=$$corner SDC_FILE=$(DIR_BANK_SDC) \
	    LAYOUT_DB=$(PARTITION_INPUTS_DESIGN) SPEF=$(PARTITION_INPUTS_SIGNOFF)/parasitics/$$extraction \
	    EXTRA_LIBS= PLAN_SLEW=$$plan SLEW_FILE=$(PARTITION_INPUTS_BUILD)/slew_$$corner.txt \
	    CHECK_REPORT=$(PARTITION_INPUTS_BUILD)/$$corner.txt \
	    $(call pnr,$(CHECKS_DIR)/partition_inputs.tcl,$(PARTITION_INPUTS_BUILD)/$$corner.log),$(PARTITION_INPUTS_BUILD)/$$corner.txt,$(PARTITION_INPUTS_BUILD)/$$corner.log) ) \
	  || status=1; \
	done; \
	exit $$status

.PHONY: checks.partition_inputs
