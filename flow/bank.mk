# ------------------------------------------------------------------
# bank.mk  Settings and stages of the bank partition
# ------------------------------------------------------------------

bank_DIR    := $(BUILD)/$(bank_CONFIG)
bank_SDC    := $(ROOT)/constraints/wdir_bank.sdc
bank_DESIGN := wdir_bank

# ==================================================================
# Sources
# ==================================================================

# The top's patched copy, so that both levels see one package
BANK_SOURCE_ROOT := $(patsubst $(ROOT)/%,%,$(SOURCE_ROOT))/
BANK_SOURCES ?= $(addprefix $(BANK_SOURCE_ROOT),\
                rtl/wdir_pkg.sv \
                rtl/wdir_bank_pkg.sv \
                $(filter-out rtl/wdir_bank_pkg.sv,$(sort $(wildcard rtl/wdir_bank*.sv))) \
                rtl/wdir_sram_256x128.sv \
                rtl/wdir_sram_256x32.sv \
                rtl/wdir_clock_gate.sv)

bank_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
bank_MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# ==================================================================
# Synthesis settings
# ==================================================================

bank_SYNTH_TOP        := $(bank_DESIGN)
bank_SYNTH_OUT        := $(bank_DIR)/synth
bank_SYNTH_SOURCES    := $(BANK_SOURCES)
bank_SYNTH_SDC        := $(bank_SDC)
bank_SYNTH_LIBS       := $(SLOW_LIBS) $(bank_MACRO_LIBS)
bank_SYNTH_PARAMETERS :=
bank_SYNTH_KEEP       :=
bank_SYNTH_RESETS     := rst_n

# ==================================================================
# Layout settings
# ==================================================================

bank_LEVEL_DIR         := $(bank_DIR)/layout
bank_LEVEL_SDC         := $(bank_SDC)
bank_MACRO_LIBS        := $(bank_MACRO_LIBS)
bank_UTILIZATION       := 0.54
# The 12-way grades keep release 1.3's core, which 54% gave there; the
# 8-way derivative keeps the core that it derived from its first
# synthesis (run 043). CORE_SIZE=auto derives a core again.
bank_CORE_SIZE         := $(if $(DERIVATIVE),115.776 127.44,154.656 136.08)
bank_MAX_UTILIZATION   := 0.70
bank_MACRO_HALO        := 2.0
bank_ENTRY_MACRO       := fakeram_256x128
# Two ways a macro: 12 ways in six, the derivative's 8 in four
bank_ENTRY_MACRO_COUNT := $(if $(DERIVATIVE),4,6)
bank_REPLACEMENT_MACRO := fakeram7_256x32
bank_PIN_LAYERS        := M4 M6
bank_SIGNAL_LAYERS     := M2-M6
bank_CLOCK_LAYERS      := M4-M6
bank_TAP_CELL          := TAPCELL_ASAP7_75t_R
bank_TAP_DISTANCE      := 25
bank_SUPPLY_NETS       := VDD VSS
# Straps where the rails stop at an SRAM keep-out far from a strap,
# in the derivative's grid (Plan, section 16.6); the released grades
# keep theirs
bank_RAIL_END_STRAPS   := $(if $(DERIVATIVE),1,0)
bank_SCAN_ENABLE       := scan_en
bank_SCAN_CLOCK        := clk
bank_SCAN_CHAINS       := 4
bank_SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
bank_PLACE_DENSITY     := 0.60
# Setup is repaired with a margin, since the tree balances gated
# branches against the spares' free one only coarsely (36 ps between
# two gated branches, 73 ps of slack without it). A margin of 100 ps
# took the bank to 166 ps but its input pins' setup needs 19 ps later
# on average, which crowded the top's spine.
bank_SETUP_MARGIN      := 40
bank_MAX_SLVT_SHARE    := 0.32

# Clock tree: LVT buffers, trunks priced on M5, skew well inside the
# 30 ps that the port registers may stray from the mean, and a slew
# aim that leaves room under 60 ps at TT when met at SS
bank_CLOCK_WIRE_LAYER  := M5
bank_CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
bank_CLOCK_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
bank_CLOCK_MAX_SKEW    := 20
bank_CLOCK_MAX_SLEW    := 50

