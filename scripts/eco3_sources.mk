# ----------------------------------------------------------------------------
# eco3_sources.mk : patched sources of release 2.2 and their synthesis
# ----------------------------------------------------------------------------

ECO3_DIR     := build/eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_SOURCES := $(ECO3_SRC)/.stamp
# Release 2.1's patches first, then release 2.2's
ECO3_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch) \
                $(wildcard eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch eco/eco3/tb_tests.patch)

# Every module of rtl/ and any that the RTL patch adds
ECO3_RTL_ADDED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(filter %/rtl.patch,$(ECO3_PATCHES)))
ECO3_RTL       := $(sort $(addprefix $(ECO3_SRC)/,$(wildcard rtl/*.sv) $(ECO3_RTL_ADDED)))

.PHONY: eco3-sources synth-eco3

# ============================================================================
# Copies of rtl/, model/ and tb/ with the patches applied
# ============================================================================

# The copy is redone when the content of a source, a patch or this file
# changes, never on dates alone
ECO3_INPUTS := $(sort $(shell find rtl model tb -type f)) $(ECO3_PATCHES) scripts/eco3_sources.mk

$(ECO3_DIR)/stamps/sources.in: FORCE
	@scripts/stamp.sh $@ "copy rtl model tb, patch -p1 --fuzz=0: $(ECO3_PATCHES)" $(ECO3_INPUTS)

# A patch must apply exactly: no fuzz, no offset, no reversed or repeated hunk
$(ECO3_SOURCES) $(ECO3_RTL) &: $(ECO3_DIR)/stamps/sources.in
	@rm -rf $(ECO3_SRC) $(ECO3_DIR)/patches
	@mkdir -p $(ECO3_SRC) $(ECO3_DIR)/patches
	cp -r rtl model tb $(ECO3_SRC)/
	@for patch_file in $(ECO3_PATCHES); do \
	    name=$$(basename $$(dirname $$patch_file))_$$(basename $$patch_file .patch); \
	    log=$(ECO3_DIR)/patches/$$name.log; \
	    if ! patch -d $(ECO3_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	           --reject-file=$(abspath $(ECO3_DIR))/patches/$$name.rej < $$patch_file > $$log 2>&1; then \
	        cat $$log; echo "FAIL: $$patch_file does not apply"; exit 1; \
	    fi; \
	    if grep -v '^patching file' $$log | grep -i -E 'offset|fuzz'; then \
	        echo "FAIL: $$patch_file applies only with an offset"; exit 1; \
	    fi; \
	    echo "applied $$patch_file"; \
	done
	@touch $(ECO3_SOURCES)

eco3-sources: $(ECO3_SOURCES)

# ============================================================================
# Synthesis of the patched RTL with release 2.0's settings
# ============================================================================

# The grade's synth stage in a build folder of its own. The call runs every
# time and redoes synthesis only when its content stamp changes. Inside the
# call, the Makefile's own synth rule makes the netlist.
ECO3_FLOW    := $(ECO3_DIR)/flow
ECO3_NETLIST := $(ECO3_FLOW)/synth/orillia_dbc.v

synth-eco3: $(ECO3_NETLIST)

ifneq ($(BUILD),$(ECO3_FLOW))
$(ECO3_NETLIST): $(ECO3_SOURCES) FORCE
	@$(MAKE) --no-print-directory $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO3_FLOW) RTL="$(ECO3_RTL)" synth
endif
