# copy of the committed files with the patches of both ECOs and of the grade applied, in order
# The copy is extracted beside the last one and synchronized by content, so that files whose text is
# unchanged stay in place for a run that reads them.
$(GRADE_SRC)/design.json: $(GRADE_PATCHES) FORCE
	rm -rf $(GRADE_SRC).new && mkdir -p $(GRADE_SRC).new $(GRADE_SRC)
	git archive --format=tar HEAD | tar -x -C $(GRADE_SRC).new
	cd $(GRADE_SRC).new && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) \
	  git apply --verbose $(addprefix $(CURDIR)/,$(GRADE_PATCHES))
	rsync -rc --delete $(GRADE_SRC).new/ $(GRADE_SRC)/
	rm -rf $(GRADE_SRC).new
$(sort $(DIR_BANK_RTL) $(BOYLE_DIR_RTL)): $(GRADE_SRC)/design.json ;

# the copy's design files for the sign-off command, whose paths count from the project's root
$(BUILD)/grade900/design.json: $(GRADE_SRC)/design.json eco/design.py
	python3 eco/design.py --design $< --root $(GRADE_SRC) --out $@
$(BUILD)/grade900/dir_bank.json: $(GRADE_SRC)/design.json eco/design.py
	python3 eco/design.py --design $(GRADE_SRC)/designs/dir_bank.json --root $(GRADE_SRC) --out $@

grade.src: $(BUILD)/grade900/design.json $(BUILD)/grade900/dir_bank.json

# the top's databases that the hand-off views and the project's checks read
SHIPPED_BUILD := $(BOYLE_DIR_BUILD)
SHIPPED_LOGS := $(BOYLE_DIR_LOGS)
SHIPPED_SUMS := $(BOYLE_DIR_SUMS)
shipped_env = $(boyle_dir_env)
HOLD_GAP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_900/timing
WIRE_PLAN_SPEF = $(SIGNOFF_OUT)/boyle_dir_900/parasitics/SS.spef
PARTITION_INPUTS_SIGNOFF = $(SIGNOFF_OUT)/dir_bank_900
PARTITION_INPUTS_TOP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_900
NOTCH_TRIAL_ABSTRACT := $(BOYLE_DIR_BUILD)/views/boyle_dir.lef
CHECKS_TOP_FINAL := grade.equiv

# equivalence of the grade's top with its RTL, in two steps through its synthesis
include eco/equiv.mk
$(eval $(call eco_equiv,grade.equiv,$(BOYLE_DIR_BUILD),$(BOYLE_DIR_RTL)))

.PHONY: grade.src