# Hold margin at both corners, in ps, and the margin of the repair on
# the routed bank's extracted wires. The sign-off reads the hold paths
# into the SRAMs' write data up to 6 ps worse than the flow (12.3 ps in
# the flow, 6.6 ps in the sign-off, run 046), so the repair on the
# routed bank aims at 15 ps.
bank_HOLD_MARGIN       := 10
bank_HOLD_ECO_MARGIN   := 15
bank_HOLD_TO_MARGIN    := 1

# Spare islands: one over the logic in each square of 40 um, more
# until every logic cell is within 30 um of one, each with the mix
# below (count after each cell) and a tie cell for every 12 spares.
# The kit has no 2:1 multiplexer: AO22x1 with a spare inverter on the
# select takes its place.
# The derivative's smaller bank takes squares of 30 um: at 40 um only
# 8 squares held 100 logic cells, which left it 9 islands and 1.53% of
# its cells (run 044), and 30 um gives 13
bank_SPARE_PITCH         := $(if $(DERIVATIVE),30,40)
bank_SPARE_REACH         := 30
bank_SPARE_MIN_CELLS     := 100
bank_SPARE_TIE           := TIELOx1_ASAP7_75t_R
bank_SPARE_CELLS_PER_TIE := 12
bank_SPARE_ROW_WIDTH     := 6
SPARE_MIX := SDFHx1_ASAP7_75t_R 2  INVx1_ASAP7_75t_R 3  INVx3_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 1 \
             BUFx4_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2  AND2x2_ASAP7_75t_R 1 \
             OR2x2_ASAP7_75t_R 1  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1 \
             OAI22x1_ASAP7_75t_R 1  AO32x1_ASAP7_75t_R 1  AO22x1_ASAP7_75t_R 2  XOR2x1_ASAP7_75t_R 1 \
             XNOR2x1_ASAP7_75t_R 1  HB3xp67_ASAP7_75t_R 2

# Global routing capacity kept back on every signal layer
bank_ROUTE_ADJUSTMENT  := 0.25

