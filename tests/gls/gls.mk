GLS_DIR := tests/gls
GLS_BUILD := $(BUILD)/gls$(if $(GRADE),_$(GRADE))
GLS_CORNERS := ss ff
GLS_PHASES := address start wait
GLS_FIRST ?= -2400
GLS_LAST ?= -1
GLS_STEP ?= 1

# Each corner reads its own triple: the slow paths at SS, the fast ones at FF.
GLS_TRIPLE_ss := max
GLS_TRIPLE_ff := min

# routed tops under test, read where their stages left them and never rebuilt from here
GLS_NETLIST_top ?= $(SHIPPED_BUILD)/6_final.v
GLS_BANK_VIEWS ?= $(DIR_BANK_BUILD)/views
gls_spef = $(dir $(GLS_NETLIST_$(1)))6_final_$(2).spef
gls_inputs = $(GLS_NETLIST_$(1)) $(foreach corner,$(GLS_CORNERS),$(call gls_spef,$(1),$(corner)) \
  $(GLS_BANK_VIEWS)/dir_bank_$(corner).lib)

GLS_CELLS := $(GLS_BUILD)/cells/asap7_cells_timed.v
GLS_TB := $(GLS_DIR)/dir_bank_stub.sv $(GLS_DIR)/reset_edge_tb.sv

$(GLS_CELLS): $(CHECKS_DIR)/cell_models.py
	@mkdir -p $(@D)
	python3 $< --timed --source $(SCAN_CELL_SOURCE) --output $@

# stamp of a top's netlist, extraction and partition views, rewritten only when one of them changes
$(GLS_BUILD)/%/inputs.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(call gls_inputs,$*); do \
	  [ -f $$file ] || { echo "FAIL reset_edge $*: $$file is missing"; exit 1; }; \
	done
	@sum=$$(stat -L -c '%n %s %Y' $(call gls_inputs,$*) | sha256sum | cut -d' ' -f1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

$(GLS_BUILD)/%/port_flops.svh: $(GLS_BUILD)/%/inputs.sum $(GLS_DIR)/port_flops.py
	python3 $(GLS_DIR)/port_flops.py --netlist $(GLS_NETLIST_$*) --output $@

$(GLS_BUILD)/%/files.f: $(GLS_BUILD)/%/inputs.sum $(GLS_CELLS) $(GLS_TB)
	printf '%s\n' +incdir+$(abspath $(@D)) $(abspath $(GLS_CELLS)) $(abspath $(GLS_NETLIST_$*)) \
	  $(abspath $(GLS_TB)) > $@

# one SDF a corner, from OpenSTA on the routed netlist and its extraction
define gls_corner
$(GLS_BUILD)/$(1)/$(2)/boyle_dir.sdf: $(GLS_BUILD)/$(1)/inputs.sum $(GLS_DIR)/write_sdf.tcl $(KIT)
	@mkdir -p $$(@D)
	KIT_LIB_DIR=$(KIT_DIR)/lib/$(2) BANK_LIB=$(GLS_BANK_VIEWS)/dir_bank_$(2).lib NETLIST=$(GLS_NETLIST_$(1)) \
	  SPEF=$(call gls_spef,$(1),$(2)) SDF=$$@.tmp sta -no_init -exit $(GLS_DIR)/write_sdf.tcl > $$(@D)/sdf.log 2>&1 \
	  || { tail -20 $$(@D)/sdf.log; exit 1; }
	mv $$@.tmp $$@

# The run's own exit status goes into its log, since a failed trial is a result and not a fault.
$(GLS_BUILD)/$(1)/$(2)/%.log: GLS_PLUSARGS = +phase=$$* +first=$(GLS_FIRST) +last=$(GLS_LAST) +step=$(GLS_STEP) \
  +core_period=$(CORE_PERIOD_PS)
$(GLS_BUILD)/$(1)/$(2)/%.log: $(GLS_BUILD)/$(1)/$(2)/boyle_dir.sdf $(GLS_BUILD)/$(1)/files.f \
  $(GLS_BUILD)/$(1)/port_flops.svh
	$$(call simulate_timed,$(GLS_BUILD)/$(1)/files.f,reset_edge_tb,reset_edge_tb.dut,$$<,$(GLS_TRIPLE_$(2)),$$(@:.log=.tchk),$$(GLS_PLUSARGS),$$@.tmp); \
	  echo "exit status $$$$?" >> $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach top,top,$(foreach corner,$(GLS_CORNERS),$(eval $(call gls_corner,$(top),$(corner)))))

# reset edge trials on a routed top, every corner and phase
gls.reset_edge.%: FORCE
	@$(MAKE) --no-print-directory $(foreach corner,$(GLS_CORNERS),$(foreach phase,$(GLS_PHASES),\
	  $(GLS_BUILD)/$*/$(corner)/$(phase).log))
	@python3 $(GLS_DIR)/summary.py --top $* --report $(GLS_BUILD)/$*/report.txt \
	  --runs $(foreach corner,$(GLS_CORNERS),$(foreach phase,$(GLS_PHASES),$(GLS_BUILD)/$*/$(corner)/$(phase).log))
