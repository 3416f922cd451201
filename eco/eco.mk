# ----------------------------------------------------------------------
# eco.mk  Patched sources of the released function
# ----------------------------------------------------------------------

# Included by the Makefile after flow.mk. The frozen RTL and bench are
# release 1.0's. Every part builds a copy of them with the patches in
# eco/ and its own, in its build folder.

ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The copy lists the hashes of its RTL and bench files, so that stages
# after it are redone only when the patched content changes.
$(ECO_SRC)/rtl.sha256 $(ECO_SRC)/tb.sha256 &: $(STAMP_DIR)/eco_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward < $$patch || exit 1; done
	cd $(ECO_SRC) && find rtl -type f | LC_ALL=C sort | xargs sha256sum > rtl.sha256
	cd $(ECO_SRC) && find tb -type f | LC_ALL=C sort | xargs sha256sum > tb.sha256

$(STAMP_DIR)/eco_sources.sha256: $(wildcard rtl/*/*.v) $(wildcard tb/*) $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/rtl.sha256 $(ECO_SRC)/tb.sha256
