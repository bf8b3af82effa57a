# ------------------------------------------------------------------
# top.mk  Settings and stages of the slice top level
# ------------------------------------------------------------------

top_DIR    := $(BUILD)/wdir_slice
top_SDC    := $(ROOT)/constraints/wdir_slice.sdc
top_DESIGN := wdir_slice

# Every stage of the top runs on four threads. The bank's stages keep
# their own count when the top's views call for them.
top_THREADS := 4
$(top_DIR)/%: private THREADS := 4

# ==================================================================
# Sources
# ==================================================================

# The top's own RTL. Each bank is a black box with the bank's ports,
# timed by the bank's view.
TOP_SOURCES ?= rtl/wdir_pkg.sv rtl/wdir_bank_pkg.sv \
               $(filter-out rtl/wdir_pkg.sv rtl/wdir_bank%.sv rtl/wdir_sram_256x%.sv,$(sort $(wildcard rtl/*.sv)))
top_BOX := $(top_DIR)/synth/wdir_bank_box.sv

top_QUEUE_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
top_QUEUE_LEF := $(LEF_DIR)/fakeregfile_64x64.lef

# ==================================================================
# Bank views
# ==================================================================

# Abstract and timing views written from the bank's latest layout
# checkpoint, until the bank's flow writes its own.
top_BANK_CHECKPOINT ?= $(bank_DIR)/layout/8_detail_place.odb
top_VIEW_DIR        := $(top_DIR)/bank_views
top_BANK_LEF        := $(top_VIEW_DIR)/wdir_bank.lef
top_BANK_SLOW_LIB   := $(top_VIEW_DIR)/wdir_bank.slow.lib
top_BANK_FAST_LIB   := $(top_VIEW_DIR)/wdir_bank.fast.lib
top_BANK_TYPICAL_LIB := $(top_VIEW_DIR)/wdir_bank.typical.lib

top_BANK_CELL       := wdir_bank
top_BANK_SDC        := $(bank_SDC)
top_BANK_MACRO_LEFS := $(bank_MACRO_LEFS)
top_BANK_MACRO_LIBS := $(bank_MACRO_LIBS)
top_BANK_SLOW_LIBS  := $(SLOW_LIBS)
top_BANK_FAST_LIBS  := $(FAST_LIBS)
top_BANK_TYPICAL_LIBS := $(strip $(call cell_libs,TT))

# ==================================================================
# Synthesis settings
# ==================================================================

top_SYNTH_TOP        := $(top_DESIGN)
top_SYNTH_OUT        := $(top_DIR)/synth
top_SYNTH_SOURCES    := $(TOP_SOURCES) $(top_BOX)
top_SYNTH_SDC        := $(top_SDC)
top_SYNTH_LIBS       := $(SLOW_LIBS) $(top_BANK_SLOW_LIB) $(top_QUEUE_LIB)
top_SYNTH_PARAMETERS :=
top_SYNTH_KEEP       :=

# ==================================================================
# Layout settings
# ==================================================================

top_LEVEL_DIR     := $(top_DIR)/layout
top_LEVEL_SDC     := $(top_SDC)
top_SLOW_LIBS     := $(SLOW_LIBS) $(top_BANK_SLOW_LIB)
top_FAST_LIBS     := $(FAST_LIBS) $(top_BANK_FAST_LIB)
top_MACRO_LIBS    := $(top_QUEUE_LIB)
top_MACRO_LEFS    := $(top_QUEUE_LEF) $(top_BANK_LEF)
top_SIGNAL_LAYERS := M2-M7
top_CLOCK_LAYERS  := M4-M7
top_SUPPLY_NETS   := VDD VSS

# Floorplan: two bank columns around the spine, two bank rows around
# the channel, two rows of margin round the core, one track in three
# of M7 kept for the chip's mesh
top_SPINE_WIDTH       := 24
top_CHANNEL_HEIGHT    := 12
top_CORE_MARGIN       := 0.54
top_MESH_LAYER        := M7
top_MESH_TRACK_STRIDE := 3

# Queue macros: gap between the two of a side, and room for the port
# registers between the stack and the die edge
top_QUEUE_CELL     := fakeregfile_64x64
top_QUEUE_GAP      := 1.0
top_QUEUE_EDGE_GAP := 10.0
top_MACRO_HALO     := 1.0
top_TAP_CELL       := TAPCELL_ASAP7_75t_R
top_TAP_DISTANCE   := 25

# Power mesh: one VSS and VDD pair of M7 straps every 12 groups of
# three tracks (2.304 um), and 1.6 um straps on M8 and M9 in pairs at
# 5.4 um, sized by the early drop estimate
top_M7_STRAP_GROUPS := 12
top_MESH_WIDTH      := 1.6
top_MESH_PITCH      := 5.4
top_MESH_OFFSET     := 1.0

# Bumps on a 50 um pitch over the whole die (6 x 6 on the planned
# 284 x 278 um), each with a 16 um pad footprint
top_BUMP_PITCH := 50
top_BUMP_PAD   := 16

# Early drop at the workload's power. The SRAMs take 76 mW (16 x 4,
# 8 x 1.5) and the logic 60 mW over 110,000 cells, 24,000 in each
# bank and 14,000 at the top: a bank 17.5 + 13.09 mW, a queue macro
# 1.5 mW, the top's logic 7.64 mW. The top grid's share of the drop
# limit is 1.9% of the typical supply.
top_IR_SUPPLY_V        := 0.7
top_IR_LIMIT_PCT       := 1.9
top_BANK_POWER_MW      := 30.59
top_QUEUE_POWER_MW     := 1.5
top_TOP_LOGIC_POWER_MW := 7.64

# Ports: local ports, clock and reset at the south end of the spine,
# remote ports at the north end, ring west and test ports east
top_PIN_MARGIN   := 1.0
top_PIN_LAYERS_H := M4
top_PIN_LAYERS_V := M5 M7

# Placement, and the specification's share of SLVT cells
top_PLACE_DENSITY  := 0.60
top_MAX_SLVT_SHARE := 0.32

# Track use along the spine, on its vertical layers
top_CONGESTION_LAYERS := M3 M5 M7
top_CONGESTION_STEP   := 5

top_SETTINGS := THREADS PLATFORM_DIR SDC_HELPER_DIR SITE TECH_LEF CELL_LEFS \
    SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS SYNTH_DONT_USE PNR_DONT_USE DESIGN \
    SYNTH_TOP SYNTH_OUT SYNTH_SOURCES SYNTH_SDC SYNTH_LIBS SYNTH_PARAMETERS SYNTH_KEEP \
    LEVEL_DIR LEVEL_SDC SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_NETS \
    BANK_CELL BANK_SDC BANK_MACRO_LEFS BANK_MACRO_LIBS BANK_SLOW_LIBS BANK_FAST_LIBS \
    BANK_TYPICAL_LIBS VIEW_DIR \
    SPINE_WIDTH CHANNEL_HEIGHT CORE_MARGIN MESH_LAYER MESH_TRACK_STRIDE \
    QUEUE_CELL QUEUE_GAP QUEUE_EDGE_GAP MACRO_HALO TAP_CELL TAP_DISTANCE \
    M7_STRAP_GROUPS MESH_WIDTH MESH_PITCH MESH_OFFSET BUMP_PITCH BUMP_PAD \
    IR_SUPPLY_V IR_LIMIT_PCT BANK_POWER_MW QUEUE_POWER_MW TOP_LOGIC_POWER_MW \
    PIN_MARGIN PIN_LAYERS_H PIN_LAYERS_V PLACE_DENSITY MAX_SLVT_SHARE CONGESTION_LAYERS CONGESTION_STEP

$(top_DIR)/settings.sh: FORCE
	$(call settings_file,$@,top,$(top_SETTINGS))

# ==================================================================
# Bank views
# ==================================================================

$(top_BANK_LEF) $(top_BANK_SLOW_LIB) &: $(top_BANK_CHECKPOINT) $(ROOT)/flow/top/bank_views.tcl $(top_BANK_SDC) $(top_DIR)/settings.sh
	@mkdir -p $(top_VIEW_DIR) $(top_DIR)/logs
	@echo "top: bank views, slow"
	@source $(top_DIR)/settings.sh && export INPUT=$< VIEW_CORNER=slow && \
	  { $(call layout,$(ROOT)/flow/top/bank_views.tcl,$(top_DIR)/logs/bank_views_slow.log) || \
	    { tail -20 $(top_DIR)/logs/bank_views_slow.log; exit 1; }; }

# The fast and typical views, one session each
$(top_BANK_FAST_LIB) $(top_BANK_TYPICAL_LIB): $(top_VIEW_DIR)/wdir_bank.%.lib: $(top_BANK_CHECKPOINT) $(ROOT)/flow/top/bank_views.tcl $(top_BANK_SDC) $(top_DIR)/settings.sh
	@mkdir -p $(top_VIEW_DIR) $(top_DIR)/logs
	@echo "top: bank views, $*"
	@source $(top_DIR)/settings.sh && export INPUT=$< VIEW_CORNER=$* && \
	  { $(call layout,$(ROOT)/flow/top/bank_views.tcl,$(top_DIR)/logs/bank_views_$*.log) || \
	    { tail -20 $(top_DIR)/logs/bank_views_$*.log; exit 1; }; }

# ==================================================================
# Synthesis
# ==================================================================

# The bank's module header alone, marked as a black box
$(top_BOX): rtl/wdir_bank.sv
	@mkdir -p $(dir $@)
	@{ echo '(* blackbox *)'; \
	   awk '/^module wdir_bank/ { on = 1 } on { print } on && /^\);/ { exit }' $<; \
	   echo 'endmodule'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(top_DIR)/stamps/1_synth.sum: FORCE $(top_DIR)/settings.sh $(top_BOX) $(top_BANK_SLOW_LIB)
	$(call stamp,$@,$(TOP_SOURCES) $(top_BOX) $(top_BANK_SLOW_LIB) $(ROOT)/tools/synth.tcl $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/tools/synth.tcl)

$(top_DIR)/synth/wdir_slice.v: $(top_DIR)/stamps/1_synth.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: 1_synth"
	@source $(top_DIR)/settings.sh && start=$$(date +%s) && \
	  { $(call synthesize,$(top_DIR)/logs/1_synth.log) || { tail -20 $(top_DIR)/logs/1_synth.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" > $(top_DIR)/synth/figures

# ==================================================================
# Layout
# ==================================================================

# The floorplan also reads the bank's views through MACRO_LEFS and the
# Liberty lists, so they count among its inputs beside the netlist.
top_FLOORPLAN_INPUTS := $(top_DIR)/synth/wdir_slice.v $(top_BANK_LEF) $(top_BANK_SLOW_LIB) $(top_BANK_FAST_LIB) \
                        $(top_BANK_TYPICAL_LIB)
top_FLOORPLAN_FILES  := $(ROOT)/flow/top/floorplan.tcl $(ROOT)/flow/common/flow.tcl

$(top_DIR)/stamps/2_floorplan.sum: FORCE $(top_DIR)/settings.sh | $(top_FLOORPLAN_INPUTS)
	$(call stamp,$@,$(top_FLOORPLAN_INPUTS) $(top_FLOORPLAN_FILES) $(top_SDC),$(top_DIR)/settings.sh,$(top_FLOORPLAN_FILES))

$(top_DIR)/layout/2_floorplan.odb: $(top_DIR)/stamps/2_floorplan.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: 2_floorplan"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_DIR)/synth/wdir_slice.v && start=$$(date +%s) && \
	  { $(call layout,$(ROOT)/flow/top/floorplan.tcl,$(top_DIR)/logs/2_floorplan.log) || \
	    { tail -20 $(top_DIR)/logs/2_floorplan.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" >> $(top_DIR)/layout/2_floorplan.figures

$(eval $(call layout_stage,top,3_macros,$(top_DIR)/layout/2_floorplan.odb,macros))
$(eval $(call layout_stage,top,4_power_grid,$(top_DIR)/layout/3_macros.odb,power_grid))
$(eval $(call layout_stage,top,5_pins,$(top_DIR)/layout/4_power_grid.odb,pins))
$(eval $(call layout_stage,top,6_global_place,$(top_DIR)/layout/5_pins.odb,global_place))
$(eval $(call layout_stage,top,7_detail_place,$(top_DIR)/layout/6_global_place.odb,detail_place))

# Early drop of the mesh, before placement
$(top_DIR)/reports/ir_early.txt: $(top_DIR)/layout/4_power_grid.odb $(ROOT)/flow/top/ir_early.tcl $(top_DIR)/settings.sh
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: early drop"
	@source $(top_DIR)/settings.sh && export INPUT=$< REPORT_DIR=$(dir $@) && \
	  { $(call layout,$(ROOT)/flow/top/ir_early.tcl,$(top_DIR)/logs/ir_early.log) || \
	    { tail -20 $(top_DIR)/logs/ir_early.log; exit 1; }; }
	@cat $@

# Pins wait for the drop estimate, so the flow stops on a mesh that misses it.
$(top_DIR)/stamps/5_pins.sum: | $(top_DIR)/reports/ir_early.txt

# Global route of the placed top and the use of the spine's tracks
$(top_DIR)/reports/congestion.txt: $(top_DIR)/layout/7_detail_place.odb $(ROOT)/flow/top/congestion.tcl $(top_DIR)/settings.sh
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: congestion"
	@source $(top_DIR)/settings.sh && export INPUT=$< REPORT_DIR=$(dir $@) && \
	  { $(call layout,$(ROOT)/flow/top/congestion.tcl,$(top_DIR)/logs/congestion.log) || \
	    { tail -20 $(top_DIR)/logs/congestion.log; exit 1; }; }
	@cat $@

.PHONY: bank-views-top synth-top floorplan-top macros-top power-grid-top ir-early-top \
        pins-top global-place-top detail-place-top congestion-top
bank-views-top:   $(top_BANK_LEF) $(top_BANK_SLOW_LIB) $(top_BANK_FAST_LIB) $(top_BANK_TYPICAL_LIB)
synth-top:        $(top_DIR)/synth/wdir_slice.v
floorplan-top:    $(top_DIR)/layout/2_floorplan.odb
macros-top:       $(top_DIR)/layout/3_macros.odb
power-grid-top:   $(top_DIR)/layout/4_power_grid.odb
ir-early-top:     $(top_DIR)/reports/ir_early.txt
pins-top:         $(top_DIR)/layout/5_pins.odb
global-place-top: $(top_DIR)/layout/6_global_place.odb
detail-place-top: $(top_DIR)/layout/7_detail_place.odb
congestion-top:   $(top_DIR)/reports/congestion.txt
