# ------------------------------------------------------------------
# handoff.mk  Hand-off views of the slice and the bank
# ------------------------------------------------------------------

# ==================================================================
# Hand-off views
# ==================================================================

# Each level's views in a folder of its own under build/handoff. The
# slice's views are written from its final database, each timing view
# and each mode's constraints in a session of its own. The bank's are
# copies of the files that its flow and views targets write.
HANDOFF_DIR      := $(BUILD)/handoff$(GRADE_SUFFIX)
top_HANDOFF_DIR  := $(HANDOFF_DIR)/$(top_DESIGN)
bank_HANDOFF_DIR := $(HANDOFF_DIR)/$(bank_DESIGN)
$(top_HANDOFF_DIR)/%: private THREADS := 4

top_FINAL_DB     := $(top_FINAL_DIR)/$(top_DESIGN).odb
top_VIEW_SDC     := $(top_DIR)/views/$(top_DESIGN).sdc
top_MODES        := func shift

# ASAP7's extraction rules hold one RC model, so the slow and fast
# files carry the same values, and the typical view reads the slow one.
top_EXTRACTION_MODELS := slow 0 fast 0

top_HANDOFF_NETLIST := $(top_HANDOFF_DIR)/$(top_DESIGN).v
top_HANDOFF_SPEF    := $(foreach corner,slow fast,$(top_HANDOFF_DIR)/$(top_DESIGN).$(corner).spef)
top_FUNC_LIBS       := $(foreach corner,slow typical fast,$(top_HANDOFF_DIR)/$(top_DESIGN).$(corner).lib)
top_SHIFT_LIBS      := $(foreach corner,slow fast,$(top_HANDOFF_DIR)/$(top_DESIGN).shift.$(corner).lib)
top_HANDOFF_LIBS    := $(top_FUNC_LIBS) $(top_SHIFT_LIBS)
top_HANDOFF_SDCS    := $(foreach mode,$(top_MODES),$(top_HANDOFF_DIR)/$(top_DESIGN).$(mode).sdc)
top_HANDOFF_LEF     := $(top_HANDOFF_DIR)/$(top_DESIGN).lef
top_HANDOFF_FILES   := $(top_HANDOFF_DIR)/$(top_DESIGN).gds $(top_HANDOFF_DIR)/$(top_DESIGN).def \
                       $(top_HANDOFF_LEF) $(top_HANDOFF_LIBS) $(top_HANDOFF_SPEF) $(top_HANDOFF_NETLIST) \
                       $(top_HANDOFF_SDCS)
bank_HANDOFF_FILES  := $(addprefix $(bank_HANDOFF_DIR)/$(bank_DESIGN).,\
                         gds def lef slow.lib typical.lib fast.lib func.sdc shift.sdc v spef)

# Constraints of the timing views without the drivers on the inputs,
# as for the bank
$(top_VIEW_SDC): $(top_SDC)
	@mkdir -p $(dir $@)
	@grep -q '^\s*set_driving_cell\s' $< || { echo "$<: no set_driving_cell to leave out"; exit 1; }
	@sed '/^\s*set_driving_cell\s/d' $< > $@

# Parasitics of each extraction corner and the netlist, in one session.
# The technology LEF gives no resistance for M8, M9, V9 and the pad
# layer, which the extractor then guesses from their sizes, and that
# stops the layout tool's strict runs. Only the supplies use them: a
# signal wire there stops the rule, so the guess cannot reach a
# signal's parasitics.
$(top_HANDOFF_NETLIST) $(top_HANDOFF_SPEF) &: $(top_DIR)/layout/11_finish.odb $(ROOT)/flow/top/extract.tcl
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: parasitics and netlist"
	@awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets { for (i = 1; i < NF; i++) if (($$i == "ROUTED" || $$i == "NEW") && $$(i + 1) ~ /^(M8|M9|Pad)$$/) wires++ } \
	  END { if (wires) print "extract: " wires " signal wires on M8, M9 or Pad"; exit wires > 0 }' \
	  $(top_FINAL_DIR)/$(top_DESIGN).def
	@source $(top_DIR)/settings.sh && export INPUT=$(top_FINAL_DB) VIEW_DIR=$(top_HANDOFF_DIR) \
	    EXTRACTION_MODELS="$(top_EXTRACTION_MODELS)" && \
	  { LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(call layout_check,$(ROOT)/flow/top/extract.tcl,$(top_DIR)/logs/13_extract.log) || \
	    { tail -20 $(top_DIR)/logs/13_extract.log; exit 1; }; }

# Timing views, one corner and mode a session, each written flat with
# the banks' routed netlists and SPEF under the slice's. Each arc is
# moved a further VIEW_GUARD ps to the safe side of flat timing, for
# the tables' interpolation between their slew and load points.
top_VIEW_GUARD   := 1.0
top_VIEW_NETLISTS = $(bank_FINAL_DIR)/$(bank_DESIGN).v $(top_HANDOFF_NETLIST)
top_VIEW_INPUTS   = $(top_VIEW_SDC) $(top_HANDOFF_NETLIST) $(top_HANDOFF_SPEF) $(bank_DIR)/layout/14_final.odb \
                    $(ROOT)/flow/top/views.tcl
top_corner_libs   = $(strip $(call cell_libs,$(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))) \
                      $(bank_MACRO_LIBS) $(top_MACRO_LIBS))

