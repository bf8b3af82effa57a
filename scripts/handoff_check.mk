# ------------------------------------------------------------------
# handoff_check.mk  Hand-off views loaded as integration loads them
# ------------------------------------------------------------------

# ==================================================================
# Hand-off views as integration loads them
# ==================================================================

# The abstract is read and placed by the layout tool, and the timing
# views by OpenSTA: each level's netlist with each corner's SPEF and
# each mode's constraints, and each Liberty view of the slice as a
# cell in a stand-in chip that holds one slice.
STA               ?= sta
HANDOFF_CHECK_DIR := $(CHECKS_DIR)/handoff
top_HANDOFF_CHIP  := $(HANDOFF_CHECK_DIR)/handoff_chip.v

$(top_HANDOFF_CHIP): $(top_HANDOFF_NETLIST) $(ROOT)/scripts/handoff_wrapper.tcl
	@mkdir -p $(dir $@)
	@tclsh $(ROOT)/scripts/handoff_wrapper.tcl $< $(top_DESIGN) $@

# $(call handoff_lef_check,LEF,LOG)
define handoff_lef_check
(source $(top_DIR)/settings.sh && export CHECK_LEF=$(1) CHECK_DEF=$(top_HANDOFF_DIR)/$(top_DESIGN).def && \
 $(call layout_check,$(ROOT)/scripts/handoff_lef.tcl,$(2))); status=$$?; grep -h '^handoff_lef' $(2)
endef

# The delivered constraints are read in a mount namespace of their
# own, in which an empty file system covers the sign-off command's
# folder, so that none of its files exists for them by any route. The
# timer session refuses source and every read outside the folder that
# holds the constraints besides, which names the culprit and also
# catches files that exist.
hide_signoff = unshare --mount --propagation private sh -c \
    'mount -t tmpfs -o ro,size=4k handoff $(SDC_HELPER_DIR) && exec "$$0" "$$@"'

# $(call handoff_netlist_check,DESIGN,NETLIST,LIBS,SPEF,SDC,DELAY,CASES,LOG[,WRAPPER]):
# CASES are the ports held by case analysis with their values, and
# WRAPPER replaces the namespace.
define handoff_netlist_check
CHECK_STEP=netlist DESIGN=$(1) CHECK_NETLIST=$(2) CHECK_LIBS="$(3)" CHECK_SPEF=$(4) CHECK_SDC=$(5) \
  CHECK_DELAY=$(6) CHECK_CASES="$(7)" CHECK_FENCE=$$(dirname $(5)) CHECK_HIDDEN=$(SDC_HELPER_DIR) \
  $(or $(9),$(hide_signoff)) $(STA) -no_splash -threads $(CHECK_THREADS) -exit $(ROOT)/scripts/handoff_timing.tcl \
  > $(8) 2>&1; \
status=$$?; grep -h '^handoff_timing' $(8) || { echo "handoff_timing: FAIL, no verdict in $(8)"; tail -5 $(8); status=1; }
endef

# $(call handoff_view_check,LIB,LOG)
define handoff_view_check
CHECK_STEP=view CHECK_LIB=$(1) CHECK_WRAPPER=$(top_HANDOFF_CHIP) \
  $(STA) -no_splash -threads $(CHECK_THREADS) -exit $(ROOT)/scripts/handoff_timing.tcl > $(2) 2>&1; \
status=$$?; grep -h '^handoff_timing' $(2)
endef

