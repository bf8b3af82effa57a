# ------------------------------------------------------------------
# reports.mk  Power, drop, cell and picture reports of a build
# ------------------------------------------------------------------

# Every target reads a finished build, the final layouts and the
# sign-off reports, and depends on no layout stage, so none of them
# rebuilds one. Each fails on a missing input. RUN_NAME names the run
# in the documents that they write.
RUN_NAME      ?= run 022
REPORTS_DIR   := $(BUILD)/reports$(GRADE_SUFFIX)
REPORT_THREADS := 4

bank_SIGNOFF_DIR  := $(BUILD)/signoff/$(bank_CONFIG)
slice_SIGNOFF_DIR := $(BUILD)/signoff/$(slice_CONFIG)

# $(call written,NAME,LOG,STATUS): a script's last line must say
# written, and its exit status must be 0
define written
line=$$(grep -h '^$(1): ' $(2) | tail -1); \
if [ -z "$$line" ]; then echo "$(1): FAIL, no verdict in $(2)"; tail -8 $(2); exit 1; fi; \
echo "$$line"; [[ "$$line" == "$(1): written"* && $(3) -eq 0 ]]
endef

# ==================================================================
# Peak power
# ==================================================================

# The table of the integration notes, from both levels' sign-off
# power reports
POWER_TABLE := $(ROOT)/doc/power_table$(GRADE_SUFFIX).rst

.PHONY: power-table
power-table:
	@mkdir -p $(REPORTS_DIR)
	@tclsh $(ROOT)/scripts/power_table.tcl "$(RUN_NAME)" $(bank_SIGNOFF_DIR) $(slice_SIGNOFF_DIR) \
	    $(ROOT)/signoff/$(bank_CONFIG).limits.toml $(ROOT)/signoff/wdir_slice$(GRADE_SUFFIX).limits.toml $(POWER_TABLE) \
	    > $(REPORTS_DIR)/power_table.log 2>&1; \
	  status=$$?; grep -v '^power_table: ' $(REPORTS_DIR)/power_table.log; \
	  $(call written,power_table,$(REPORTS_DIR)/power_table.log,$$status)

# ==================================================================
# Static drop at 1.25 times the peak
# ==================================================================

# The drop table and the maps of both rails in the integration notes
# (doc/ir_drop_table.rst, doc/images/ir_vdd.png and ir_vss.png) are
# written here from the solution of the ir-map check, each map's
# colours running from white to red at that rail's worst drop. The
# table adds the sign-off drop check's own figures, scaled, because
# that check feeds the top at points and reads a larger drop.
IR_TABLE    := $(ROOT)/doc/ir_drop_table$(GRADE_SUFFIX).rst
IR_PICTURES := $(ROOT)/doc/images/ir$(GRADE_SUFFIX)

.PHONY: ir-maps
ir-maps: ir-map
	@python3 $(ROOT)/scripts/ir_map.py $(IR_CHECK_DIR) --supply-v $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) \
	    --run "$(RUN_NAME)" --table $(IR_TABLE) --pictures $(IR_PICTURES) --macro-rate $(IR_MACRO_RATE) \
	    --signoff $(bank_SIGNOFF_DIR) $(slice_SIGNOFF_DIR) > $(IR_CHECK_DIR)/documents.log 2>&1; \
	  status=$$?; [ -f $(IR_TABLE) ] && sed -n '/^====/,$$p' $(IR_TABLE); \
	  $(call verdict,ir_map,$(IR_CHECK_DIR)/documents.log,$$status)

# ==================================================================
# Cells by class
# ==================================================================

# $(call cell_run,SETTINGS,LEVEL,LAYOUT,POWER)
define cell_run
(source $(1) && export CELL_LEVEL=$(2) CELL_LAYOUT=$(3) CELL_POWER=$(4) CELL_OUT=$(REPORTS_DIR)/cells_$(2).rst && \
 $(call layout_check,$(ROOT)/scripts/cell_classes.tcl,$(REPORTS_DIR)/cells_$(2).log)); status=$$?; \
[ $$status -eq 0 ] && cat $(REPORTS_DIR)/cells_$(2).rst; \
$(call written,cell_classes,$(REPORTS_DIR)/cells_$(2).log,$$status)
endef

