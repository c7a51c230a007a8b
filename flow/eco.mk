.PHONY: eco-src

eco_sources := design.json $(sort $(shell find rtl tb model tests models designs -type f ! -path '*/__pycache__/*' \
    ! -path '*/.pytest_cache/*' ! -name '*.pyc'))
eco_patches := $(sort $(wildcard eco/*.patch))

# frozen sources with every ECO patch applied in name order
eco-src:
	$(stage) eco src src/design.json $(eco_sources) $(eco_patches) \
	    -- bash -c 'set -e; rm -rf build/eco/src; mkdir -p build/eco/src; \
	    rsync -a --exclude __pycache__ --exclude .pytest_cache --exclude "*.pyc" rtl tb model tests models designs \
	    design.json build/eco/src/; \
	    for file in $(eco_patches); do echo "$$file"; \
	    patch -d build/eco/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$$file"; done'
