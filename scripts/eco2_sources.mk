# ----------------------------------------------------------------------------
# eco2_sources.mk : patched sources of release 2.1 and their synthesis
# ----------------------------------------------------------------------------

ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_SOURCES := $(ECO2_SRC)/.stamp
ECO2_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch)

# Every module of rtl/ and any that the RTL patch adds
ECO2_RTL_ADDED := $(if $(wildcard eco/eco2/rtl.patch), \
                    $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' eco/eco2/rtl.patch))
ECO2_RTL       := $(sort $(addprefix $(ECO2_SRC)/,$(wildcard rtl/*.sv) $(ECO2_RTL_ADDED)))

.PHONY: eco2-sources synth-eco2

# ============================================================================
# Copies of rtl/, model/ and tb/ with the patches applied
# ============================================================================

# The copy is redone when the content of a source, a patch or this file
# changes, never on dates alone
ECO2_INPUTS := $(sort $(shell find rtl model tb -type f)) $(ECO2_PATCHES) scripts/eco2_sources.mk

$(ECO2_DIR)/stamps/sources.in: FORCE
	@scripts/stamp.sh $@ "copy rtl model tb, patch -p1 --fuzz=0: $(ECO2_PATCHES)" $(ECO2_INPUTS)

# A patch must apply exactly: no fuzz, no offset, no reversed or repeated hunk
$(ECO2_SOURCES) $(ECO2_RTL) &: $(ECO2_DIR)/stamps/sources.in
	@rm -rf $(ECO2_SRC) $(ECO2_DIR)/patches
	@mkdir -p $(ECO2_SRC) $(ECO2_DIR)/patches
	cp -r rtl model tb $(ECO2_SRC)/
	@for patch_file in $(ECO2_PATCHES); do \
	    name=$$(basename $$patch_file .patch); \
	    log=$(ECO2_DIR)/patches/$$name.log; \
	    if ! patch -d $(ECO2_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	           --reject-file=$(abspath $(ECO2_DIR))/patches/$$name.rej < $$patch_file > $$log 2>&1; then \
	        cat $$log; echo "FAIL: $$patch_file does not apply"; exit 1; \
	    fi; \
	    if grep -v '^patching file' $$log | grep -i -E 'offset|fuzz'; then \
	        echo "FAIL: $$patch_file applies only with an offset"; exit 1; \
	    fi; \
	    echo "applied $$patch_file"; \
	done
	@touch $(ECO2_SOURCES)

eco2-sources: $(ECO2_SOURCES)

# ============================================================================
# Synthesis of the patched RTL with release 2.0's settings
# ============================================================================

# The grade's synth stage in a build folder of its own. The call runs every
# time and redoes synthesis only when its content stamp changes. Inside the
# call, the Makefile's own synth rule makes the netlist.
ECO2_FLOW    := $(ECO2_DIR)/flow
ECO2_NETLIST := $(ECO2_FLOW)/synth/orillia_dbc.v

synth-eco2: $(ECO2_NETLIST)

ifneq ($(BUILD),$(ECO2_FLOW))
$(ECO2_NETLIST): $(ECO2_SOURCES) FORCE
	@$(MAKE) --no-print-directory $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO2_FLOW) RTL="$(ECO2_RTL)" synth
endif