.PHONY: cell-tables
cell-tables: $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@mkdir -p $(REPORTS_DIR)
	@$(call cell_run,$(bank_DIR)/settings.sh,bank,$(bank_CHECK_LAYOUT),$(bank_SIGNOFF_DIR)/power/instances.tsv)
	@$(call cell_run,$(top_DIR)/settings.sh,top,$(top_CHECK_LAYOUT),$(slice_SIGNOFF_DIR)/power/instances.tsv)

cell-tables: private THREADS := $(REPORT_THREADS)

# ==================================================================
# Repair buffers of a stage
# ==================================================================

# The top's buffers by class, and its hold buffers by the path they
# stand on, on the database of BUFFER_STAGE, so that the flow's repairs
# can be judged at global route before routing. The bad case is the
# floorplan, which holds no placed cell.
BUFFER_STAGE ?= 9_1_shift_hold

# $(call buffer_run,LAYOUT,OUT,LOG)
define buffer_run
(source $(top_DIR)/settings.sh && export BUFFER_LAYOUT=$(1) BUFFER_OUT=$(2) && \
 $(call layout_check,$(ROOT)/scripts/buffer_classes.tcl,$(3))); status=$$?
endef

.PHONY: buffer-classes buffer-classes-bad
buffer-classes: $(top_DIR)/settings.sh
	@mkdir -p $(REPORTS_DIR)
	@$(call buffer_run,$(top_DIR)/layout/$(BUFFER_STAGE).odb,$(REPORTS_DIR)/buffers_$(BUFFER_STAGE).rst,$(REPORTS_DIR)/buffers_$(BUFFER_STAGE).log); \
	  [ $$status -eq 0 ] && cat $(REPORTS_DIR)/buffers_$(BUFFER_STAGE).rst; \
	  $(call written,buffer_classes,$(REPORTS_DIR)/buffers_$(BUFFER_STAGE).log,$$status)

buffer-classes-bad: $(top_DIR)/settings.sh
	@mkdir -p $(REPORTS_DIR)/bad
	@$(call buffer_run,$(top_DIR)/layout/2_floorplan.odb,$(REPORTS_DIR)/bad/buffers.rst,$(REPORTS_DIR)/bad/buffers.log); \
	  $(call must_fail,buffer_classes,$(REPORTS_DIR)/bad/buffers.log,$$status,"holds no placed cells")

buffer-classes buffer-classes-bad: private THREADS := $(REPORT_THREADS)

# ==================================================================
# Layout pictures
# ==================================================================

# The README's picture of the slice and the plan's picture of the
# bank, from the final GDS of each level. The SRAMs are empty cells
# there, so their outlines come from their LEF.
PICTURE_WIDTH := 600

# $(call picture_run,GDS,LEFS,NAME,DEF): the DEF gives the spare islands
define picture_run
klayout -zz -r $(ROOT)/scripts/layout_picture.py -rd gds=$(1) -rd lefs="$(2)" -rd def_file=$(4) \
  -rd out=$(ROOT)/doc/images/$(3).png -rd width=$(PICTURE_WIDTH) > $(REPORTS_DIR)/picture_$(3).log 2>&1; \
status=$$?; $(call written,layout_picture,$(REPORTS_DIR)/picture_$(3).log,$$status)
endef

.PHONY: picture
picture:
	@mkdir -p $(REPORTS_DIR) $(ROOT)/doc/images
	@$(call picture_run,$(top_GDS),$(bank_MACRO_LEFS) $(top_QUEUE_LEF),wdir_slice$(GRADE_SUFFIX),$(top_FINAL_DIR)/wdir_slice.def)
	@$(call picture_run,$(bank_GDS),$(bank_MACRO_LEFS),wdir_bank$(GRADE_SUFFIX),$(bank_FINAL_DIR)/wdir_bank.def)

# ==================================================================
# Slew repair buffers at the top
# ==================================================================

# Where the top's load_slew buffers sit, what they drive and what the
# global routing stage's repair said of them
.PHONY: slew-trace
slew-trace:
	@mkdir -p $(REPORTS_DIR)
	@python3 $(ROOT)/scripts/slew_trace.py $(top_DIR)/final/wdir_slice.def $(bank_VIEW_LEF) \
	  $(top_DIR)/logs/9_global_route.log $(slice_SIGNOFF_DIR)/power/instances.tsv $(CELL_LEFS) \
	  > $(REPORTS_DIR)/slew_trace.log 2>&1; \
	status=$$?; sed '$$d' $(REPORTS_DIR)/slew_trace.log; $(call written,slew_trace,$(REPORTS_DIR)/slew_trace.log,$$status)

