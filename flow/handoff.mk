# hand-off views of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# final outputs beside each database
# The kit has one set of extraction rules, so the final stages write the same parasitics for every corner.
$(DIR_BANK_BUILD)/6_final.v $(foreach corner,$(HANDOFF_CORNERS),$(DIR_BANK_BUILD)/6_final_$(corner).spef): \
  $(DIR_BANK_BUILD)/6_final.odb ;
$(BOYLE_DIR_BUILD)/6_final.v $(foreach corner,$(HANDOFF_CORNERS),$(BOYLE_DIR_BUILD)/6_final_$(corner).spef): \
  $(BOYLE_DIR_BUILD)/6_final.odb ;

# partition views, one session after the other
# The sessions run in turn so that they stay within the thread limit and write the abstract one at a time.
$(DIR_BANK_BUILD)/views/dir_bank_tt.lib: | $(DIR_BANK_BUILD)/views/dir_bank_ss.lib
$(DIR_BANK_BUILD)/views/dir_bank_ff.lib: | $(DIR_BANK_BUILD)/views/dir_bank_tt.lib
$(DIR_BANK_BUILD)/views/dir_bank.lef: $(DIR_BANK_BUILD)/views/dir_bank_ss.lib ;

# top's abstract and timing views, one corner a session
# With several corners loaded, the fast view gets the slow delays.
BOYLE_DIR_BANK_LIB_SS = $(BOYLE_DIR_BANK_LIB)

define boyle_dir_views
$$(BOYLE_DIR_SUMS)/views_$(1).sum: $$(BOYLE_DIR_BUILD)/6_final.odb $$(BOYLE_DIR_BUILD)/6_final_$(1).spef \
  constraints/boyle_dir.views.sdc $$(BOYLE_DIR_SDC) $$(FLOW_LIB) flow/lib/views.tcl \
  $$(BOYLE_DIR_BANK_LEF) $$(BOYLE_DIR_BANK_LIB_$(2))

$$(BOYLE_DIR_BUILD)/views/boyle_dir_$(1).lib: $$(BOYLE_DIR_SUMS)/views_$(1).sum
	@mkdir -p $$(@D) $$(BOYLE_DIR_LOGS)
	$$(boyle_dir_env) EXTRA_LIBS_$(2)=$$(BOYLE_DIR_BANK_LIB_$(2)) SDC_FILE=constraints/boyle_dir.views.sdc \
	  CORNERS=$(1) VIEW_FROM=6_final $$(call pnr,flow/lib/views.tcl,$$(BOYLE_DIR_LOGS)/views_$(1).log)
endef
$(eval $(call boyle_dir_views,ss,SS))
$(eval $(call boyle_dir_views,tt,TT))
$(eval $(call boyle_dir_views,ff,FF))

$(BOYLE_DIR_BUILD)/views/boyle_dir_tt.lib: | $(BOYLE_DIR_BUILD)/views/boyle_dir_ss.lib
$(BOYLE_DIR_BUILD)/views/boyle_dir_ff.lib: | $(BOYLE_DIR_BUILD)/views/boyle_dir_tt.lib
$(BOYLE_DIR_BUILD)/views/boyle_dir.lef: $(BOYLE_DIR_BUILD)/views/boyle_dir_ss.lib ;

boyle_dir.views: $(BOYLE_DIR_BUILD)/views/boyle_dir_$(CORNER).lib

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
$(eval $(call handoff_copy,constraints/dir_bank.ports.tcl,dir_bank/dir_bank.ports.tcl))
$(eval $(call handoff_copy,doc/budgets.rst,dir_bank/budgets.rst))
$(eval $(call handoff_copy,$(BOYLE_DIR_BUILD)/6_final.gds,boyle_dir/boyle_dir.gds))
$(eval $(call handoff_copy,$(BOYLE_DIR_BUILD)/views/boyle_dir.lef,boyle_dir/boyle_dir.lef))
$(eval $(call handoff_copy,$(BOYLE_DIR_BUILD)/6_final.v,boyle_dir/boyle_dir.v))
$(foreach mode,func shift,$(eval $(call handoff_copy,constraints/boyle_dir.$(mode).sdc,boyle_dir/boyle_dir.$(mode).sdc)))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(DIR_BANK_BUILD)/views/dir_bank_$(corner).lib,dir_bank/dir_bank_$(corner).lib)) \
  $(eval $(call handoff_copy,$(DIR_BANK_BUILD)/6_final_$(corner).spef,dir_bank/dir_bank_$(corner).spef)) \
  $(eval $(call handoff_copy,$(BOYLE_DIR_BUILD)/views/boyle_dir_$(corner).lib,boyle_dir/boyle_dir_$(corner).lib)) \
  $(eval $(call handoff_copy,$(BOYLE_DIR_BUILD)/6_final_$(corner).spef,boyle_dir/boyle_dir_$(corner).spef)))

# The partition's mode files source the port budgets from the checkout, so the hand-off copies source
# the file beside them, and a reader opens them from the level's folder.
$(HANDOFF)/dir_bank/dir_bank.%.sdc: constraints/dir_bank.%.sdc
	@mkdir -p $(@D)
	grep -qx 'source constraints/dir_bank.ports.tcl' $<
	sed 's|^source constraints/dir_bank.ports.tcl$$|source dir_bank.ports.tcl|' $< > $@
HANDOFF_FILES += $(HANDOFF)/dir_bank/dir_bank.func.sdc $(HANDOFF)/dir_bank/dir_bank.shift.sdc

# every corner's session writes the abstract again, so it is copied after the last one
$(HANDOFF)/dir_bank/dir_bank.lef: $(DIR_BANK_BUILD)/views/dir_bank_ff.lib
$(HANDOFF)/boyle_dir/boyle_dir.lef: $(BOYLE_DIR_BUILD)/views/boyle_dir_ff.lib

handoff: $(HANDOFF_FILES)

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
