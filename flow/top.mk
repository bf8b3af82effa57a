# ------------------------------------------------------------------
# top.mk  Settings and stages of the slice top level
# ------------------------------------------------------------------

top_DIR    := $(BUILD)/wdir_slice$(GRADE_SUFFIX)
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

# The checkout's RTL, reference model and testbench with the patches
# applied in order. Paths in the copy's design.json count from the
# project's root, as the sign-off configuration reads it there. The own
# checks read the bench's runs from design.patched.json, whose paths
# count from the copy.
top_SOURCE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) design.json

# Several steps of the landing checks read this stamp at once, so each
# writes its sums under a name of its own.
$(top_DIR)/stamps/0_sources.sum: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(SOURCE_PATCHES) $(top_SOURCE_FILES) designs/wdir_bank.json; echo "period $(CORE_PERIOD_NS)"; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "changed: 0_sources.sum"; fi

$(SOURCE_ROOT)/design.json: $(top_DIR)/stamps/0_sources.sum
	@echo "top: patched sources"
	@rm -rf $(SOURCE_ROOT) && mkdir -p $(SOURCE_ROOT)
	@cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(SOURCE_ROOT)/
	@cp $(ROOT)/design.json $(SOURCE_ROOT)/design.json
	@for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $(SOURCE_ROOT) --no-backup-if-mismatch < $(ROOT)/$$patch || { echo "top: $$patch does not apply"; exit 1; }; \
	done
	@cp $(SOURCE_ROOT)/design.json $(SOURCE_ROOT)/design.patched.json
	@prefix=$(patsubst $(ROOT)/%,%,$(SOURCE_ROOT)) && \
	  jq --arg p "$$prefix/" '(.files, .bench.files) |= map(if test("^(rtl|model|tb)/") then $$p + . else . end) | .model = $$p + .model' \
	    $(SOURCE_ROOT)/design.json > $(SOURCE_ROOT)/design.json.new && mv $(SOURCE_ROOT)/design.json.new $(SOURCE_ROOT)/design.json
# The grade's core clock period in both copies, and the bank's
# description on the same patched sources
	@for json in design.json design.patched.json; do \
	  jq --argjson t $(CORE_PERIOD_NS) '(.clocks[] | select(.port == "clk")) |= (.period_ns = $$t | .target_ns = $$t)' \
	    $(SOURCE_ROOT)/$$json > $(SOURCE_ROOT)/$$json.new && mv $(SOURCE_ROOT)/$$json.new $(SOURCE_ROOT)/$$json || exit 1; \
	done
	@prefix=$(patsubst $(ROOT)/%,%,$(SOURCE_ROOT)) && \
	  jq --arg p "$$prefix/" --argjson t $(CORE_PERIOD_NS) \
	    '(.clocks[] | select(.port == "clk")) |= (.period_ns = $$t | .target_ns = $$t) | (.files, .bench.files) |= map(if test("^(rtl|model|tb)/") then $$p + . else . end) | if .model then .model |= $$p + . else . end' \
	    $(ROOT)/designs/wdir_bank.json > $(SOURCE_ROOT)/wdir_bank.json

.PHONY: sources
sources: $(SOURCE_ROOT)/design.json

# ==================================================================
# Bank views
# ==================================================================

# The bank's hand-off views: its abstract, a timing view for each
# corner written from its final database, and its final GDS
top_BANK_CELL        := wdir_bank
top_BANK_LEF         := $(bank_VIEW_LEF)
top_BANK_SLOW_LIB    := $(bank_VIEW_DIR)/wdir_bank.slow.lib
top_BANK_FAST_LIB    := $(bank_VIEW_DIR)/wdir_bank.fast.lib
top_BANK_TYPICAL_LIB := $(bank_VIEW_DIR)/wdir_bank.typical.lib
top_BANK_GDS         := $(bank_GDS)

# ==================================================================
# Synthesis settings
# ==================================================================

