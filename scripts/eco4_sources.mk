# ----------------------------------------------------------------------------
# eco4_sources.mk : patched sources of release 2.3 and their synthesis
# ----------------------------------------------------------------------------

ECO4_DIR     := build/eco4
ECO4_SRC     := $(ECO4_DIR)/src
ECO4_SOURCES := $(ECO4_SRC)/.stamp
# Release 2.1's patches, then release 2.2's, then release 2.3's
ECO4_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch) \
                $(wildcard eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch eco/eco3/tb_tests.patch) \
                $(wildcard eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch)

# Every module of rtl/ and any that the RTL patch adds
ECO4_RTL_ADDED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(filter %/rtl.patch,$(ECO4_PATCHES)))
ECO4_RTL       := $(sort $(addprefix $(ECO4_SRC)/,$(wildcard rtl/*.sv) $(ECO4_RTL_ADDED)))

.PHONY: eco4-sources synth-eco4

# ============================================================================
# Copies of rtl/, model/ and tb/ with the patches applied
# ============================================================================

# The copy is redone when the content of a source, a patch or this file
# changes, never on dates alone
ECO4_INPUTS := $(sort $(shell find rtl model tb -type f)) $(ECO4_PATCHES) scripts/eco4_sources.mk

$(ECO4_DIR)/stamps/sources.in: FORCE
	@scripts/stamp.sh $@ "copy rtl model tb, patch -p1 --fuzz=0: $(ECO4_PATCHES)" $(ECO4_INPUTS)

# A patch must apply exactly: no fuzz, no offset, no reversed or repeated hunk
$(ECO4_SOURCES) $(ECO4_RTL) &: $(ECO4_DIR)/stamps/sources.in
	@rm -rf $(ECO4_SRC) $(ECO4_DIR)/patches
	@mkdir -p $(ECO4_SRC) $(ECO4_DIR)/patches
	cp -r rtl model tb $(ECO4_SRC)/
	@for patch_file in $(ECO4_PATCHES); do \
	    name=$$(basename $$(dirname $$patch_file))_$$(basename $$patch_file .patch); \
	    log=$(ECO4_DIR)/patches/$$name.log; \
	    if ! patch -d $(ECO4_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	           --reject-file=$(abspath $(ECO4_DIR))/patches/$$name.rej < $$patch_file > $$log 2>&1; then \
	        cat $$log; echo "FAIL: $$patch_file does not apply"; exit 1; \
	    fi; \
	    if grep -v '^patching file' $$log | grep -i -E 'offset|fuzz'; then \
	        echo "FAIL: $$patch_file applies only with an offset"; exit 1; \
	    fi; \
	    echo "applied $$patch_file"; \
	done
	@touch $(ECO4_SOURCES)

eco4-sources: $(ECO4_SOURCES)

# ============================================================================
# Synthesis of the patched RTL with release 2.0's settings
# ============================================================================

# The grade's synth stage in a build folder of its own. The call runs every
# time and redoes synthesis only when its content stamp changes. Inside the
# call, the Makefile's own synth rule makes the netlist.
ECO4_FLOW    := $(ECO4_DIR)/flow
ECO4_NETLIST := $(ECO4_FLOW)/synth/orillia_dbc.v

synth-eco4: $(ECO4_NETLIST)

ifneq ($(BUILD),$(ECO4_FLOW))
$(ECO4_NETLIST): $(ECO4_SOURCES) FORCE
	@$(MAKE) --no-print-directory $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO4_FLOW) RTL="$(ECO4_RTL)" synth
endif
