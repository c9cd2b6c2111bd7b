# copy of the committed files with the grade's patch applied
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
$(BUILD)/grade900/design.json: $(GRADE_SRC)/design.json scripts/design_copy.py
	python3 scripts/design_copy.py --design $< --root $(GRADE_SRC) --out $@
$(BUILD)/grade900/dir_bank.json: $(GRADE_SRC)/design.json scripts/design_copy.py
	python3 scripts/design_copy.py --design $(GRADE_SRC)/designs/dir_bank.json --root $(GRADE_SRC) --out $@

grade.src: $(BUILD)/grade900/design.json $(BUILD)/grade900/dir_bank.json

# the project's checks read the grade's sign-off runs
HOLD_GAP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_900/timing
WIRE_PLAN_SPEF = $(SIGNOFF_OUT)/boyle_dir_900/parasitics/SS.spef
PARTITION_INPUTS_SIGNOFF = $(SIGNOFF_OUT)/dir_bank_900
PARTITION_INPUTS_TOP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_900
NOTCH_TRIAL_ABSTRACT := $(BOYLE_DIR_BUILD)/views/boyle_dir.lef

# the project's checks of the grade
# The wrap case and the mutant proofs read RTL that the grade shares with the 800 MHz product, and run
# with that product's checks.
grade.checks: checks.floorplan.dir_bank checks.floorplan.boyle_dir dir_bank.equiv top.equiv checks.vt_share \
  checks.hold_buffers checks.four_state checks.scan.dir_bank checks.scan.boyle_dir checks.flat_timing checks.cells \
  checks.notch_trial checks.wire_plan checks.hold_gap checks.partition_inputs

.PHONY: grade.checks
