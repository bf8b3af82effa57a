# ------------------------------------------------------------------
# eco.mk  Retry-counter ECO on the released routed top
# ------------------------------------------------------------------

# Included by top.mk with ECO=1, where top_DIR is the ECO's folder and
# top_RELEASE_DIR the released top that the ECO starts from.

# ==================================================================
# Patched sources
# ==================================================================

# The release's RTL, reference model and testbench stay as they are.
# The ECO's change to them is a patch on a copy, applied in this order.
eco_PATCHES := $(ROOT)/eco/rtl.patch $(ROOT)/eco/bench.patch
eco_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) design.json
eco_SRC     := $(top_DIR)/src

$(top_DIR)/stamps/0_sources.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(eco_PATCHES) $(addprefix $(ROOT)/,$(eco_SOURCES)) | sed 's|  $(ROOT)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: 0_sources.sum"; fi

# Paths in the copy's design.json count from the project's root, as
# the sign-off configuration of the ECO level reads it there. The own
# checks read the bench's runs from design.patched.json, whose paths
# count from the copy.
$(eco_SRC)/design.json: $(top_DIR)/stamps/0_sources.sum
	@echo "eco: patched sources"
	@rm -rf $(eco_SRC) && mkdir -p $(eco_SRC)
	@cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(eco_SRC)/
	@cp $(ROOT)/design.json $(eco_SRC)/design.json
	@for patch in $(eco_PATCHES); do \
	  patch -s -p1 -d $(eco_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cp $(eco_SRC)/design.json $(eco_SRC)/design.patched.json
	@prefix=$(patsubst $(ROOT)/%,%,$(eco_SRC)) && \
	  jq --arg p "$$prefix/" '(.files, .bench.files) |= map(if test("^(rtl|model|tb)/") then $$p + . else . end) | .model = $$p + .model' \
	    $(eco_SRC)/design.json > $(eco_SRC)/design.json.new && mv $(eco_SRC)/design.json.new $(eco_SRC)/design.json

.PHONY: eco-sources
eco-sources: $(eco_SRC)/design.json

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

# The same script and settings as the released top, on the copy. Its
# netlist is the source of the new cones and the sign-off's reference
# for equivalence.
$(top_DIR)/stamps/1_synth.sum: FORCE $(top_DIR)/settings.sh $(top_BOX) $(top_BANK_SLOW_LIB) $(eco_SRC)/design.json
	$(call stamp,$@,$(addprefix $(eco_SRC)/,$(TOP_SOURCES)) $(top_BOX) $(top_BANK_SLOW_LIB) $(ROOT)/tools/synth.tcl $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/tools/synth.tcl)

$(top_DIR)/synth/wdir_slice.v: $(top_DIR)/stamps/1_synth.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "eco: 1_synth"
	@source $(top_DIR)/settings.sh && start=$$(date +%s) && \
	  { $(call synthesize,$(top_DIR)/logs/1_synth.log) || { tail -20 $(top_DIR)/logs/1_synth.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" > $(top_DIR)/synth/figures

# ==================================================================
# ECO settings
# ==================================================================

# Start: the released top's final database, rebuilt by make
top_ECO_START     := $(top_RELEASE_DIR)/final/wdir_slice.odb
top_ECO_START_DEF := $(top_RELEASE_DIR)/final/wdir_slice.def
top_ECO_NETLIST   := $(top_DIR)/synth/wdir_slice.v

# Registers whose next state the change alters. Their old cones are
# cut and swept, and the patched netlist's cones take their place.
# Registers that the patched netlist adds are found by name.
top_ECO_REGISTERS := u_regs.access_rdata* u_regs.access_bad_address*

# Cone cells go in beside the pins that they connect to, and are
# legalized with every start cell locked.
top_ECO_CONES  := $(top_DIR)/layout/eco_cones.tcl
top_ECO_SCRIPT := $(ROOT)/flow/eco/cones.py

# New registers hang on leaves of the free tree of their clock, the
# nearest leaf that has taken fewer than ECO_LEAF_SINKS of them
top_ECO_CLOCK      := clk
top_ECO_LEAF_SINKS := 3

# Hold margin of the ECO's repair in ps. On a new port register the
# global routes read hold 10 ps better than the routed wires did, so the
# ECO repairs to more than the top flow's 15 ps.
top_ECO_HOLD_MARGIN := 25

top_SETTINGS += ECO_START ECO_NETLIST ECO_REGISTERS ECO_CONES ECO_CLOCK ECO_LEAF_SINKS ECO_HOLD_MARGIN

# ==================================================================
# ECO stages
# ==================================================================

# The released top is built first, by the release's own rules.
.PHONY: eco-start
eco-start:
	@$(MAKE) --no-print-directory ECO= final-top

$(top_ECO_START) $(top_ECO_START_DEF): eco-start

# The new cones as a list of cells, nets and pins, from the patched
# netlist and the Liberty pin directions
$(top_ECO_CONES): $(top_ECO_NETLIST) $(top_ECO_SCRIPT) $(top_DIR)/settings.sh | $(top_ECO_START)
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "eco: cones"
	@source $(top_DIR)/settings.sh && \
	  python3 $(top_ECO_SCRIPT) --netlist $(top_ECO_NETLIST) --release-netlist $(top_RELEASE_DIR)/synth/wdir_slice.v \
	    --top $(top_DESIGN) \
	    --liberty "$(SLOW_LIBS) $(top_BANK_SLOW_LIB) $(top_QUEUE_LIB)" \
	    --registers "$(top_ECO_REGISTERS)" --out $@ > $(top_DIR)/logs/eco_cones.log 2>&1 || \
	  { tail -20 $(top_DIR)/logs/eco_cones.log; exit 1; }
	@grep -h '^cones:' $(top_DIR)/logs/eco_cones.log

# Cells: cut, sweep, add, stitch, clock and place
$(top_DIR)/stamps/eco_1_cells.sum: FORCE $(top_DIR)/settings.sh | $(top_ECO_START) $(top_ECO_CONES)
	$(call stamp,$@,$(top_ECO_START) $(top_ECO_CONES) $(ROOT)/flow/eco/cells.tcl $(ROOT)/flow/common/flow.tcl $(LAYOUT_HOOKS) $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/flow/eco/cells.tcl $(ROOT)/flow/common/flow.tcl)

$(top_DIR)/layout/eco_1_cells.odb: $(top_DIR)/stamps/eco_1_cells.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "eco: eco_1_cells"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_ECO_START) && start=$$(date +%s) && \
	  { $(call layout,$(ROOT)/flow/eco/cells.tcl,$(top_DIR)/logs/eco_1_cells.log) || \
	    { tail -20 $(top_DIR)/logs/eco_1_cells.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" >> $(top_DIR)/layout/eco_1_cells.figures

# Incremental route and repair of what changed
$(top_DIR)/stamps/eco_2_route.sum: FORCE $(top_DIR)/settings.sh | $(top_DIR)/layout/eco_1_cells.odb
	$(call stamp,$@,$(top_DIR)/layout/eco_1_cells.odb $(ROOT)/flow/eco/route.tcl $(ROOT)/flow/common/flow.tcl $(LAYOUT_HOOKS) $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/flow/eco/route.tcl $(ROOT)/flow/common/flow.tcl)

$(top_DIR)/layout/eco_2_route.odb: $(top_DIR)/stamps/eco_2_route.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "eco: eco_2_route"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_DIR)/layout/eco_1_cells.odb && start=$$(date +%s) && \
	  { $(call layout,$(ROOT)/flow/eco/route.tcl,$(top_DIR)/logs/eco_2_route.log) || \
	    { tail -20 $(top_DIR)/logs/eco_2_route.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" >> $(top_DIR)/layout/eco_2_route.figures

# Fill, the chain trace and the final files, by the top's own finish
# stage, so that the views, the GDS and the checks read the ECO's
# final database as they read the released one
$(eval $(call layout_stage,top,11_finish,$(top_DIR)/layout/eco_2_route.odb,finish))

.PHONY: eco-cones eco-cells eco-route
eco-cones: $(top_ECO_CONES)
eco-cells: $(top_DIR)/layout/eco_1_cells.odb
eco-route: $(top_DIR)/layout/eco_2_route.odb

# ==================================================================
# Start check
# ==================================================================

# The ECO starts from the release's layouts: the rebuilt top's and the
# bank's final DEFs must equal the released ones, whose sums stand in
# eco/start.sha256.
eco_START_SUMS := $(ROOT)/eco/start.sha256

# $(call start_compare,FILES)
define start_compare
failed=0; \
for file in $(1); do \
  name=$$(basename $$file); \
  want=$$(awk -v name=$$name '$$2 == name { print $$1 }' $(eco_START_SUMS)); \
  have=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
  if [ -z "$$want" ] || [ "$$have" != "$$want" ]; then \
    echo "eco_start: $$name is $${have:-missing}, the release's is $${want:-not listed}"; failed=1; \
  else echo "eco_start: $$name equals the release's ($${want:0:16})"; fi; \
done; \
if [ $$failed -eq 0 ]; then echo "eco_start: PASS"; else echo "eco_start: FAIL"; exit 1; fi
endef

.PHONY: eco-start-check eco-start-check-bad
eco-start-check: eco-start
	@$(call start_compare,$(top_ECO_START_DEF) $(bank_DIR)/final/wdir_bank.def)

# A copy of the top's DEF with one placed cell shifted by one site
eco-start-check-bad: eco-start
	@mkdir -p $(CHECKS_DIR)/eco_start/bad
	@awk '!done && / PLACED \( / { sub(/PLACED \( [0-9]+/, "PLACED ( 54"); done = 1 } { print }' $(top_ECO_START_DEF) \
	  > $(CHECKS_DIR)/eco_start/bad/wdir_slice.def
	@( $(call start_compare,$(CHECKS_DIR)/eco_start/bad/wdir_slice.def) ) > $(CHECKS_DIR)/eco_start/bad.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/eco_start/bad.log; \
	if [ $$status -ne 0 ] && grep -q '^eco_start: FAIL' $(CHECKS_DIR)/eco_start/bad.log; then \
	  echo "eco_start_bad: PASS, the shifted cell is caught"; else echo "eco_start_bad: FAIL"; exit 1; fi

# ==================================================================
# Exceptions of the frozen check
# ==================================================================

# The [frozen] except list of the ECO's sign-off configuration: the new
# registers, which join the clock tree as sinks, and every cell removed
# from a changed cone, as the cells stage recorded them
.PHONY: eco-except
eco-except: $(top_DIR)/layout/eco_1_cells.odb
	@echo "# Generated by make ECO=1 eco-except from the cells stage's record"
	@echo "except = ["
	@awk '$$1 == "added" && $$2 !~ /^eco_/ { gsub(/\\/, "", $$2); printf "    \"%s\",\n", $$2 }' \
	  $(top_DIR)/layout/eco_1_cells.changes
	@awk '$$1 == "removed" { gsub(/\\/, "", $$2); printf "    \"%s\",\n", $$2 }' $(top_DIR)/layout/eco_1_cells.changes
	@echo "]"
