# ----------------------------------------------------------------------------
# eco6_sources.mk : patched sources of release 2.5 and their synthesis
# ----------------------------------------------------------------------------

ECO6_DIR     := build/eco6
ECO6_SRC     := $(ECO6_DIR)/src
ECO6_SOURCES := $(ECO6_SRC)/.stamp
# Release 2.1's patches, then those of releases 2.2 to 2.5
ECO6_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch) \
                $(wildcard eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch eco/eco3/tb_tests.patch) \
                $(wildcard eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch) \
                $(wildcard eco/eco5/rtl.patch eco/eco5/model.patch eco/eco5/tb.patch) \
                $(wildcard eco/eco6/rtl.patch eco/eco6/model.patch eco/eco6/tb.patch)

# Every module of rtl/ and any that the RTL patch adds
ECO6_RTL_ADDED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(filter %/rtl.patch,$(ECO6_PATCHES)))
ECO6_RTL       := $(sort $(addprefix $(ECO6_SRC)/,$(wildcard rtl/*.sv) $(ECO6_RTL_ADDED)))

.PHONY: eco6-sources synth-eco6

# ============================================================================
# Copies of rtl/, model/ and tb/ with the patches applied
# ============================================================================

# The copy is redone when the content of a source, a patch or this file
# changes, never on dates alone
ECO6_INPUTS := $(sort $(shell find rtl model tb -type f)) $(ECO6_PATCHES) scripts/eco6_sources.mk

$(ECO6_DIR)/stamps/sources.in: FORCE
	@scripts/stamp.sh $@ "copy rtl model tb, patch -p1 --fuzz=0: $(ECO6_PATCHES)" $(ECO6_INPUTS)

# A patch must apply exactly: no fuzz, no offset, no reversed or repeated hunk
$(ECO6_SOURCES) $(ECO6_RTL) &: $(ECO6_DIR)/stamps/sources.in
	@rm -rf $(ECO6_SRC) $(ECO6_DIR)/patches
	@mkdir -p $(ECO6_SRC) $(ECO6_DIR)/patches
	cp -r rtl model tb $(ECO6_SRC)/
	@for patch_file in $(ECO6_PATCHES); do \
	    name=$$(basename $$(dirname $$patch_file))_$$(basename $$patch_file .patch); \
	    log=$(ECO6_DIR)/patches/$$name.log; \
	    if ! patch -d $(ECO6_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	           --reject-file=$(abspath $(ECO6_DIR))/patches/$$name.rej < $$patch_file > $$log 2>&1; then \
	        cat $$log; echo "FAIL: $$patch_file does not apply"; exit 1; \
	    fi; \
	    if grep -v '^patching file' $$log | grep -i -E 'offset|fuzz'; then \
	        echo "FAIL: $$patch_file applies only with an offset"; exit 1; \
	    fi; \
	    echo "applied $$patch_file"; \
	done
	@touch $(ECO6_SOURCES)

eco6-sources: $(ECO6_SOURCES)

# ============================================================================
# Synthesis of the patched RTL with release 2.0's settings
# ============================================================================

# The grade's synth stage in a build folder of its own. The call runs every
# time and redoes synthesis only when its content stamp changes. Inside the
# call, the Makefile's own synth rule makes the netlist.
ECO6_FLOW    := $(ECO6_DIR)/flow
ECO6_NETLIST := $(ECO6_FLOW)/synth/orillia_dbc.v

synth-eco6: $(ECO6_NETLIST)

ifneq ($(BUILD),$(ECO6_FLOW))
$(ECO6_NETLIST): $(ECO6_SOURCES) FORCE
	@$(MAKE) --no-print-directory $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO6_FLOW) RTL="$(ECO6_RTL)" synth
endif
