# copy of the committed files with the patches of both ECOs and of the grade applied, in order
# The copy is extracted beside the last one and synchronized by content, so that files whose text is
# unchanged stay in place for a run that reads them, and one make call at a time writes it.
$(GRADE_SRC)/design.json: $(GRADE_PATCHES) FORCE
	@mkdir -p $(GRADE_SRC)
	flock $(GRADE_SRC).lock sh -c 'set -e; copy=$$(mktemp -d $(GRADE_SRC).XXXXXX); \
	  git archive --format=tar HEAD | tar -x -C $$copy; \
	  cd $$copy && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply $(addprefix $(CURDIR)/,$(GRADE_PATCHES)); \
	  cd $(CURDIR) && rsync -rc --delete $$copy/ $(GRADE_SRC)/ && rm -rf $$copy'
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

# the project's checks of the grade
# The wrap case and the mutant proofs read RTL that the grade shares with ECO 2's copy and the release,
# and run with the 800 MHz product's checks.
grade.checks: checks.floorplan.dir_bank checks.floorplan.boyle_dir dir_bank.equiv grade.equiv checks.vt_share \
  checks.hold_buffers checks.four_state checks.scan.dir_bank checks.scan.boyle_dir checks.flat_timing checks.cells \
  checks.notch_trial checks.wire_plan checks.hold_gap checks.partition_inputs

.PHONY: grade.checks