top_SYNTH_TOP        := $(top_DESIGN)
top_SYNTH_OUT        := $(top_DIR)/synth
top_SYNTH_SOURCES    := $(addprefix $(SOURCE_ROOT)/,$(TOP_SOURCES)) $(top_BOX)
top_SYNTH_SDC        := $(top_SDC)
top_SYNTH_LIBS       := $(SLOW_LIBS) $(top_BANK_SLOW_LIB) $(top_QUEUE_LIB)
top_SYNTH_PARAMETERS :=
# The reset synchronizers stay modules of their own, so that the
# test-mode bypass remains one gate at each output and functional mode
# blocks the raw reset there. Merged into the logic, the raw reset
# reaches every register of its domain.
top_SYNTH_KEEP       := wdir_reset_sync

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
top_M8_VIA_ROWS     := 19

# Bumps on a 50 um pitch over the whole die (6 x 6 on the planned
# 284 x 278 um), each with a 16 um pad footprint
top_BUMP_PITCH := 50
top_BUMP_PAD   := 16

# Early drop at the workload's power. The SRAMs take 76 mW (16 x 4,
# 8 x 1.5) and the logic 60 mW over 110,000 cells, 24,000 in each
# bank and 14,000 at the top: a bank 17.5 + 13.09 mW, a queue macro
# 1.5 mW, the top's logic 7.64 mW. The top grid's share of the drop
# limit is 1.9% of the typical supply.
# The 1 GHz grade scales all three by 1.111.
top_IR_SUPPLY_V        := 0.7
top_IR_LIMIT_PCT       := 1.9
top_BANK_POWER_MW      := $(if $(FAST_GRADE),33.99,30.59)
top_QUEUE_POWER_MW     := $(if $(FAST_GRADE),1.67,1.5)
top_TOP_LOGIC_POWER_MW := $(if $(FAST_GRADE),8.49,7.64)

# Ports: local ports, clock and reset at the south end of the spine,
# remote ports at the north end, ring west and test ports east
top_PIN_MARGIN   := 1.0
top_PIN_LAYERS_H := M4
top_PIN_LAYERS_V := M5 M7
# The 900 MHz and 1 GHz grades take release 1.3's pins from its pin
# table; the derivative places its own.
top_PIN_REFERENCE := $(if $(DERIVATIVE),none,$(ROOT)/eco/release_1_3/wdir_slice.pins)

# Placement, and the specification's share of SLVT cells. The
# derivative keeps the crossbar out of the channels during global
# placement: the depth in um of the blockage from the spine into the
# west and the east channel, 0 for none (Plan, section 16).
top_CHANNEL_BLOCKAGES ?= $(if $(DERIVATIVE),15 121,0 0)
top_PLACE_DENSITY  := 0.60
top_MAX_SLVT_SHARE := 0.32

# Scan: chains 16 to 18 over the clk flops and 19 over the ring_clk
# flops. Each synchronizer's first stage stands right before its
# second stage in its chain.
top_SCAN_ENABLE        := scan_en
top_RING_CLOCK         := ring_clk
top_SCAN_CHAINS        := clk {16 17 18} ring_clk {19}
top_SYNC_FIRST_STAGES  := u_core_reset/stage* u_ring_reset/stage* \
                          u_regs.u_request_sync.stage* u_ring_node.u_ack_sync.stage*
top_TEST_MODE          := test_mode
top_RESET_BYPASSES     := u_core_reset rst_n u_ring_reset ring_rst_n
top_RESET_BYPASS_CELL  := AO22x2_ASAP7_75t_R
top_SCAN_LANE_HEIGHT   := 6
top_SCAN_ENABLE_FANOUT := 24
top_SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
top_SCAN_OUTPUT_BUFFER := BUFx4_ASAP7_75t_R

# Clock trees: LVT buffers, clock wires on M5 for the estimates, and
# the queue macros' clock pins hung on the register tree
top_CLOCK_WIRE_LAYER   := M5
top_CLOCK_ROOT_BUFFER  := BUFx12f_ASAP7_75t_L
top_CLOCK_BUFFERS      := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
top_CLOCK_MAX_SKEW     := 20
top_CLOCK_MAX_SLEW     := 50
top_QUEUE_CLOCK_PINS   := rclk wclk
top_QUEUE_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L