# Every check runs, and the target fails if one of them fails.
.PHONY: handoff-check handoff-check-bad
handoff-check: $(top_HANDOFF_FILES) $(bank_HANDOFF_FILES) $(top_HANDOFF_CHIP)
	@failed=0; \
	$(call handoff_lef_check,$(top_HANDOFF_LEF),$(HANDOFF_CHECK_DIR)/lef.log); [ $$status -eq 0 ] || failed=1; \
	for entry in slow:max fast:min; do \
	  corner=$${entry%%:*}; delay=$${entry#*:}; \
	  cells="$$( [ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')"; \
	  top_libs="$$cells $(bank_HANDOFF_DIR)/$(bank_DESIGN).$$corner.lib $(top_QUEUE_LIB)"; \
	  bank_libs="$$cells $(bank_MACRO_LIBS)"; \
	  for mode in $(top_MODES); do \
	    held=$$( [ $$mode = shift ] && echo 1 || echo 0 ); cases="scan_en $$held test_mode $$held"; \
	    $(call handoff_netlist_check,$(top_DESIGN),$(top_HANDOFF_NETLIST),$$top_libs,$(top_HANDOFF_DIR)/$(top_DESIGN).$$corner.spef,$(top_HANDOFF_DIR)/$(top_DESIGN).$$mode.sdc,$$delay,$$cases,$(HANDOFF_CHECK_DIR)/netlist_$${mode}_$$corner.log); \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	  for mode in $(bank_MODES); do \
	    held=$$( [ $$mode = shift ] && echo 1 || echo 0 ); cases="scan_en $$held test_mode $$held"; \
	    $(call handoff_netlist_check,$(bank_DESIGN),$(bank_HANDOFF_DIR)/$(bank_DESIGN).v,$$bank_libs,$(bank_HANDOFF_DIR)/$(bank_DESIGN).spef,$(bank_HANDOFF_DIR)/$(bank_DESIGN).$$mode.sdc,$$delay,$$cases,$(HANDOFF_CHECK_DIR)/bank_netlist_$${mode}_$$corner.log); \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	for lib in $(top_HANDOFF_LIBS); do \
	  $(call handoff_view_check,$$lib,$(HANDOFF_CHECK_DIR)/view_$$(basename $$lib .lib).log); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "handoff-check: every view loads" || { echo "handoff-check: FAIL"; exit 1; }

# Damaged copies: the abstract without its M7 strips, a Liberty view cut
# short and SPEF short of one net. The bank's constraints as they were
# delivered before, the source file that sources the sign-off
# command's procedures, resolved ones that read a file beside the
# hand-off or leave one input unconstrained, and resolved ones read
# with the sign-off command's folder in reach. Each check must fail on
# its copy.
HANDOFF_BAD_DIR  := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_BANK := $(HANDOFF_BAD_DIR)/$(bank_DESIGN)

# $(call bank_bad_check,SDC,LOG[,WRAPPER]): the bank at SS in functional mode
bank_bad_check = $(call handoff_netlist_check,$(bank_DESIGN),$(bank_HANDOFF_DIR)/$(bank_DESIGN).v,$(SLOW_LIBS) \
    $(bank_MACRO_LIBS),$(bank_HANDOFF_DIR)/$(bank_DESIGN).spef,$(1),max,scan_en 0 test_mode 0,$(2),$(3))

handoff-check-bad: $(top_HANDOFF_FILES) $(bank_HANDOFF_FILES) $(top_HANDOFF_CHIP) $(bank_VIEW_SDC)
	@mkdir -p $(HANDOFF_BAD_DIR) $(HANDOFF_BAD_BANK)
	@sed '/^    LAYER $(top_MESH_LAYER) DESIGNRULEWIDTH/,/^    LAYER M8 ;/{/^    LAYER M8 ;/!d}' $(top_HANDOFF_LEF) \
	  > $(HANDOFF_BAD_DIR)/$(top_DESIGN).lef
	@head -n 3000 $(top_HANDOFF_DIR)/$(top_DESIGN).slow.lib > $(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.lib
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(top_HANDOFF_DIR)/$(top_DESIGN).slow.spef > $(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.spef
	@cp $(bank_VIEW_SDC) $(HANDOFF_BAD_BANK)/$(bank_DESIGN).sdc
	@{ cat $(bank_HANDOFF_DIR)/$(bank_DESIGN).func.sdc; echo 'read_sdc $(bank_SDC)'; } \
	  > $(HANDOFF_BAD_BANK)/$(bank_DESIGN).outside.sdc
	@grep -v 'get_ports {in_valid}' $(bank_HANDOFF_DIR)/$(bank_DESIGN).func.sdc > $(HANDOFF_BAD_BANK)/$(bank_DESIGN).open.sdc
	@$(call handoff_lef_check,$(HANDOFF_BAD_DIR)/$(top_DESIGN).lef,$(HANDOFF_BAD_DIR)/lef.log); \
	  $(call must_fail,handoff_lef,$(HANDOFF_BAD_DIR)/lef.log,$$status,"against the reservation")
	@$(call handoff_view_check,$(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.lib,$(HANDOFF_BAD_DIR)/view.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/view.log,$$status,"does not read")
	@$(call handoff_netlist_check,$(top_DESIGN),$(top_HANDOFF_NETLIST),$(SLOW_LIBS) $(bank_HANDOFF_DIR)/$(bank_DESIGN).slow.lib $(top_QUEUE_LIB),$(HANDOFF_BAD_DIR)/$(top_DESIGN).slow.spef,$(top_HANDOFF_DIR)/$(top_DESIGN).func.sdc,max,scan_en 0 test_mode 0,$(HANDOFF_BAD_DIR)/netlist.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/netlist.log,$$status,"have no parasitics")
	@$(call bank_bad_check,$(HANDOFF_BAD_BANK)/$(bank_DESIGN).sdc,$(HANDOFF_BAD_DIR)/bank_source.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/bank_source.log,$$status,"reaches outside" "source $(SDC_HELPER_DIR)/sdc.tcl")
	@$(call bank_bad_check,$(HANDOFF_BAD_BANK)/$(bank_DESIGN).outside.sdc,$(HANDOFF_BAD_DIR)/bank_outside.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/bank_outside.log,$$status,"reaches outside" "read_sdc $(bank_SDC)")
	@$(call bank_bad_check,$(HANDOFF_BAD_BANK)/$(bank_DESIGN).open.sdc,$(HANDOFF_BAD_DIR)/bank_open.log); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/bank_open.log,$$status,"in_valid has no driver" "1 ports lack constraints")
	@$(call bank_bad_check,$(bank_HANDOFF_DIR)/$(bank_DESIGN).func.sdc,$(HANDOFF_BAD_DIR)/bank_reach.log,env); \
	  $(call must_fail,handoff_timing,$(HANDOFF_BAD_DIR)/bank_reach.log,$$status,"$(SDC_HELPER_DIR) is within reach")
