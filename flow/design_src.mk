# The design's sources. rtl/ and tb/ stay as release 1.1 froze them (signoff lock);
# each later change is a set of patches in eco/, and the design is the frozen copy
# with every change below applied, in this order. In each change the RTL patch goes
# first and the others follow in name order. Patches apply without fuzz.
DESIGN_CHANGES = eco/dedup_window eco/serial_counter
DESIGN_SRC = build/src
DESIGN_SRC_STAGING = build/src_staging

DESIGN_PATCHES = $(foreach change,$(DESIGN_CHANGES),$(change)/rtl.patch \
  $(filter-out $(change)/rtl.patch,$(sort $(wildcard $(change)/*.patch))))

.PHONY: design-src

# Patch a fresh copy, then bring build/src to it by content (rsync --checksum), so that
# a file whose content is unchanged keeps its date and the flows that read it do not run
# again.
design-src:
	rm -rf $(DESIGN_SRC_STAGING)
	mkdir -p $(DESIGN_SRC_STAGING) $(DESIGN_SRC)
	cp -R rtl tb models model tests $(DESIGN_SRC_STAGING)/
	@for patch_file in $(DESIGN_PATCHES); do \
	  echo "design-src: applying $$patch_file"; \
	  patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(DESIGN_SRC_STAGING) -i $(CURDIR)/$$patch_file \
	    || { echo "design-src: $$patch_file does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(DESIGN_SRC_STAGING)/ $(DESIGN_SRC)/
	rm -rf $(DESIGN_SRC_STAGING)
	@echo "design-src: sources patched in $(DESIGN_SRC)"
