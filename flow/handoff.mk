# hand-off views of both levels, the top's from the shipped ECO
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# final outputs beside each database
# The kit has one set of extraction rules, so the final stages write the same parasitics for every corner.
$(DIR_BANK_BUILD)/6_final.v $(foreach corner,$(HANDOFF_CORNERS),$(DIR_BANK_BUILD)/6_final_$(corner).spef): \
  $(DIR_BANK_BUILD)/6_final.odb ;
$(SHIPPED_BUILD)/6_final.v $(foreach corner,$(HANDOFF_CORNERS),$(SHIPPED_BUILD)/6_final_$(corner).spef): \
  $(SHIPPED_BUILD)/6_final.odb ;

# partition views, one session after the other
# The sessions run in turn so that they stay within the thread limit and write the abstract one at a time.
$(DIR_BANK_BUILD)/views/dir_bank_tt.lib: | $(DIR_BANK_BUILD)/views/dir_bank_ss.lib
$(DIR_BANK_BUILD)/views/dir_bank_ff.lib: | $(DIR_BANK_BUILD)/views/dir_bank_tt.lib
$(DIR_BANK_BUILD)/views/dir_bank.lef: $(DIR_BANK_BUILD)/views/dir_bank_ss.lib ;

# top's abstract and timing views, one corner a session
# With several corners loaded, the fast view gets the slow delays.
BOYLE_DIR_BANK_LIB_SS = $(BOYLE_DIR_BANK_LIB)

define boyle_dir_views
$$(SHIPPED_SUMS)/views_$(1).sum: $$(SHIPPED_BUILD)/6_final.odb $$(SHIPPED_BUILD)/6_final_$(1).spef \
  $$(BOYLE_DIR_VIEWS_SDC) $$(BOYLE_DIR_SDC_FILES) $$(FLOW_LIB) flow/lib/views.tcl \
  $$(BOYLE_DIR_BANK_LEF) $$(BOYLE_DIR_BANK_LIB_$(2))

$$(SHIPPED_BUILD)/views/boyle_dir_$(1).lib: $$(SHIPPED_SUMS)/views_$(1).sum
	@mkdir -p $$(@D) $$(SHIPPED_LOGS)
	$$(shipped_env) EXTRA_LIBS_$(2)=$$(BOYLE_DIR_BANK_LIB_$(2)) SDC_FILE=$$(BOYLE_DIR_VIEWS_SDC) \
	  CORNERS=$(1) VIEW_FROM=6_final $$(call pnr,flow/lib/views.tcl,$$(SHIPPED_LOGS)/views_$(1).log)
endef
$(eval $(call boyle_dir_views,ss,SS))
$(eval $(call boyle_dir_views,tt,TT))
$(eval $(call boyle_dir_views,ff,FF))

$(SHIPPED_BUILD)/views/boyle_dir_tt.lib: | $(SHIPPED_BUILD)/views/boyle_dir_ss.lib
$(SHIPPED_BUILD)/views/boyle_dir_ff.lib: | $(SHIPPED_BUILD)/views/boyle_dir_tt.lib
$(SHIPPED_BUILD)/views/boyle_dir.lef: $(SHIPPED_BUILD)/views/boyle_dir_ss.lib ;

boyle_dir.views: $(SHIPPED_BUILD)/views/boyle_dir_$(CORNER).lib

# hand-off folder
# $(call handoff_copy,FROM,TO)
define handoff_copy
$(HANDOFF)/$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(2)
endef

