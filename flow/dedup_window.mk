# Dedup window ECO sources

DEDUP_WINDOW_ECO = eco/dedup_window
DEDUP_WINDOW_SRC = build/eco/dedup_window/src

# The RTL patch goes first, and every other patch follows in name order.
DEDUP_WINDOW_PATCHES = $(DEDUP_WINDOW_ECO)/rtl.patch \
  $(filter-out $(DEDUP_WINDOW_ECO)/rtl.patch,$(sort $(wildcard $(DEDUP_WINDOW_ECO)/*.patch)))

.PHONY: eco-src

# copy the frozen sources, then apply every patch without fuzz
eco-src: $(DEDUP_WINDOW_ECO)/rtl.patch
	rm -rf $(DEDUP_WINDOW_SRC)
	mkdir -p $(DEDUP_WINDOW_SRC)
	cp -R rtl tb models model tests design.json $(DEDUP_WINDOW_SRC)/
	@for patch_file in $(DEDUP_WINDOW_PATCHES); do \
	  echo "eco-src: applying $$patch_file"; \
	  patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(DEDUP_WINDOW_SRC) -i $(CURDIR)/$$patch_file \
	    || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	@echo "eco-src: sources patched in $(DEDUP_WINDOW_SRC)"