# The banks' clock arrival (plan, section 14): a delay cell on a bank's
# clk pin while its registers clock more than half a step (the cell's
# delay at FF, about 17 ps) before the top's, for at most three rounds
top_BANK_LATENCY_DIR := $(bank_VIEW_DIR)
top_BANK_CLOCK_CELL  := BUFx2_ASAP7_75t_R
top_BANK_CLOCK_STEP  := 17
top_BANK_CLOCK_ROUNDS := 3

# Repair margins in ps. Global routes read setup 20 to 30 ps worse than
# sign-off, and the ports' paths into the banks' scan inputs came to
# 51 ps there once the slew repair kept to the views' limits.
top_SETUP_MARGIN := 50
top_HOLD_MARGIN  := 15
# The routed top's hold stage keeps 15 ps, since flat timing counts the
# input ports from the mean over all registers, which the banks' earlier
# registers pull about 5 ps before the top's own mean at FF.
top_HOLD_ECO_MARGIN := 15

# Delay cells for hold repair alone, which the platform's *xp* pattern
# bars: HB3 and HB4 add 30 to 40 ps at FF, where a BUFx2 adds 12 ps.
# HB1 and HB2 give the input ports finer steps, where an HB3 took 76 ps
# of a port path's setup at SS.
top_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Spare islands as in the bank, over the top's logic, in squares of
# 55 um, since the logic lies in strips of 12 to 24 um. The ring
# node's cells tell which island takes ring_clk flops.
top_SCAN_CLOCK            := clk
top_SPARE_PITCH           := 55
top_SPARE_CROSSING_MARGIN := 12
# The top's repair and clock buffers join after the islands are placed,
# so the islands are placed for a reach of 25 um to keep every final
# cell within 30 um.
top_SPARE_REACH         := 25
top_SPARE_MIN_CELLS     := 100
top_SPARE_TIE           := TIELOx1_ASAP7_75t_R
top_SPARE_CELLS_PER_TIE := 12
top_SPARE_ROW_WIDTH     := 6
top_SPARE_RING_LOGIC    := u_ring_node.*

# The top's islands are more and smaller than the bank's, with one of
# each kind and two delay cells and flops, so that spares stay near 2%
# of its cells.
top_SPARE_MIX := SDFHx1_ASAP7_75t_R 2  INVx1_ASAP7_75t_R 2  INVx3_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 1 \
                 BUFx4_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 1  NOR2x1_ASAP7_75t_R 1  AND2x2_ASAP7_75t_R 1 \
                 OR2x2_ASAP7_75t_R 1  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1 \
                 AO22x1_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1  HB3xp67_ASAP7_75t_R 2

# Global routing capacity kept back on every signal layer, filler
# cells of the rows, and the hand-off folder
top_ROUTE_ADJUSTMENT := 0.25
top_FILL_CELLS       := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
top_FINAL_DIR        := $(top_DIR)/final

# Track use along the spine, on its vertical layers
top_CONGESTION_LAYERS := M3 M5 M7
top_CONGESTION_STEP   := 5

top_SETTINGS := THREADS WDIR_GRADE PLATFORM_DIR SDC_HELPER_DIR SITE TECH_LEF CELL_LEFS \
    SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS SYNTH_DONT_USE PNR_DONT_USE DESIGN \
    SYNTH_TOP SYNTH_OUT SYNTH_SOURCES SYNTH_SDC SYNTH_LIBS SYNTH_PARAMETERS SYNTH_KEEP \
    LEVEL_DIR LEVEL_SDC SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_NETS \
    BANK_CELL \
    SPINE_WIDTH CHANNEL_HEIGHT CORE_MARGIN MESH_LAYER MESH_TRACK_STRIDE \
    QUEUE_CELL QUEUE_GAP QUEUE_EDGE_GAP MACRO_HALO TAP_CELL TAP_DISTANCE CHANNEL_BLOCKAGES \
    M7_STRAP_GROUPS MESH_WIDTH MESH_PITCH MESH_OFFSET M8_VIA_ROWS BUMP_PITCH BUMP_PAD \
    IR_SUPPLY_V IR_LIMIT_PCT BANK_POWER_MW QUEUE_POWER_MW TOP_LOGIC_POWER_MW \
    PIN_MARGIN PIN_LAYERS_H PIN_LAYERS_V PIN_REFERENCE PLACE_DENSITY MAX_SLVT_SHARE CONGESTION_LAYERS CONGESTION_STEP \
    SCAN_ENABLE RING_CLOCK SCAN_CHAINS SYNC_FIRST_STAGES TEST_MODE RESET_BYPASSES RESET_BYPASS_CELL SCAN_LANE_HEIGHT SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER \
    SCAN_OUTPUT_BUFFER CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW \
    QUEUE_CLOCK_PINS QUEUE_CLOCK_BUFFER BANK_LATENCY_DIR BANK_CLOCK_CELL BANK_CLOCK_STEP BANK_CLOCK_ROUNDS SETUP_MARGIN HOLD_MARGIN HOLD_ECO_MARGIN HOLD_CELLS ROUTE_ADJUSTMENT FILL_CELLS FINAL_DIR \
    SCAN_CLOCK SPARE_PITCH SPARE_CROSSING_MARGIN SPARE_REACH SPARE_MIN_CELLS SPARE_TIE SPARE_CELLS_PER_TIE SPARE_ROW_WIDTH SPARE_MIX SPARE_RING_LOGIC

