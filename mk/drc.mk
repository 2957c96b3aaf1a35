# ----------------------------------------------------------------------
# drc.mk   Kit DRC decks on cuts of the top's layout
# ----------------------------------------------------------------------

DRC_CPUS ?= $(CLOCK_CPUS)
DRC_JOBS ?= $(JOBS)
DRC_CASE := $(BUILD)/drc_cut_case

.PHONY: check-drc-cut drc-cut-case

# The kit's rules where the shapes of the two levels meet in the top's
# GDS: windows on every partition, SRAM and die corner, and the top metals
# over the whole die. The top's sign-off run did not report the
# overlapping TopMetal2 fill of both levels, which this check finds.
check-drc-cut:
	taskset -c $(DRC_CPUS) $(KLAYOUT_PYTHON) scripts/check_drc_cut.py --jobs $(DRC_JOBS) \
	    --work $(BUILD)/drc_cut --report $(REPORTS)/drc_cut.txt

# The check on two generated layouts: a partition filled in TopMetal2
# under the top's own fill must break TM2Fil.a, a1, b and c, and the same
# layout without the partition's fill must pass
drc-cut-case:
	rm -rf $(DRC_CASE) && mkdir -p $(DRC_CASE)
	$(KLAYOUT_PYTHON) tests/cases/drc_cut/fill_overlap.py $(DRC_CASE)/overlap.gds
	$(KLAYOUT_PYTHON) tests/cases/drc_cut/fill_overlap.py --clean $(DRC_CASE)/clean.gds
	! $(KLAYOUT_PYTHON) scripts/check_drc_cut.py --gds $(DRC_CASE)/overlap.gds --jobs $(DRC_JOBS) \
	    --work $(DRC_CASE)/overlap --report $(DRC_CASE)/overlap.txt
	for rule in TM2Fil.a TM2Fil.a1 TM2Fil.b TM2Fil.c; do \
	    grep -q "^FAIL top_metals: $$rule, " $(DRC_CASE)/overlap.txt || { echo "$$rule not found"; exit 1; }; \
	done
	$(KLAYOUT_PYTHON) scripts/check_drc_cut.py --gds $(DRC_CASE)/clean.gds --jobs $(DRC_JOBS) \
	    --work $(DRC_CASE)/clean --report $(DRC_CASE)/clean.txt
	@echo "drc-cut-case: the overlapping fill breaks TM2Fil.a, a1, b and c, and the clean layout passes"