# $(call top_view,FILE,MODE,CORNER)
define top_view
$(1): $$(top_VIEW_INPUTS)
	@mkdir -p $$(dir $$@) $$(top_DIR)/logs
	@echo "top: views, $(2) $(3)"
	@source $$(top_DIR)/settings.sh && export VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIB=$$@ \
	    VIEW_LIBS="$$(call top_corner_libs,$(3))" VIEW_NETLISTS="$$(top_VIEW_NETLISTS)" \
	    VIEW_SPEF=$$(top_HANDOFF_DIR)/$$(top_DESIGN).$(if $(filter fast,$(3)),fast,slow).spef \
	    VIEW_BANKS="u_bank0 u_bank1 u_bank2 u_bank3" VIEW_BANK_SPEF=$$(bank_FINAL_DIR)/$$(bank_DESIGN).spef \
	    VIEW_SDC=$$(top_VIEW_SDC) VIEW_GUARD=$$(top_VIEW_GUARD) && \
	  { $$(call layout_check,$$(ROOT)/flow/top/views.tcl,$$(top_DIR)/logs/14_views_$(2)_$(3).log) || \
	    { tail -20 $$(top_DIR)/logs/14_views_$(2)_$(3).log; exit 1; }; }
	@grep -h '^views:' $$(top_DIR)/logs/14_views_$(2)_$(3).log
endef

$(foreach corner,slow typical fast,$(eval $(call top_view,$(top_HANDOFF_DIR)/$(top_DESIGN).$(corner).lib,func,$(corner))))
$(foreach corner,slow fast,$(eval $(call top_view,$(top_HANDOFF_DIR)/$(top_DESIGN).shift.$(corner).lib,shift,$(corner))))

# The sessions run one after the other to keep within the thread count.
$(top_HANDOFF_DIR)/$(top_DESIGN).typical.lib:    | $(top_HANDOFF_DIR)/$(top_DESIGN).slow.lib
$(top_HANDOFF_DIR)/$(top_DESIGN).fast.lib:       | $(top_HANDOFF_DIR)/$(top_DESIGN).typical.lib
$(top_HANDOFF_DIR)/$(top_DESIGN).shift.slow.lib: | $(top_HANDOFF_DIR)/$(top_DESIGN).fast.lib
$(top_HANDOFF_DIR)/$(top_DESIGN).shift.fast.lib: | $(top_HANDOFF_DIR)/$(top_DESIGN).shift.slow.lib

# Abstract with the reserved M7 tracks open
$(top_HANDOFF_LEF): $(top_DIR)/layout/11_finish.odb $(ROOT)/flow/top/abstract.tcl
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: abstract"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_FINAL_DB) VIEW_DIR=$(top_HANDOFF_DIR) && \
	  { $(call layout,$(ROOT)/flow/top/abstract.tcl,$(top_DIR)/logs/14_abstract.log) || \
	    { tail -20 $(top_DIR)/logs/14_abstract.log; exit 1; }; }
	@grep -h '^abstract:' $(top_DIR)/logs/14_abstract.log

# Constraints of one mode as integration reads them
$(top_HANDOFF_DIR)/$(top_DESIGN).%.sdc: $(top_DIR)/layout/11_finish.odb $(top_SDC) $(top_HANDOFF_NETLIST) \
                                       $(ROOT)/flow/top/mode_sdc.tcl
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: constraints, $*"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_FINAL_DB) VIEW_MODE=$* VIEW_DIR=$(top_HANDOFF_DIR) && \
	  { $(call layout,$(ROOT)/flow/top/mode_sdc.tcl,$(top_DIR)/logs/14_sdc_$*.log) || \
	    { tail -20 $(top_DIR)/logs/14_sdc_$*.log; exit 1; }; }

$(top_HANDOFF_DIR)/$(top_DESIGN).shift.sdc: | $(top_HANDOFF_DIR)/$(top_DESIGN).func.sdc

# $(call handoff_copy,FILE,SOURCE,WRITTEN_BY): FILE is a copy of
# SOURCE, which the target WRITTEN_BY writes
define handoff_copy
$(1): $(3)
	@mkdir -p $$(dir $$@)
	@cp $(2) $$@
endef

$(eval $(call handoff_copy,$(top_HANDOFF_DIR)/$(top_DESIGN).gds,$(top_GDS),$(top_GDS)))
$(eval $(call handoff_copy,$(top_HANDOFF_DIR)/$(top_DESIGN).def,$(top_FINAL_DIR)/$(top_DESIGN).def,$(top_DIR)/layout/11_finish.odb))
$(eval $(call handoff_copy,$(bank_HANDOFF_DIR)/$(bank_DESIGN).gds,$(bank_GDS),$(bank_GDS)))
$(eval $(call handoff_copy,$(bank_HANDOFF_DIR)/$(bank_DESIGN).lef,$(bank_VIEW_LEF),$(bank_VIEW_LEF)))
$(foreach mode,$(bank_MODES),$(eval $(call handoff_copy,$(bank_HANDOFF_DIR)/$(bank_DESIGN).$(mode).sdc,\
    $(bank_VIEW_DIR)/$(bank_DESIGN).$(mode).sdc,$(bank_VIEW_DIR)/$(bank_DESIGN).$(mode).sdc)))
$(foreach corner,slow typical fast,$(eval $(call handoff_copy,$(bank_HANDOFF_DIR)/$(bank_DESIGN).$(corner).lib,\
    $(bank_VIEW_DIR)/$(bank_DESIGN).$(corner).lib,$(bank_VIEW_DIR)/$(bank_DESIGN).$(corner).lib)))
$(foreach kind,def v spef,$(eval $(call handoff_copy,$(bank_HANDOFF_DIR)/$(bank_DESIGN).$(kind),\
    $(bank_FINAL_DIR)/$(bank_DESIGN).$(kind),$(bank_DIR)/layout/14_final.odb)))

.PHONY: views-top handoff-views-bank
views-top:          $(top_HANDOFF_FILES)
handoff-views-bank: $(bank_HANDOFF_FILES)
