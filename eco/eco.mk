# Release-table parity ECO
# The frozen RTL and bench stay as they are. The ECO's changes are patches that make applies to a copy.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/parity.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) design.json designs/rop_slice.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

# Copy the sources and apply the patches in order
$(ECO_SRC)/patched.txt: $(call src,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sha1sum $(ECO_PATCHES) > $@
