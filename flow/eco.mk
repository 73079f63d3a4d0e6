# revision B1: the frozen rtl/ and tb/ copied under build/b1 with eco/b1.patch applied
B1_DIR := build/b1

.PHONY: b1-src

# Hunks must apply without fuzz, so that a patch that no longer matches A0 stops here instead of landing offset.
b1-src:
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb
	mkdir -p $(B1_DIR)
	cp -R rtl tb $(B1_DIR)/
	cd $(B1_DIR) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/b1.patch
