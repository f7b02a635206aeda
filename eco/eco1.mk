# ECO 1: read-and-clear of the event counters, on the release 1.0 routed database.
# Included by the Makefile after the flow rules.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1_rtl.patch eco/eco1_tb.patch)
ECO1_FROZEN := $(wildcard rtl/*.sv rtl/cells/*.sv rtl/mem/*.sv tb/*.sv tb/*.svh)

.PHONY: eco1-sources

# Patched copy of the frozen RTL and testbench
eco1-sources: $(ECO1_SRC)/applied
$(ECO1_DIR)/sources.sum: $(ECO1_FROZEN) $(ECO1_PATCHES) eco/eco1.mk FORCE
	$(content_sum)
$(ECO1_SRC)/applied: $(ECO1_DIR)/sources.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --batch --forward < $$patch_file || exit 1; \
	done
	@touch $@
