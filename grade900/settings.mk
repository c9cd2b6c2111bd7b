# The 900 MHz grade builds the shipped function, the RTL with the grade's own patch, by
# the same rules as the 800 MHz levels, in folders of its own and from its own constraints and layout
# settings. It is read when make runs with GRADE=900.
GRADE_DIR := grade900
GRADE_SRC := $(BUILD)/grade900/src
GRADE_PATCHES := $(GRADE_DIR)/design.patch $(wildcard $(GRADE_DIR)/rtl.patch)

DIR_BANK_BUILD := $(BUILD)/dir_bank_900
DIR_BANK_SOURCE := $(GRADE_SRC)/
DIR_BANK_SDC := constraints/dir_bank_900.func.sdc
DIR_BANK_VIEWS_SDC := constraints/dir_bank_900.views.sdc
DIR_BANK_TRIAL := $(GRADE_DIR)/dir_bank.tcl

BOYLE_DIR_BUILD := $(BUILD)/boyle_dir_900
BOYLE_DIR_SOURCE := $(GRADE_SRC)/
BOYLE_DIR_SDC := constraints/boyle_dir_900.func.sdc
BOYLE_DIR_VIEWS_SDC := constraints/boyle_dir_900.views.sdc
BOYLE_DIR_TRIAL := $(GRADE_DIR)/boyle_dir.tcl

HANDOFF := $(BUILD)/handoff_900
CHECKS_BUILD := $(BUILD)/checks_900
CORE_PERIOD_PS := 1111
