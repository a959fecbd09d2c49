# ------------------------------------------------------------------
# masks.mk   mask layers that differ between release 2.0 and 2.1 of the top
# ------------------------------------------------------------------

# Release 2.1 is a metal-only fix of 2.0: only Metal1 to TopMetal1 and the
# vias between them may differ. Neither GDS is built here; a missing file
# fails the target.
BASE_GDS ?= build/hbs_top/hbs_top.gds
NEW_GDS  ?= build/hbs_top_eco/hbs_top.gds
REPORT   ?= build/tests/masks/hbs_top.txt

# The layer names come from the kit's technology file at run time
MASK_TECH ?= $(or $(LAYERS),/opt/orfs/flow/platforms/ihp-sg13g2/sg13g2.lyt)

mask-compare:
	CPUS=$(CPUS) KIT_TECH=$(MASK_TECH) tests/masks/run.sh $(BASE_GDS) $(NEW_GDS) $(REPORT)

# Good and bad inputs of the comparison itself (tests/cases/masks)
mask-compare-test:
	CPUS=$(CPUS) KIT_TECH=$(MASK_TECH) BUILD_DIR=$(CURDIR)/build/tests/masks/cases tests/masks/test_cases.sh

.PHONY: mask-compare mask-compare-test
