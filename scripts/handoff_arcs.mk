# ------------------------------------------------------------------
# handoff_arcs.mk  Port arcs of the slice's views against flat timing
# ------------------------------------------------------------------

# ==================================================================
# Port constraints of the timing views against flat timing
# ==================================================================

# Every signal port of the slice, timed by its views of each mode in
# the chip stand-in and flat on the routed slice with the banks'
# netlists, at SS and FF. Each view must lie on the safe side of flat
# timing, by at most ARCS_LIMIT ps.
ARCS_DIR   := $(HANDOFF_CHECK_DIR)/arcs
ARCS_LOG   := $(ARCS_DIR)/port_arcs.txt
ARCS_LIMIT := 10
ARCS_RUNS  := func:slow func:fast shift:slow shift:fast

# $(call arcs_view_lib,MODE,CORNER)
arcs_view_lib = $(top_HANDOFF_DIR)/$(top_DESIGN).$(if $(filter shift,$(1)),shift.)$(2).lib

# $(call port_arcs,STEP,MODE,CORNER,VIEW_LIB,LOG)
define port_arcs
ARCS_STEP=$(1) ARCS_MODE=$(2) ARCS_CORNER=$(3) ARCS_LIB=$(4) ARCS_WRAPPER=$(top_HANDOFF_CHIP) \
  ARCS_FLAT=$(ARCS_DIR) ARCS_LIBS="$(call top_corner_libs,$(3))" ARCS_SDC=$(top_VIEW_SDC) DESIGN=$(top_DESIGN) \
  $(call layout_check,$(ROOT)/scripts/port_arcs.tcl,$(5)) || { tail -5 $(5); exit 1; }
endef

# $(call arcs_run,MODE,CORNER): the view and flat figures of one run
arcs_run = $(call port_arcs,view,$(1),$(2),$(call arcs_view_lib,$(1),$(2)),$(ARCS_DIR)/view_$(1)_$(2).log); \
  $(call port_arcs,flat,$(1),$(2),,$(ARCS_DIR)/flat_$(1)_$(2).log);

.PHONY: handoff-arcs handoff-arcs-bad
handoff-arcs: private THREADS := 4
handoff-arcs: $(top_HANDOFF_LIBS) $(top_HANDOFF_CHIP) $(top_VIEW_SDC) $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@rm -rf $(ARCS_DIR) && mkdir -p $(ARCS_DIR)
	@(source $(bank_DIR)/settings.sh && export FLAT_STEP=parasitics FLAT_OUT=$(ARCS_DIR) FLAT_LEVEL=bank \
	    FLAT_LAYOUT=$(bank_CHECK_LAYOUT) && $(call layout_check,$(ROOT)/scripts/flat_timing.tcl,$(ARCS_DIR)/bank.log)) || \
	  { tail -5 $(ARCS_DIR)/bank.log; exit 1; }
	@(source $(top_DIR)/settings.sh && export FLAT_STEP=parasitics FLAT_OUT=$(ARCS_DIR) FLAT_LEVEL=top \
	    FLAT_LAYOUT=$(top_CHECK_LAYOUT) && $(call layout_check,$(ROOT)/scripts/flat_timing.tcl,$(ARCS_DIR)/top.log)) || \
	  { tail -5 $(ARCS_DIR)/top.log; exit 1; }
	@$(foreach run,$(ARCS_RUNS),$(call arcs_run,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run)))))
	@cat $(ARCS_DIR)/view_*.log $(ARCS_DIR)/flat_*.log | grep -h '^port_arcs' > $(ARCS_LOG)
	@tclsh $(ROOT)/scripts/port_arcs_compare.tcl $(ARCS_LOG) $(ARCS_LIMIT) $(ARCS_RUNS)

# A copy of the SS functional view with the clock-to-output tables of
# lrsp_valid 20 ps faster must fail.
ARCS_DAMAGE := if (/pin\("lrsp_valid"\)/) { $$in = 1 } elsif (/^    pin\(/) { $$in = 0 } \
  $$table = 1 if $$in && /cell_(rise|fall)\(/; \
  s/(\d+(\.\d+)?)/$$1 - 20/ge if $$table && !/template/; \
  $$table = 0 if $$table && /\}/;
handoff-arcs-bad: private THREADS := 4
handoff-arcs-bad: $(top_HANDOFF_CHIP)
	@test -f $(ARCS_DIR)/flat_func_slow.log || { echo "port_arcs: FAIL, run make handoff-arcs first"; exit 1; }
	@mkdir -p $(ARCS_DIR)/bad
	@perl -pe '$(ARCS_DAMAGE)' $(call arcs_view_lib,func,slow) > $(ARCS_DIR)/bad/$(top_DESIGN).slow.lib
	@! cmp -s $(call arcs_view_lib,func,slow) $(ARCS_DIR)/bad/$(top_DESIGN).slow.lib || \
	  { echo "port_arcs: the damaged copy equals the view"; exit 1; }
	@$(call port_arcs,view,func,slow,$(ARCS_DIR)/bad/$(top_DESIGN).slow.lib,$(ARCS_DIR)/bad/view.log)
	@grep -h '^port_arcs' $(ARCS_DIR)/bad/view.log $(ARCS_DIR)/flat_func_slow.log > $(ARCS_DIR)/bad/port_arcs.txt
	@tclsh $(ROOT)/scripts/port_arcs_compare.tcl $(ARCS_DIR)/bad/port_arcs.txt $(ARCS_LIMIT) func:slow \
	  > $(ARCS_DIR)/bad/compare.log 2>&1; \
	  $(call must_fail,port_arcs,$(ARCS_DIR)/bad/compare.log,$$?,"lrsp_valid late: view" "optimistic")
