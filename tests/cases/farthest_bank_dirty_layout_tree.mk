# A clone of this commit with one uncommitted change, and an empty file for its layout; the
# farthest-bank excerpt must be refused before the timing is read.
LAYOUT_TREE = $(OUT_DIR)/dirty_layout_tree
CHECK_DB = $(LAYOUT_TREE)/build/flow/final.odb
FARTHEST_BANK_EXCERPT = $(OUT_DIR)/farthest_bank_dirty.rst
RUN = 000

.PHONY: dirty-layout-tree
check-farthest-bank: dirty-layout-tree
dirty-layout-tree:
	@rm -rf $(LAYOUT_TREE)
	@git clone --quiet --shared $(CURDIR) $(LAYOUT_TREE)
	@mkdir -p $(dir $(CHECK_DB)) && touch $(CHECK_DB)
	@echo >> $(LAYOUT_TREE)/README.rst