$(top_DIR)/settings.sh: FORCE
	$(call settings_file,$@,top,$(top_SETTINGS))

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

# Synthesis of the patched copy
$(top_DIR)/stamps/1_synth.sum: FORCE $(top_DIR)/settings.sh $(top_BOX) $(top_BANK_SLOW_LIB) $(SOURCE_ROOT)/design.json
	$(call stamp,$@,$(addprefix $(SOURCE_ROOT)/,$(TOP_SOURCES)) $(top_BOX) $(top_BANK_SLOW_LIB) $(ROOT)/tools/synth.tcl $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/tools/synth.tcl)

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

$(eval $(call layout_stage,top,2_1_scan_swap,$(top_DIR)/layout/2_floorplan.odb,scan_swap))
$(eval $(call layout_stage,top,3_macros,$(top_DIR)/layout/2_1_scan_swap.odb,macros))
$(eval $(call layout_stage,top,4_power_grid,$(top_DIR)/layout/3_macros.odb,power_grid))
$(eval $(call layout_stage,top,5_pins,$(top_DIR)/layout/4_power_grid.odb,pins,,$(filter-out none,$(top_PIN_REFERENCE))))
$(eval $(call layout_stage,top,6_global_place,$(top_DIR)/layout/5_pins.odb,global_place))
$(eval $(call layout_stage,top,6_1_spares,$(top_DIR)/layout/6_global_place.odb,spares,spares.tcl))
$(eval $(call layout_stage,top,6_2_scan_stitch,$(top_DIR)/layout/6_1_spares.odb,scan_stitch))
$(eval $(call layout_stage,top,7_detail_place,$(top_DIR)/layout/6_2_scan_stitch.odb,detail_place))
$(eval $(call layout_stage,top,8_clock_tree,$(top_DIR)/layout/7_detail_place.odb,clock_tree,,$(ROOT)/flow/top/bank_clock.tcl $(bank_LATENCY_FILES)))
$(eval $(call layout_stage,top,9_global_route,$(top_DIR)/layout/8_clock_tree.odb,global_route))
$(eval $(call layout_stage,top,9_1_shift_hold,$(top_DIR)/layout/9_global_route.odb,shift_hold))
$(eval $(call layout_stage,top,10_detail_route,$(top_DIR)/layout/9_1_shift_hold.odb,detail_route))
# A hold stage mends the last hold misses on the routed top.
top_ROUTED := $(top_DIR)/layout/10_1_hold_eco.odb
$(eval $(call layout_stage,top,10_1_hold_eco,$(top_DIR)/layout/10_detail_route.odb,hold_eco))
$(eval $(call layout_stage,top,11_finish,$(top_ROUTED),finish))

# ==================================================================
# GDS
# ==================================================================

# The final DEF streamed with the kit's cell layouts and the bank's own
# GDS in place of its abstract. The queue macros have no layout and
# stay abstracts.
top_CELL_GDS   := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
top_LAYOUT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
top_GDS        := $(top_DIR)/final/wdir_slice.gds

