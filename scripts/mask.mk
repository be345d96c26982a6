# Mask list of release 1.3's metal-only ECO, from the GDS of the spare layout and of its metal revision
#
# Both targets read the GDS files as they stand and build none, so that they never start a layout
# run in a folder that another make may be using.

MASK_BEFORE ?= build/$(DESIGN)_1100_spare/final/$(DESIGN).gds
MASK_AFTER ?= build/$(DESIGN)_1100_metal/final/$(DESIGN).gds
MASK_LIST ?= build/$(DESIGN)_1100_metal/final/mask_layers.txt
MASK_THREADS ?= 4
MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py --tech $(KLAYOUT_TECH) --threads $(MASK_THREADS) --metal-only

.PHONY: mask-list mask-list-test

mask-list:
	$(MASK_LAYERS) --before $(MASK_BEFORE) --after $(MASK_AFTER) --out $(MASK_LIST)

# The 1.1 GHz grade against a copy with one logic cell moved by three sites
MASK_TEST_GDS ?= build/$(DESIGN)_1100/final/$(DESIGN).gds
MASK_TEST_DIR = build/$(DESIGN)_1100/checks/bad

mask-list-test:
	@mkdir -p $(MASK_TEST_DIR)
	$(PYTHON_EXE) tests/cases/mask_move_cell.py --gds $(MASK_TEST_GDS) --sites 3 --out $(MASK_TEST_DIR)/mask_moved.gds
	! $(MASK_LAYERS) --before $(MASK_TEST_GDS) --after $(MASK_TEST_DIR)/mask_moved.gds \
	  --out $(MASK_TEST_DIR)/mask_layers.txt
	grep -q -E '^MASK LIST FAIL: base layers differ: .*Gate drawing' $(MASK_TEST_DIR)/mask_layers.txt
	@rm -f $(MASK_TEST_DIR)/mask_moved.gds
	@echo "mask-list-test: the check failed, as it must"
