DIR_BANK_BUILD ?= $(BUILD)/dir_bank
DIR_BANK_SOURCE ?=
DIR_BANK_RTL ?= $(addprefix $(DIR_BANK_SOURCE),rtl/boyle_pkg.sv $(sort $(wildcard rtl/bank/*.sv)) rtl/sram_256x128.sv \
                rtl/clock_gate.sv rtl/sync_2ff.sv rtl/dir_bank.sv)
DIR_BANK_SDC ?= constraints/dir_bank.func.sdc
DIR_BANK_SHIFT_SDC ?= constraints/dir_bank.shift.sdc
DIR_BANK_VIEWS_SDC ?= constraints/dir_bank.views.sdc
DIR_BANK_SDC_FILES := $(DIR_BANK_SDC) constraints/dir_bank.ports.tcl
DIR_BANK_SCRIPTS := flow/dir_bank
DIR_BANK_LOGS := $(DIR_BANK_BUILD)/logs
DIR_BANK_SUMS := $(DIR_BANK_BUILD)/sums
DIR_BANK_TRIAL ?=
DIR_BANK_SETUP := $(DIR_BANK_SCRIPTS)/setup.tcl $(DIR_BANK_TRIAL)

dir_bank_env = LEVEL=dir_bank BUILD_DIR=$(DIR_BANK_BUILD) SDC_FILE=$(DIR_BANK_SDC) LAYOUT_TRIAL=$(DIR_BANK_TRIAL)

# synthesis
$(DIR_BANK_SUMS)/1_synth.sum: $(DIR_BANK_RTL) $(DIR_BANK_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(KIT)

$(DIR_BANK_BUILD)/1_synth.v: $(DIR_BANK_SUMS)/1_synth.sum
	@mkdir -p $(DIR_BANK_LOGS)
	printf '%s\n' $(DIR_BANK_RTL) > $(DIR_BANK_BUILD)/rtl.f
	rm -rf $(DIR_BANK_BUILD)/1_synth_stages
	env SYNTH_TOP=dir_bank SYNTH_RTL=$(DIR_BANK_BUILD)/rtl.f SYNTH_SDC=$(DIR_BANK_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(DIR_BANK_BUILD)/1_synth_stages $(call synthesize,$(DIR_BANK_LOGS)/1_synth.log)

# floorplan, scan swap, taps and power grid
$(DIR_BANK_SUMS)/2_floorplan.sum: $(DIR_BANK_BUILD)/1_synth.v $(DIR_BANK_SDC_FILES) $(FLOW_LIB) \
  $(DIR_BANK_SETUP) $(DIR_BANK_SCRIPTS)/2_floorplan.tcl $(DIR_BANK_SCRIPTS)/pdn.tcl

$(DIR_BANK_BUILD)/2_floorplan.odb: $(DIR_BANK_SUMS)/2_floorplan.sum
	@mkdir -p $(DIR_BANK_LOGS)
	$(dir_bank_env) $(call pnr,$(DIR_BANK_SCRIPTS)/2_floorplan.tcl,$(DIR_BANK_LOGS)/2_floorplan.log)

# placement and scan stitching
$(DIR_BANK_SUMS)/3_place.sum: $(DIR_BANK_BUILD)/2_floorplan.odb $(DIR_BANK_SDC_FILES) $(FLOW_LIB) \
  $(DIR_BANK_SETUP) $(DIR_BANK_SCRIPTS)/3_place.tcl

$(DIR_BANK_BUILD)/3_place.odb: $(DIR_BANK_SUMS)/3_place.sum
	$(dir_bank_env) $(call pnr,$(DIR_BANK_SCRIPTS)/3_place.tcl,$(DIR_BANK_LOGS)/3_place.log)

# clock tree
$(DIR_BANK_SUMS)/4_cts.sum: $(DIR_BANK_BUILD)/3_place.odb $(DIR_BANK_SDC_FILES) $(FLOW_LIB) $(TOOLS_DIR)/layout_hooks.tcl \
  $(DIR_BANK_SETUP) $(DIR_BANK_SCRIPTS)/4_cts.tcl

$(DIR_BANK_BUILD)/4_cts.odb: $(DIR_BANK_SUMS)/4_cts.sum
	$(dir_bank_env) CORNERS="ss ff" $(call pnr,$(DIR_BANK_SCRIPTS)/4_cts.tcl,$(DIR_BANK_LOGS)/4_cts.log)

# routing
$(DIR_BANK_SUMS)/5_route.sum: $(DIR_BANK_BUILD)/4_cts.odb $(DIR_BANK_SDC_FILES) $(FLOW_LIB) \
  $(DIR_BANK_SETUP) $(DIR_BANK_SCRIPTS)/5_route.tcl

$(DIR_BANK_BUILD)/5_route.odb: $(DIR_BANK_SUMS)/5_route.sum
	$(dir_bank_env) CORNERS="ss ff" $(call pnr,$(DIR_BANK_SCRIPTS)/5_route.tcl,$(DIR_BANK_LOGS)/5_route.log)

# timing repair round on the routed database
$(DIR_BANK_SUMS)/6_eco.sum: $(DIR_BANK_BUILD)/5_route.odb $(DIR_BANK_SDC_FILES) $(FLOW_LIB) \
  $(DIR_BANK_SETUP) $(DIR_BANK_SCRIPTS)/eco.tcl

$(DIR_BANK_BUILD)/6_eco.odb: $(DIR_BANK_SUMS)/6_eco.sum
	$(dir_bank_env) CORNERS="ss ff" $(call pnr,$(DIR_BANK_SCRIPTS)/eco.tcl,$(DIR_BANK_LOGS)/6_eco.log)

# fill and final database, from the repair round
# The routed stage met hold at FF on its estimates but kept 1.8 ps after extraction, which flat timing
# over both levels reads 4 to 6 ps worse, so the final stage reads the repair round.
DIR_BANK_FINAL_FROM ?= 6_eco
$(DIR_BANK_SUMS)/6_final.sum: $(DIR_BANK_BUILD)/$(DIR_BANK_FINAL_FROM).odb $(DIR_BANK_SDC_FILES) $(FLOW_LIB) \
  $(DIR_BANK_SETUP) $(DIR_BANK_SCRIPTS)/6_final.tcl

$(DIR_BANK_BUILD)/6_final.odb: $(DIR_BANK_SUMS)/6_final.sum
	$(dir_bank_env) CORNERS="ss ff" FINAL_FROM=$(DIR_BANK_FINAL_FROM) \
	  $(call pnr,$(DIR_BANK_SCRIPTS)/6_final.tcl,$(DIR_BANK_LOGS)/6_final.log)

# stream, merged by KLayout from the cell layouts; the arrays have none
DIR_BANK_STREAM_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef
$(DIR_BANK_BUILD)/6_final.gds: $(DIR_BANK_BUILD)/6_final.odb flow/lib/gds_merge.py
	klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(DIR_BANK_BUILD)/6_final.def -rd top=dir_bank \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(DIR_BANK_STREAM_LEFS)" \
	  -rd gds="$(wildcard $(KIT_DIR)/gds/*.gds)" -rd empty=fakeram_256x128 -rd out=$@ \
	  > $(DIR_BANK_LOGS)/6_gds.log 2>&1 || { tail -20 $(DIR_BANK_LOGS)/6_gds.log; exit 1; }

# abstract, timing view and parasitics, one corner a session
DIR_BANK_VIEW_FROM ?= 6_final
CORNER ?= ss
define dir_bank_views
$$(DIR_BANK_SUMS)/views_$(1).sum: $$(DIR_BANK_BUILD)/$$(DIR_BANK_VIEW_FROM).odb $$(DIR_BANK_VIEWS_SDC) \
  $$(DIR_BANK_SDC_FILES) $$(FLOW_LIB) flow/lib/views.tcl

$$(DIR_BANK_BUILD)/views/dir_bank_$(1).lib: $$(DIR_BANK_SUMS)/views_$(1).sum
	@mkdir -p $$(@D)
	$$(dir_bank_env) SDC_FILE=$$(DIR_BANK_VIEWS_SDC) CORNERS=$(1) VIEW_FROM=$$(DIR_BANK_VIEW_FROM) \
	  $$(call pnr,flow/lib/views.tcl,$$(DIR_BANK_LOGS)/views_$(1).log)
endef
$(foreach corner,ss ff tt,$(eval $(call dir_bank_views,$(corner))))

# placed picture, drawn from the DEF by OpenROAD
DIR_BANK_PICTURE_HIDE := M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8
$(DIR_BANK_BUILD)/dir_bank_placed.png: $(DIR_BANK_BUILD)/3_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(DIR_BANK_BUILD)/3_place.def \
	  IMAGE=$@ IMAGE_WIDTH=500 HIDE_LAYERS="$(DIR_BANK_PICTURE_HIDE)" \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(DIR_BANK_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(DIR_BANK_LOGS)/picture.log; exit 1; }

$(DIR_BANK_BUILD)/dir_bank_routed.png: $(DIR_BANK_BUILD)/6_final.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(DIR_BANK_BUILD)/6_final.def \
	  IMAGE=$@ IMAGE_WIDTH=300 HIDE_LAYERS="" \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(DIR_BANK_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(DIR_BANK_LOGS)/picture.log; exit 1; }

# placement checks for CI
dir_bank.check: $(DIR_BANK_BUILD)/3_place.odb
	$(dir_bank_env) $(call pnr,$(DIR_BANK_SCRIPTS)/check.tcl,$(DIR_BANK_LOGS)/check.log)
	$(TOOLS_DIR)/check_log.sh $(DIR_BANK_LOGS)/2_floorplan.log $(DIR_BANK_LOGS)/3_place.log $(DIR_BANK_LOGS)/check.log

# equivalence of the placed netlist with the RTL
DIR_BANK_EQUIV = $(realpath $(DIR_BANK_BUILD))/equiv
dir_bank.equiv: $(DIR_BANK_BUILD)/3_place.odb $(DIR_BANK_BUILD)/1_synth.v $(EQUIV_JOB)
	rm -rf $(DIR_BANK_EQUIV) && mkdir -p $(DIR_BANK_EQUIV)/in
	$(call equiv_reference,dir_bank,$(DIR_BANK_EQUIV)/in/ref.v,$(DIR_BANK_RTL),scan_out)
	perl -0pe 's/(module dir_bank\s*\([^;]*?),\s*scan_out\b/$$1/s; s/\boutput\s*(\[\d+:0\])\s*scan_out;/wire $$1 scan_out;/' \
	  $(DIR_BANK_BUILD)/3_place.v > $(DIR_BANK_EQUIV)/in/net.v
	cp -r $(DIR_BANK_BUILD)/1_synth_stages $(DIR_BANK_EQUIV)/in/stages
	libs=$$(ls $(realpath $(KIT_DIR))/lib/ss/*.lib | sed "s/.*/'&'/" | paste -sd, -); \
	sed -e "s|@LIBS@|$$libs|" -e 's|@TOP@|dir_bank|g' -e 's|@CLOCKS@|core_clk|g' -e 's|@CONSTANTS@|scan_en: 0|g' \
	  $(EQUIV_JOB) > $(DIR_BANK_EQUIV)/job.yaml
	$(call equiv,$(DIR_BANK_EQUIV),$(DIR_BANK_EQUIV)/equiv.log)

dir_bank.synth: $(DIR_BANK_BUILD)/1_synth.v
dir_bank.floorplan: $(DIR_BANK_BUILD)/2_floorplan.odb
dir_bank.place: $(DIR_BANK_BUILD)/3_place.odb
dir_bank.cts: $(DIR_BANK_BUILD)/4_cts.odb
dir_bank.route: $(DIR_BANK_BUILD)/5_route.odb
dir_bank.views: $(DIR_BANK_BUILD)/views/dir_bank_$(CORNER).lib
dir_bank.eco: $(DIR_BANK_BUILD)/6_eco.odb
dir_bank.final: $(DIR_BANK_BUILD)/6_final.odb $(DIR_BANK_BUILD)/6_final.gds \
  $(DIR_BANK_BUILD)/views/dir_bank_ss.lib $(DIR_BANK_BUILD)/views/dir_bank_ff.lib $(DIR_BANK_BUILD)/views/dir_bank_tt.lib
dir_bank.picture: $(DIR_BANK_BUILD)/dir_bank_placed.png $(DIR_BANK_BUILD)/dir_bank_routed.png
dir_bank.ci: dir_bank.check dir_bank.equiv

clean-dir_bank:
	rm -rf $(DIR_BANK_BUILD)

.PHONY: dir_bank.synth dir_bank.floorplan dir_bank.place dir_bank.cts dir_bank.route dir_bank.views \
  dir_bank.eco dir_bank.final dir_bank.picture dir_bank.check dir_bank.equiv dir_bank.ci clean-dir_bank
