# ----------------------------------------------------------------------------
# eco5_sources.mk : patched sources of release 2.4 and their synthesis
# ----------------------------------------------------------------------------

ECO5_DIR     := build/eco5
ECO5_SRC     := $(ECO5_DIR)/src
ECO5_SOURCES := $(ECO5_SRC)/.stamp
# Release 2.1's patches, then those of releases 2.2, 2.3 and 2.4
ECO5_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch) \
                $(wildcard eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch eco/eco3/tb_tests.patch) \
                $(wildcard eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch) \
                $(wildcard eco/eco5/rtl.patch eco/eco5/model.patch eco/eco5/tb.patch)

# Every module of rtl/ and any that the RTL patch adds
ECO5_RTL_ADDED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(filter %/rtl.patch,$(ECO5_PATCHES)))
ECO5_RTL       := $(sort $(addprefix $(ECO5_SRC)/,$(wildcard rtl/*.sv) $(ECO5_RTL_ADDED)))

.PHONY: eco5-sources synth-eco5

# ============================================================================
# Copies of rtl/, model/ and tb/ with the patches applied
# ============================================================================

# The copy is redone when the content of a source, a patch or this file
# changes, never on dates alone
ECO5_INPUTS := $(sort $(shell find rtl model tb -type f)) $(ECO5_PATCHES) scripts/eco5_sources.mk

$(ECO5_DIR)/stamps/sources.in: FORCE
	@scripts/stamp.sh $@ "copy rtl model tb, patch -p1 --fuzz=0: $(ECO5_PATCHES)" $(ECO5_INPUTS)

# A patch must apply exactly: no fuzz, no offset, no reversed or repeated hunk
$(ECO5_SOURCES) $(ECO5_RTL) &: $(ECO5_DIR)/stamps/sources.in
	@rm -rf $(ECO5_SRC) $(ECO5_DIR)/patches
	@mkdir -p $(ECO5_SRC) $(ECO5_DIR)/patches
	cp -r rtl model tb $(ECO5_SRC)/
	@for patch_file in $(ECO5_PATCHES); do \
	    name=$$(basename $$(dirname $$patch_file))_$$(basename $$patch_file .patch); \
	    log=$(ECO5_DIR)/patches/$$name.log; \
	    if ! patch -d $(ECO5_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	           --reject-file=$(abspath $(ECO5_DIR))/patches/$$name.rej < $$patch_file > $$log 2>&1; then \
	        cat $$log; echo "FAIL: $$patch_file does not apply"; exit 1; \
	    fi; \
	    if grep -v '^patching file' $$log | grep -i -E 'offset|fuzz'; then \
	        echo "FAIL: $$patch_file applies only with an offset"; exit 1; \
	    fi; \
	    echo "applied $$patch_file"; \
	done
	@touch $(ECO5_SOURCES)

eco5-sources: $(ECO5_SOURCES)

# ============================================================================
# Synthesis of the patched RTL with release 2.0's settings
# ============================================================================

# The grade's synth stage in a build folder of its own. The call runs every
# time and redoes synthesis only when its content stamp changes. Inside the
# call, the Makefile's own synth rule makes the netlist.
ECO5_FLOW    := $(ECO5_DIR)/flow
ECO5_NETLIST := $(ECO5_FLOW)/synth/orillia_dbc.v

synth-eco5: $(ECO5_NETLIST)

ifneq ($(BUILD),$(ECO5_FLOW))
$(ECO5_NETLIST): $(ECO5_SOURCES) FORCE
	@$(MAKE) --no-print-directory $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO5_FLOW) RTL="$(ECO5_RTL)" synth
endif