# Fillers of every Vt implant, and the final files
bank_FILL_CELLS        := $(foreach vt,$(VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
bank_FINAL_DIR         := $(bank_DIR)/final

bank_SETTINGS := THREADS WDIR_GRADE PLATFORM_DIR SDC_HELPER_DIR SITE TECH_LEF CELL_LEFS \
    SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS SYNTH_DONT_USE PNR_DONT_USE DESIGN \
    SYNTH_TOP SYNTH_OUT SYNTH_SOURCES SYNTH_SDC SYNTH_LIBS SYNTH_PARAMETERS SYNTH_KEEP \
    SYNTH_RESETS LEVEL_DIR LEVEL_SDC UTILIZATION CORE_SIZE MAX_UTILIZATION MACRO_HALO ENTRY_MACRO ENTRY_MACRO_COUNT REPLACEMENT_MACRO PIN_LAYERS \
    SIGNAL_LAYERS CLOCK_LAYERS TAP_CELL TAP_DISTANCE SUPPLY_NETS RAIL_END_STRAPS SCAN_ENABLE \
    SCAN_CLOCK SCAN_CHAINS SCAN_ENABLE_BUFFER PLACE_DENSITY SETUP_MARGIN MAX_SLVT_SHARE \
    CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW HOLD_MARGIN HOLD_ECO_MARGIN HOLD_TO_MARGIN \
    ROUTE_ADJUSTMENT FILL_CELLS FINAL_DIR \
    SPARE_PITCH SPARE_REACH SPARE_MIN_CELLS SPARE_TIE SPARE_CELLS_PER_TIE SPARE_ROW_WIDTH SPARE_MIX

$(bank_DIR)/settings.sh: FORCE
	$(call settings_file,$@,bank,$(bank_SETTINGS))

# ==================================================================
# Synthesis
# ==================================================================

$(bank_DIR)/stamps/1_synth.sum: FORCE $(bank_DIR)/settings.sh $(SOURCE_ROOT)/design.json
	$(call stamp,$@,$(BANK_SOURCES) $(ROOT)/tools/synth.tcl $(bank_SDC),$(bank_DIR)/settings.sh,$(ROOT)/tools/synth.tcl)

$(bank_DIR)/synth/wdir_bank.v: $(bank_DIR)/stamps/1_synth.sum
	@mkdir -p $(dir $@) $(bank_DIR)/logs
	@echo "bank: 1_synth"
	@source $(bank_DIR)/settings.sh && start=$$(date +%s) && \
	  { $(call synthesize,$(bank_DIR)/logs/1_synth.log) || { tail -20 $(bank_DIR)/logs/1_synth.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" > $(bank_DIR)/synth/figures

# ==================================================================
# Layout
# ==================================================================

$(eval $(call layout_stage,bank,2_floorplan,$(bank_DIR)/synth/wdir_bank.v,floorplan))
$(eval $(call layout_stage,bank,3_scan_swap,$(bank_DIR)/layout/2_floorplan.odb,scan_swap))
$(eval $(call layout_stage,bank,4_power_grid,$(bank_DIR)/layout/3_scan_swap.odb,power_grid))
$(eval $(call layout_stage,bank,5_global_place,$(bank_DIR)/layout/4_power_grid.odb,global_place))
$(eval $(call layout_stage,bank,5_1_spares,$(bank_DIR)/layout/5_global_place.odb,spares,spares.tcl))
$(eval $(call layout_stage,bank,6_scan_stitch,$(bank_DIR)/layout/5_1_spares.odb,scan_stitch))
$(eval $(call layout_stage,bank,7_repair,$(bank_DIR)/layout/6_scan_stitch.odb,repair))
$(eval $(call layout_stage,bank,8_detail_place,$(bank_DIR)/layout/7_repair.odb,detail_place))
$(eval $(call layout_stage,bank,9_clock_tree,$(bank_DIR)/layout/8_detail_place.odb,clock_tree))
$(eval $(call layout_stage,bank,10_clock_repair,$(bank_DIR)/layout/9_clock_tree.odb,clock_repair))
$(eval $(call layout_stage,bank,11_global_route,$(bank_DIR)/layout/10_clock_repair.odb,global_route))
$(eval $(call layout_stage,bank,12_detail_route,$(bank_DIR)/layout/11_global_route.odb,detail_route))
# A hold stage mends the last hold misses on the routed bank.
bank_ROUTED := $(bank_DIR)/layout/12_1_hold_eco.odb
$(eval $(call layout_stage,bank,12_1_hold_eco,$(bank_DIR)/layout/12_detail_route.odb,hold_eco,,$(ROOT)/flow/bank/route_check.tcl))
$(eval $(call layout_stage,bank,13_fill,$(bank_ROUTED),fill))
$(eval $(call layout_stage,bank,14_final,$(bank_DIR)/layout/13_fill.odb,final))

# ==================================================================
# GDS
# ==================================================================

# The cells stay instances of the platform's own layouts, streamed
# with its layer map. The SRAMs have no layout in the platform and
# remain empty cells. The technology file's LEF paths count from the
# DEF's folder, so it is written there.
bank_GDS_CELLS   := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
bank_GDS_EMPTY   := fakeram.*
bank_GDS_TECH    := $(bank_FINAL_DIR)/wdir_bank.lyt
bank_GDS         := $(bank_FINAL_DIR)/wdir_bank.gds

$(bank_GDS_TECH): $(bank_DIR)/settings.sh
	@mkdir -p $(dir $@)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(bank_FINAL_DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(bank_MACRO_LEFS)

$(bank_GDS): $(bank_DIR)/layout/14_final.odb $(bank_GDS_TECH)
	@echo "bank: gds"
	@start=$$(date +%s) && \
	  { GDS_ALLOW_EMPTY='$(bank_GDS_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
	      -rd design_name=$(bank_DESIGN) -rd in_def=$(bank_FINAL_DIR)/$(bank_DESIGN).def \
	      -rd in_files="$(bank_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	      -rd tech_file=$(bank_GDS_TECH) -rd out_file=$@ \
	      -r $(FLOW_HOME)/util/def2stream.py > $(bank_DIR)/logs/15_gds.log 2>&1 || \
	    { tail -20 $(bank_DIR)/logs/15_gds.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" > $(bank_DIR)/layout/15_gds.figures

.PHONY: synth-bank floorplan-bank scan-swap-bank power-grid-bank global-place-bank spares-bank scan-stitch-bank \
        repair-bank place-bank clock-tree-bank clock-repair-bank \
        global-route-bank detail-route-bank hold-eco-bank fill-bank final-bank gds-bank
synth-bank:        $(bank_DIR)/synth/wdir_bank.v
floorplan-bank:    $(bank_DIR)/layout/2_floorplan.odb
scan-swap-bank:    $(bank_DIR)/layout/3_scan_swap.odb
power-grid-bank:   $(bank_DIR)/layout/4_power_grid.odb
global-place-bank: $(bank_DIR)/layout/5_global_place.odb
spares-bank:       $(bank_DIR)/layout/5_1_spares.odb
scan-stitch-bank:  $(bank_DIR)/layout/6_scan_stitch.odb
repair-bank:       $(bank_DIR)/layout/7_repair.odb
place-bank:        $(bank_DIR)/layout/8_detail_place.odb
clock-tree-bank:   $(bank_DIR)/layout/9_clock_tree.odb
clock-repair-bank: $(bank_DIR)/layout/10_clock_repair.odb
global-route-bank: $(bank_DIR)/layout/11_global_route.odb
detail-route-bank: $(bank_DIR)/layout/12_detail_route.odb
hold-eco-bank:     $(bank_DIR)/layout/12_1_hold_eco.odb
fill-bank:         $(bank_DIR)/layout/13_fill.odb
final-bank:        $(bank_DIR)/layout/14_final.odb
gds-bank:          $(bank_GDS)

# ==================================================================
# Equivalence of the placed netlist with the RTL
# ==================================================================

# Scan is compared in functional mode: scan_en held low, and scan_out,
# which the RTL ties low, taken off both sides.
bank_EQ_DIR := $(bank_DIR)/equivalence

$(bank_DIR)/stamps/9_equivalence.sum: FORCE $(bank_DIR)/settings.sh | $(bank_DIR)/layout/8_detail_place.odb
	$(call stamp,$@,$(BANK_SOURCES) $(bank_DIR)/layout/8_detail_place.v $(EQUIVALENCE_FILES),$(bank_DIR)/settings.sh,/dev/null)

$(bank_EQ_DIR)/report.json: $(bank_DIR)/stamps/9_equivalence.sum
	@echo "bank: 9_equivalence"
	@rm -rf $(bank_EQ_DIR) && mkdir -p $(bank_EQ_DIR)/inputs
	@source $(bank_DIR)/settings.sh && \
	  $(call reference,$(bank_DESIGN),$(bank_EQ_DIR)/inputs/reference.v,$(BANK_SOURCES),$(SLOW_LIBS) $(bank_MACRO_LIBS),scan_out) \
	    > $(bank_EQ_DIR)/reference.log 2>&1 && \
	  cp -r $(bank_DIR)/synth/stages $(bank_EQ_DIR)/inputs/stages && \
	  $(call equivalence_netlist,$(bank_DIR)/layout/8_detail_place.odb,$(bank_EQ_DIR)/inputs/netlist.v,scan_out,$(bank_EQ_DIR)/netlist.log) && \
	  $(call equivalence_job,$(bank_EQ_DIR)/job.yaml,$(bank_DESIGN),$(SLOW_LIBS) $(bank_MACRO_LIBS),clk,scan_en: 0) && \
	  start=$$(date +%s) && \
	  { $(call equivalence,$(bank_EQ_DIR)) || { tail -20 $(bank_EQ_DIR)/run.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" > $(bank_EQ_DIR)/figures && tail -3 $(bank_EQ_DIR)/run.log

# ==================================================================
# Hand-off views
# ==================================================================

# An abstract and a timing view for each corner, written from the
# final database and its parasitics, each corner in its own session.
# The views' constraints leave out set_driving_cell, whose driver on
# the clock port would count into every arc.
bank_VIEW_DIR     := $(bank_DIR)/views
bank_VIEW_SDC     := $(bank_VIEW_DIR)/wdir_bank.sdc
bank_TYPICAL_LIBS := $(strip $(call cell_libs,TT))
bank_VIEW_LIBS    := $(foreach corner,slow typical fast,$(bank_VIEW_DIR)/wdir_bank.$(corner).lib)
bank_VIEW_LEF     := $(bank_VIEW_DIR)/wdir_bank.lef

$(bank_VIEW_SDC): $(bank_SDC)
	@mkdir -p $(dir $@)
	@grep -q '^\s*set_driving_cell\s' $< || { echo "$<: no set_driving_cell to leave out"; exit 1; }
	@sed '/^\s*set_driving_cell\s/d' $< > $@

$(bank_VIEW_DIR)/wdir_bank.%.lib: $(bank_DIR)/layout/14_final.odb $(bank_VIEW_SDC) $(ROOT)/flow/bank/views.tcl
	@mkdir -p $(bank_VIEW_DIR) $(bank_DIR)/logs
	@echo "bank: views, $*"
	@source $(bank_DIR)/settings.sh && export INPUT=$(bank_FINAL_DIR)/$(bank_DESIGN).odb VIEW_CORNER=$* \
	    VIEW_DIR=$(bank_VIEW_DIR) VIEW_SDC=$(bank_VIEW_SDC) TYPICAL_LIBS="$(bank_TYPICAL_LIBS)" && \
	  { $(call layout,$(ROOT)/flow/bank/views.tcl,$(bank_DIR)/logs/16_views_$*.log) || \
	    { tail -20 $(bank_DIR)/logs/16_views_$*.log; exit 1; }; }

# The abstract comes with the slow view, and the sessions run one
# after the other to keep within the thread count.
$(bank_VIEW_LEF): $(bank_VIEW_DIR)/wdir_bank.slow.lib
$(bank_VIEW_DIR)/wdir_bank.typical.lib: | $(bank_VIEW_DIR)/wdir_bank.slow.lib
$(bank_VIEW_DIR)/wdir_bank.fast.lib: | $(bank_VIEW_DIR)/wdir_bank.typical.lib

# The registers' mean clock latency from the clk pin at the slow and
# fast corners, at a few slews on the pin, for the top's tree stage
bank_LATENCY_SLEWS := 0 10 20 40 80
bank_LATENCY_FILES := $(foreach corner,slow fast,$(bank_VIEW_DIR)/wdir_bank.$(corner).latency)

$(bank_VIEW_DIR)/wdir_bank.%.latency: $(bank_DIR)/layout/14_final.odb $(bank_VIEW_SDC) $(ROOT)/flow/bank/latency.tcl
	@mkdir -p $(bank_VIEW_DIR) $(bank_DIR)/logs
	@echo "bank: clock latency, $*"
	@source $(bank_DIR)/settings.sh && export INPUT=$(bank_FINAL_DIR)/$(bank_DESIGN).odb VIEW_CORNER=$* \
	    VIEW_DIR=$(bank_VIEW_DIR) VIEW_SDC=$(bank_VIEW_SDC) LATENCY_SLEWS="$(bank_LATENCY_SLEWS)" && \
	  { $(call layout,$(ROOT)/flow/bank/latency.tcl,$(bank_DIR)/logs/16_latency_$*.log) || \
	    { tail -20 $(bank_DIR)/logs/16_latency_$*.log; exit 1; }; }

$(bank_VIEW_DIR)/wdir_bank.fast.latency: | $(bank_VIEW_DIR)/wdir_bank.slow.latency

.PHONY: views-bank
views-bank: $(bank_VIEW_LIBS) $(bank_VIEW_LEF) $(bank_LATENCY_FILES)

# Each mode's constraints read on the routed bank with its parasitics
# and written back resolved, as the slice's are
bank_MODES     := func shift
bank_MODE_SDCS := $(foreach mode,$(bank_MODES),$(bank_VIEW_DIR)/wdir_bank.$(mode).sdc)
$(bank_MODE_SDCS): private THREADS := 4

$(bank_VIEW_DIR)/wdir_bank.%.sdc: $(bank_DIR)/layout/14_final.odb $(bank_SDC) $(ROOT)/flow/bank/mode_sdc.tcl
	@mkdir -p $(bank_VIEW_DIR) $(bank_DIR)/logs
	@echo "bank: constraints, $*"
	@source $(bank_DIR)/settings.sh && export INPUT=$(bank_FINAL_DIR)/$(bank_DESIGN).odb VIEW_MODE=$* \
	    VIEW_DIR=$(bank_VIEW_DIR) && \
	  { $(call layout,$(ROOT)/flow/bank/mode_sdc.tcl,$(bank_DIR)/logs/16_sdc_$*.log) || \
	    { tail -20 $(bank_DIR)/logs/16_sdc_$*.log; exit 1; }; }

$(bank_VIEW_DIR)/wdir_bank.shift.sdc: | $(bank_VIEW_DIR)/wdir_bank.func.sdc

# ==================================================================
# SRAM views for the power run
# ==================================================================

bank_POWER_DIR  := $(bank_DIR)/power
bank_POWER_LIBS := $(addprefix $(bank_POWER_DIR)/,$(notdir $(bank_MACRO_LIBS)))

$(bank_POWER_DIR)/%.lib: $(LIB_DIR)/%.lib $(ROOT)/flow/bank/macro_power.tcl
	@mkdir -p $(dir $@)
	@tclsh $(ROOT)/flow/bank/macro_power.tcl $< $@

.PHONY: macro-power-bank
macro-power-bank: $(bank_POWER_LIBS)

# Everything that the bank hands to the top and to sign-off
.PHONY: handoff-bank
handoff-bank: $(bank_GDS) views-bank macro-power-bank

.PHONY: clean-bank
clean-bank:
	rm -rf $(bank_DIR)/synth $(bank_DIR)/layout $(bank_FINAL_DIR) $(bank_POWER_DIR) $(bank_VIEW_DIR) $(bank_DIR)/stamps $(bank_DIR)/logs $(bank_EQ_DIR) $(bank_DIR)/settings.sh

.PHONY: equivalence-bank
equivalence-bank: $(bank_EQ_DIR)/report.json

# ==================================================================
# Floorplan and scan targets
# ==================================================================

# The starting utilization is judged on the floorplan, the rest on the
# placed bank.
.PHONY: check-bank
check-bank: $(bank_DIR)/layout/2_floorplan.odb $(bank_DIR)/layout/8_detail_place.odb
	@source $(bank_DIR)/settings.sh && \
	  for stage in floorplan:2_floorplan placed:8_detail_place; do \
	    export CHECK_STAGE=$${stage%%:*} CHECK_LAYOUT=$(bank_DIR)/layout/$${stage#*:}.odb; \
	    log=$(bank_DIR)/logs/check_$${stage%%:*}.log; \
	    $(call layout_check,$(ROOT)/scripts/check_floorplan.tcl,$$log) || { grep '^FAIL\|^check_floorplan' $$log; exit 1; }; \
	    grep '^utilization\|^scan chains\|^check_floorplan' $$log; \
	  done

# The check must fail on a layout that breaks every target
bank_BAD_CASE := $(ROOT)/tests/cases/check_floorplan/bad_bank.def

.PHONY: check-bank-bad
check-bank-bad: $(bank_DIR)/settings.sh
	@source $(bank_DIR)/settings.sh && export CHECK_STAGE=placed CHECK_LAYOUT=$(bank_BAD_CASE) && \
	  log=$(bank_DIR)/logs/check_bad.log && \
	  if $(call layout_check,$(ROOT)/scripts/check_floorplan.tcl,$$log); then \
	    echo "check_floorplan passed $(notdir $(bank_BAD_CASE))"; exit 1; fi; \
	  grep '^FAIL' $$log; \
	  for group in utilization macros keep-out taps pins layers scan; do \
	    grep -q "^FAIL $$group:" $$log || { echo "no $$group fault found in $(notdir $(bank_BAD_CASE))"; exit 1; }; \
	  done; \
	  echo "check_floorplan fails $(notdir $(bank_BAD_CASE)) on every target, as it must"
