# ------------------------------------------------------------------
# crossing_detours.mk  Detours of the nets in the top's route overflow
# ------------------------------------------------------------------

# Every net with a wire through the gcells that the top's global route
# left over capacity, against the final DEF and flat timing in func
# mode at SS, on the netlists and parasitics that flat-timing writes.
# A net whose routed length exceeds CROSSING_DETOUR times its Steiner
# estimate fails the check when its setup slack is under
# CROSSING_SLACK_PS. The table and the picture go to the level's own
# folder.
CROSSING_DIR      := $(BUILD)/crossing/$(slice_CONFIG)
CROSSING_REPORT   ?= $(top_DIR)/layout/9_global_route.congestion.rpt
CROSSING_DEF      ?= $(top_FINAL_DIR)/wdir_slice.def
CROSSING_IN       ?= $(FLAT_CHECK_DIR)
CROSSING_DETOUR   ?= 1.5
CROSSING_WATCH    ?= 1.2
CROSSING_SLACK_PS ?= 50
CROSSING_CASES    := $(CHECK_CASES)/crossing_detours

# $(call crossing_run,REPORT,DEF,IN,SDC,OUT,LOG)
define crossing_run
(source $(top_DIR)/settings.sh && export $(TIME_GRADE_ENV) CROSSING_REPORT=$(1) CROSSING_DEF=$(2) CROSSING_IN=$(3) \
  LEVEL_SDC=$(4) CROSSING_OUT=$(5) CROSSING_PICTURE=$(5)/crossing_overflow.png CROSSING_DETOUR=$(CROSSING_DETOUR) \
  CROSSING_WATCH=$(CROSSING_WATCH) CROSSING_SLACK_PS=$(CROSSING_SLACK_PS) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  MACRO_LIBS="$(bank_MACRO_LIBS) $(top_MACRO_LIBS)" && \
 $(call layout_check,$(ROOT)/scripts/crossing_detours.tcl,$(6))); status=$$?
endef

.PHONY: crossing-detours crossing-detours-bad
crossing-detours: $(top_DIR)/settings.sh
	@test -f $(CROSSING_IN)/top.v || { echo "crossing_detours: FAIL, no $(CROSSING_IN)/top.v, run make flat-timing first"; exit 1; }
	@test $(CROSSING_IN)/top.v -nt $(CROSSING_DEF) || \
	  { echo "crossing_detours: FAIL, $(CROSSING_IN)/top.v is older than $(CROSSING_DEF), run make flat-timing"; exit 1; }
	@mkdir -p $(CROSSING_DIR)
	@$(call crossing_run,$(CROSSING_REPORT),$(CROSSING_DEF),$(CROSSING_IN),$(top_SDC),$(CROSSING_DIR),$(CROSSING_DIR)/crossing_detours.log); \
	  sed -n '/^gcells: /,/^crossing_detours: /p' $(CROSSING_DIR)/crossing_detours.log | grep -v '^crossing_detours: '; \
	  $(call verdict,crossing_detours,$(CROSSING_DIR)/crossing_detours.log,$$status)

# Two bad cases: a small top whose one long net detours past the limit
# and misses a 120 ps clock, and a congestion report with a line that
# the check cannot read
crossing-detours-bad: $(top_DIR)/settings.sh
	@mkdir -p $(CROSSING_DIR)/bad
	@$(call crossing_run,$(CROSSING_CASES)/congestion.rpt,$(CROSSING_CASES)/top.def,$(CROSSING_CASES),$(CROSSING_CASES)/top.sdc,$(CROSSING_DIR)/bad,$(CROSSING_DIR)/bad/detour.log); \
	  $(call must_fail,crossing_detours,$(CROSSING_DIR)/bad/detour.log,$$status,"over a detour of 1.5 that are critical at 8333 MHz: 1" "long_data .detour 5.58. -191.4 ps.")
	@$(call crossing_run,$(CROSSING_CASES)/congestion_unreadable.rpt,$(CROSSING_CASES)/top.def,$(CROSSING_CASES),$(CROSSING_CASES)/top.sdc,$(CROSSING_DIR)/bad,$(CROSSING_DIR)/bad/report.log); \
	  $(call must_fail,crossing_detours,$(CROSSING_DIR)/bad/report.log,$$status,"cannot read line 3 of congestion_unreadable.rpt")

crossing-detours crossing-detours-bad: private THREADS := 4
