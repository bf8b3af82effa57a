# ------------------------------------------------------------------
# handoff_check.mk  Hand-off views loaded as integration loads them
# ------------------------------------------------------------------

# ==================================================================
# Hand-off views as integration loads them
# ==================================================================

# The abstract is read and placed by the layout tool, and the timing
# views by OpenSTA: the netlist with each corner's SPEF and each
# mode's constraints, and each Liberty view as a cell in a stand-in
# chip that holds one slice.
STA               ?= sta
HANDOFF_CHECK_DIR := $(BUILD)/checks/handoff
top_HANDOFF_CHIP  := $(HANDOFF_CHECK_DIR)/handoff_chip.v

$(top_HANDOFF_CHIP): $(top_HANDOFF_NETLIST) $(ROOT)/scripts/handoff_wrapper.tcl
	@mkdir -p $(dir $@)
	@tclsh $(ROOT)/scripts/handoff_wrapper.tcl $< $(top_DESIGN) $@

# $(call handoff_lef_check,LEF,LOG)
define handoff_lef_check
(source $(top_DIR)/settings.sh && export CHECK_LEF=$(1) CHECK_DEF=$(top_HANDOFF_DIR)/$(top_DESIGN).def && \
 $(call layout_check,$(ROOT)/scripts/handoff_lef.tcl,$(2))); status=$$?; grep -h '^handoff_lef' $(2)
endef

# $(call handoff_netlist_check,LIBS,SPEF,SDC,DELAY,LOG)
define handoff_netlist_check
CHECK_STEP=netlist DESIGN=$(top_DESIGN) CHECK_LIBS="$(1)" CHECK_NETLIST=$(top_HANDOFF_NETLIST) CHECK_SPEF=$(2) \
  CHECK_SDC=$(3) CHECK_DELAY=$(4) $(STA) -no_splash -exit $(ROOT)/scripts/handoff_timing.tcl > $(5) 2>&1; \
status=$$?; grep -h '^handoff_timing' $(5)
endef

# $(call handoff_view_check,LIB,LOG)
define handoff_view_check
CHECK_STEP=view CHECK_LIB=$(1) CHECK_WRAPPER=$(top_HANDOFF_CHIP) \
  $(STA) -no_splash -exit $(ROOT)/scripts/handoff_timing.tcl > $(2) 2>&1; \
status=$$?; grep -h '^handoff_timing' $(2)
endef

# Every check runs, and the target fails if one of them fails.
.PHONY: handoff-check handoff-check-bad
handoff-check: $(top_HANDOFF_FILES) $(bank_HANDOFF_FILES) $(top_HANDOFF_CHIP)
	@failed=0; \
	$(call handoff_lef_check,$(top_HANDOFF_LEF),$(HANDOFF_CHECK_DIR)/lef.log); [ $$status -eq 0 ] || failed=1; \
	for entry in slow:max fast:min; do \
	  corner=$${entry%%:*}; delay=$${entry#*:}; \
	  libs="$$( [ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)') \
	    $(bank_HANDOFF_DIR)/$(bank_DESIGN).$$corner.lib $(top_QUEUE_LIB)"; \
	  for mode in $(top_MODES); do \
	    $(call handoff_netlist_check,$$libs,$(top_HANDOFF_DIR)/$(top_DESIGN).$$corner.spef,$(top_HANDOFF_DIR)/$(top_DESIGN).$$mode.sdc,$$delay,$(HANDOFF_CHECK_DIR)/netlist_$${mode}_$$corner.log); \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	for lib in $(top_HANDOFF_LIBS); do \
	  $(call handoff_view_check,$$lib,$(HANDOFF_CHECK_DIR)/view_$$(basename $$lib .lib).log); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "handoff-check: every view loads" || { echo "handoff-check: FAIL"; exit 1; }

# Damaged copies: the abstract without its M7 strips, a Liberty view cut
# short and SPEF short of one net. Each check must fail on its copy.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

handoff-check-bad: $(top_HANDOFF_FILES) $(bank_HANDOFF_FILES) $(top_HANDOFF_CHIP)
	@mkdir -p $(HANDOFF_BAD_DIR)
	@sed '/^    LAYER $(top_MESH_LAYER) DESIGNRULEWIDTH/,/^    LAYER M8 ;/{/^    LAYER M8 ;/!d}' $(top_HANDOFF_LEF) \
	  > $(HANDOFF_BAD_DIR)/$(top_DESIGN).lef
	@head -n 3000 $(top_HANDOFF_DIR)/$(top_DESIGN).slow.lib > $(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.lib
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(top_HANDOFF_DIR)/$(top_DESIGN).slow.spef > $(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.spef
	@$(call handoff_lef_check,$(HANDOFF_BAD_DIR)/$(top_DESIGN).lef,$(HANDOFF_BAD_DIR)/lef.log); \
	  $(call must_fail,handoff_lef,$(HANDOFF_BAD_DIR)/lef.log,$$status,"against the reservation")
	@$(call handoff_view_check,$(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.lib,$(HANDOFF_BAD_DIR)/view.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/view.log,$$status,"does not read")
	@$(call handoff_netlist_check,$(SLOW_LIBS) $(bank_HANDOFF_DIR)/$(bank_DESIGN).slow.lib $(top_QUEUE_LIB),$(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.spef,$(top_HANDOFF_DIR)/$(top_DESIGN).func.sdc,max,$(HANDOFF_BAD_DIR)/netlist.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/netlist.log,$$status,"have no parasitics")