$(eval $(call handoff_copy,$(DIR_BANK_BUILD)/6_final.gds,dir_bank/dir_bank.gds))
$(eval $(call handoff_copy,$(DIR_BANK_BUILD)/views/dir_bank.lef,dir_bank/dir_bank.lef))
$(eval $(call handoff_copy,$(DIR_BANK_BUILD)/6_final.v,dir_bank/dir_bank.v))
$(eval $(call handoff_copy,doc/budgets.rst,dir_bank/budgets.rst))
$(eval $(call handoff_copy,$(SHIPPED_BUILD)/6_final.gds,boyle_dir/boyle_dir.gds))
$(eval $(call handoff_copy,$(SHIPPED_BUILD)/views/boyle_dir.lef,boyle_dir/boyle_dir.lef))
$(eval $(call handoff_copy,$(SHIPPED_BUILD)/6_final.v,boyle_dir/boyle_dir.v))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(DIR_BANK_BUILD)/views/dir_bank_$(corner).lib,dir_bank/dir_bank_$(corner).lib)) \
  $(eval $(call handoff_copy,$(DIR_BANK_BUILD)/6_final_$(corner).spef,dir_bank/dir_bank_$(corner).spef)) \
  $(eval $(call handoff_copy,$(SHIPPED_BUILD)/views/boyle_dir_$(corner).lib,boyle_dir/boyle_dir_$(corner).lib)) \
  $(eval $(call handoff_copy,$(SHIPPED_BUILD)/6_final_$(corner).spef,boyle_dir/boyle_dir_$(corner).spef)))

# constraints as the timer holds them on the final layout, one session a level, mode and corner
# Each port delay counts from the register that the sign-off command's helper finds nearest the mean
# clock arrival. The written files name its clock pin and source nothing. That register differs
# between corners, so each corner has a file of its own.
# $(call handoff_sdc,LEVEL,PREFIX,MODE,CORNER,INPUTS,ENV,SDC)
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(3).$(4).sdc: $$($(2)_BUILD)/6_final.odb $$($(2)_BUILD)/6_final_$(4).spef \
  $(strip $(7)) $(5) /opt/signoff/sdc.tcl $$(FLOW_LIB) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D) $$($(2)_LOGS)
	$$($(6)) SDC_FILE=$(strip $(7)) CORNERS=$(4) HANDOFF_MODE=$(3) HANDOFF_SDC=$$@ \
	  $$(call pnr,scripts/handoff_sdc.tcl,$$($(2)_LOGS)/handoff_$(3)_$(4).log)
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).$(3).$(4).sdc
endef

mode_sdc = $(if $(filter func,$(2)),$($(1)_SDC),$($(1)_SHIFT_SDC))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,dir_bank,DIR_BANK,$(mode),$(corner),constraints/dir_bank.ports.tcl,dir_bank_env, \
    $(call mode_sdc,DIR_BANK,$(mode)))) \
  $(eval $(call handoff_sdc,boyle_dir,SHIPPED,$(mode),$(corner),constraints/boyle_dir.ports.tcl \
    $(BOYLE_DIR_BANK_LEF) $(BOYLE_DIR_BANK_LIB) $(BOYLE_DIR_BANK_LIB_TT) $(BOYLE_DIR_BANK_LIB_FF),shipped_env, \
    $(call mode_sdc,BOYLE_DIR,$(mode))))))

# every corner's session writes the abstract again, so it is copied after the last one
$(HANDOFF)/dir_bank/dir_bank.lef: $(DIR_BANK_BUILD)/views/dir_bank_ff.lib
$(HANDOFF)/boyle_dir/boyle_dir.lef: $(SHIPPED_BUILD)/views/boyle_dir_ff.lib

# files of an earlier hand-off that this one no longer makes are removed, so that none is taken for current
handoff: $(HANDOFF_FILES)
	@for file in $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF)/*/*)); do echo "rm $$file"; rm -f $$file; done

# read-back of the hand-off folder, one session a level and one for each of its constraint files
HANDOFF_CHECK_LEVELS := dir_bank boyle_dir
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_CHECK_LEVELS),$(level) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
handoff.check: $(addprefix handoff.check.,$(HANDOFF_CHECKS))

HANDOFF_LOGS = $(HANDOFF)_logs
handoff_check_words = $(subst ., ,$*)
handoff.check.%: scripts/read_views.tcl FORCE
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF=$(HANDOFF) READ_LEVEL=$(word 1,$(handoff_check_words)) \
	  $(if $(word 2,$(handoff_check_words)),READ_MODE=$(word 2,$(handoff_check_words)) READ_CORNER=$(word 3,$(handoff_check_words))) \
	  $(call pnr,scripts/read_views.tcl,$(HANDOFF_LOGS)/read_views_$*.log)
	grep -E '^(PASS|FAIL) ' $(HANDOFF_LOGS)/read_views_$*.log

.PHONY: handoff handoff.check boyle_dir.views