$(top_GDS): $(top_DIR)/layout/11_finish.odb $(top_BANK_GDS) $(top_BANK_LEF) $(ROOT)/flow/top/stream_gds.py
	@echo "top: gds"
	@start=$$(date +%s) && \
	  { klayout -zz -r $(ROOT)/flow/top/stream_gds.py -rd def_file=$(top_DIR)/final/wdir_slice.def -rd out=$@ \
	      -rd tech=$(top_LAYOUT_LYT) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS)" \
	      -rd blocks="$(top_BANK_GDS)" -rd cells="$(top_CELL_GDS)" -rd empty='^$(top_QUEUE_CELL)$$' \
	      > $(top_DIR)/logs/12_gds.log 2>&1 || { tail -20 $(top_DIR)/logs/12_gds.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" > $(top_DIR)/final/gds.figures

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
	@source $(top_DIR)/settings.sh && export INPUT=$< REPORT_DIR=$(dir $@) REPORT_NAME=$(notdir $@) && \
	  { $(call layout,$(ROOT)/flow/top/congestion.tcl,$(top_DIR)/logs/congestion.log) || \
	    { tail -20 $(top_DIR)/logs/congestion.log; exit 1; }; }
	@cat $@

# The same on the flow's own global route, after every repair on it
$(top_DIR)/reports/congestion_routed.txt: $(top_DIR)/layout/9_1_shift_hold.odb $(ROOT)/flow/top/congestion.tcl $(top_DIR)/settings.sh
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "top: congestion on the routed top"
	@source $(top_DIR)/settings.sh && export INPUT=$< REPORT_DIR=$(dir $@) REPORT_NAME=$(notdir $@) && \
	  { $(call layout,$(ROOT)/flow/top/congestion.tcl,$(top_DIR)/logs/congestion_routed.log) || \
	    { tail -20 $(top_DIR)/logs/congestion_routed.log; exit 1; }; }
	@cat $@

# ==================================================================
# Power views and feed points
# ==================================================================

# The queue macro's Liberty without its placeholder charge on every
# clock edge, by the bank's own script for its SRAMs
top_POWER_DIR := $(top_DIR)/power

$(top_POWER_DIR)/$(top_QUEUE_CELL).lib: $(top_QUEUE_LIB) $(ROOT)/flow/bank/macro_power.tcl
	@mkdir -p $(dir $@)
	@tclsh $(ROOT)/flow/bank/macro_power.tcl $< $@

# The sign-off feed points at the bumps, one on each M9 strap under a
# pad, for the [power] table of the sign-off configuration
.PHONY: power-sources-top
power-sources-top: $(top_DIR)/layout/11_finish.odb
	@python3 $(ROOT)/flow/top/bump_sources.py $(top_FINAL_DIR)/wdir_slice.def 0

.PHONY: synth-top floorplan-top macros-top power-grid-top ir-early-top \
        pins-top global-place-top detail-place-top congestion-top clock-tree-top \
        global-route-top detail-route-top hold-eco-top finish-top gds-top final-top
synth-top:        $(top_DIR)/synth/wdir_slice.v
floorplan-top:    $(top_DIR)/layout/2_floorplan.odb
macros-top:       $(top_DIR)/layout/3_macros.odb
power-grid-top:   $(top_DIR)/layout/4_power_grid.odb
ir-early-top:     $(top_DIR)/reports/ir_early.txt
pins-top:         $(top_DIR)/layout/5_pins.odb
global-place-top: $(top_DIR)/layout/6_global_place.odb
detail-place-top: $(top_DIR)/layout/7_detail_place.odb
clock-tree-top:   $(top_DIR)/layout/8_clock_tree.odb
global-route-top: $(top_DIR)/layout/9_global_route.odb
detail-route-top: $(top_DIR)/layout/10_detail_route.odb
hold-eco-top:     $(top_DIR)/layout/10_1_hold_eco.odb
finish-top:       $(top_DIR)/layout/11_finish.odb
gds-top:          $(top_GDS)
final-top:        $(top_GDS) $(top_POWER_DIR)/$(top_QUEUE_CELL).lib
congestion-top:   $(top_DIR)/reports/congestion.txt $(top_DIR)/reports/congestion_routed.txt