# ==================================================================
# Hold cells where the spine crosses the channel
# ==================================================================

# The top's hold cells counted where they stand, from its final DEF
# (plan, section 14.3); a figure, judged by nothing
CROSSING_MARGIN_UM ?= 0

.PHONY: crossing-holds
crossing-holds:
	@mkdir -p $(REPORTS_DIR)
	@python3 $(ROOT)/scripts/crossing_holds.py $(top_FINAL_DIR)/wdir_slice.def $(bank_VIEW_LEF) $(CROSSING_MARGIN_UM) \
	  > $(REPORTS_DIR)/crossing_holds.log 2>&1; \
	status=$$?; sed '$$d' $(REPORTS_DIR)/crossing_holds.log; $(call written,crossing_holds,$(REPORTS_DIR)/crossing_holds.log,$$status)

# ==================================================================
# Endpoints by path class
# ==================================================================

# The bank alone, the top alone with the banks' timing views and the
# flat slice, in both modes, on the netlists and parasitics that
# flat-timing writes. Every endpoint is classed by its worst path, and
# those below zero setup slack at SS or below the hold target at FF
# are counted. An endpoint that no class rule takes fails the target.
# The bad case is a top with a register outside every unit.
CLASS_DIR    ?= $(REPORTS_DIR)/path_classes
CLASS_IN     ?= $(FLAT_CHECK_DIR)
CLASS_LEVELS := bank top flat
CLASS_MODES  := func shift

# $(call class_run,LEVEL,MODE,IN,SDC,STEM)
define class_run
(source $(top_DIR)/settings.sh && export $(TIME_GRADE_ENV) CLASS_LEVEL=$(1) CLASS_MODE=$(2) CLASS_IN=$(3) LEVEL_SDC=$(4) \
  CLASS_OUT=$(5).rpt CLASS_HOLD_TARGET_PS=$(FLAT_HOLD_TARGET_PS) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  MACRO_LIBS="$(bank_MACRO_LIBS) $(top_MACRO_LIBS)" BANK_SLOW_LIB=$(top_BANK_SLOW_LIB) BANK_FAST_LIB=$(top_BANK_FAST_LIB) && \
 $(call layout_check,$(ROOT)/scripts/path_classes.tcl,$(5).log)); status=$$?
endef

.PHONY: path-classes path-classes-bad
path-classes: $(top_DIR)/settings.sh
	@for file in $(addprefix $(CLASS_IN)/,bank.v bank.spef top.v top.spef) $(top_BANK_SLOW_LIB) $(top_BANK_FAST_LIB); do \
	  test -f $$file || { echo "path_classes: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(CLASS_DIR)
	@failed=0; \
	for level in $(CLASS_LEVELS); do \
	  for mode in $(CLASS_MODES); do \
	    sdc=$(top_SDC); [ $$level = bank ] && sdc=$(bank_SDC); \
	    $(call class_run,$$level,$$mode,$(CLASS_IN),$$sdc,$(CLASS_DIR)/$${level}_$$mode); \
	    echo "== $$level $$mode"; [ -f $(CLASS_DIR)/$${level}_$$mode.rpt ] && cat $(CLASS_DIR)/$${level}_$$mode.rpt; \
	    ( $(call written,path_classes,$(CLASS_DIR)/$${level}_$$mode.log,$$status) ) || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

path-classes-bad: $(top_DIR)/settings.sh
	@mkdir -p $(CLASS_DIR)/bad
	@$(call class_run,top,func,$(CHECK_CASES)/path_classes,$(CHECK_CASES)/path_classes/slice.sdc,$(CLASS_DIR)/bad/top_func); \
	  $(call must_fail,path_classes,$(CLASS_DIR)/bad/top_func.log,$$status,"^unclassified " "u_stray.held/D" "match no class rule")

path-classes path-classes-bad: private THREADS := $(REPORT_THREADS)

# ==================================================================
# All reports
# ==================================================================

.PHONY: reports
reports:
	@failed=""; \
	for target in power-table ir-maps cell-tables picture path-classes; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "failed:$${failed:- none}"; \
	[ -z "$$failed" ]
