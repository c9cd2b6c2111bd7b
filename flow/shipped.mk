# the shipped top is the top level's own build, which the hand-off views and the project's checks read
SHIPPED_BUILD := $(BOYLE_DIR_BUILD)
SHIPPED_LOGS := $(BOYLE_DIR_LOGS)
SHIPPED_SUMS := $(BOYLE_DIR_SUMS)
shipped_env = $(boyle_dir_env)
CHECKS_TOP_FINAL := top.equiv

# equivalence of the top with its RTL, in two steps through its synthesis
include scripts/top_equiv.mk
$(eval $(call top_equiv,top.equiv,$(BOYLE_DIR_BUILD),$(BOYLE_DIR_RTL)))

.PHONY: top.equiv

$(SHIPPED_BUILD)/6_final.def: $(SHIPPED_BUILD)/6_final.odb ;
