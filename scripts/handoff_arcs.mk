# ------------------------------------------------------------------
# handoff_arcs.mk  Port arcs of the slice's views against flat timing
# ------------------------------------------------------------------

# ==================================================================
# Port constraints of the timing views against flat timing
# ==================================================================

# One port of each interface, timed by the slice's views and flat on
# the routed slice with the banks' netlists, at SS and FF. The flat
# files are those of the flat timing check.
ARCS_PORTS := lreq_data[0] levict_valid lrsp_valid rreq_data[63] revict_ready rrsp_data[0] snp_data[0] \
              ring_in_data[0]
ARCS_LOG   := $(HANDOFF_CHECK_DIR)/port_arcs.txt

# $(call port_arcs,STEP,CORNER,LIBS,LOG)
define port_arcs
ARCS_STEP=$(1) ARCS_CORNER=$(2) ARCS_LIB=$(top_HANDOFF_DIR)/$(top_DESIGN).$(2).lib ARCS_WRAPPER=$(top_HANDOFF_CHIP) \
  ARCS_FLAT=$(FLAT_CHECK_DIR) ARCS_LIBS="$(3)" ARCS_SDC=$(top_VIEW_SDC) ARCS_PORTS="$(ARCS_PORTS)" DESIGN=$(top_DESIGN) \
  $(STA) -no_splash -exit $(ROOT)/scripts/port_arcs.tcl > $(4) 2>&1 || { tail -5 $(4); exit 1; }; \
grep -h '^port_arcs' $(4) >> $(ARCS_LOG)
endef

.PHONY: handoff-arcs
handoff-arcs: $(top_HANDOFF_LIBS) $(top_HANDOFF_CHIP) $(top_VIEW_SDC) $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@mkdir -p $(FLAT_CHECK_DIR) && rm -f $(ARCS_LOG)
	@$(call flat_parasitics,$(bank_DIR)/settings.sh,bank,$(bank_CHECK_LAYOUT))
	@$(call flat_parasitics,$(top_DIR)/settings.sh,top,$(top_CHECK_LAYOUT))
	@$(call port_arcs,view,slow,,$(HANDOFF_CHECK_DIR)/arcs_view_slow.log)
	@$(call port_arcs,flat,slow,$(SLOW_LIBS) $(bank_MACRO_LIBS) $(top_MACRO_LIBS),$(HANDOFF_CHECK_DIR)/arcs_flat_slow.log)
	@$(call port_arcs,view,fast,,$(HANDOFF_CHECK_DIR)/arcs_view_fast.log)
	@$(call port_arcs,flat,fast,$(FAST_LIBS) $(bank_MACRO_LIBS) $(top_MACRO_LIBS),$(HANDOFF_CHECK_DIR)/arcs_flat_fast.log)
	@sort -k4,4 -k3,3 -s $(ARCS_LOG)
