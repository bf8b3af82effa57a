# ------------------------------------------------------------------
# eco.mk  Metal-only FREEZE ECO on the base's routed top
# ------------------------------------------------------------------

# Included by top.mk with ECO=1, where top_DIR is the ECO's folder and
# top_BASE_DIR the base top that the ECO starts from. The patched
# sources and their synthesis come from top.mk.

# ==================================================================
# ECO settings
# ==================================================================

# Start: the base top's final database, rebuilt by make
top_ECO_START     := $(top_BASE_DIR)/final/wdir_slice.odb
top_ECO_START_DEF := $(top_BASE_DIR)/final/wdir_slice.def

# The spares that take the new logic, and the nets that they join
top_ECO_MAP := $(ROOT)/eco/freeze/spares.map

# Layers that the ECO's routes may use. The rest keep their wires.
top_ECO_ROUTE_LAYERS := M2-M4

top_SETTINGS += ECO_START ECO_MAP ECO_ROUTE_LAYERS

# ==================================================================
# ECO stages
# ==================================================================

# The base top is built first, by its own rules.
.PHONY: eco-start
eco-start:
	@$(MAKE) --no-print-directory ECO= final-top

$(top_ECO_START) $(top_ECO_START_DEF): eco-start

# Spares: reconnect the chosen spares and the pins that move to them
$(top_DIR)/stamps/eco_1_spares.sum: FORCE $(top_DIR)/settings.sh | $(top_ECO_START)
	$(call stamp,$@,$(top_ECO_START) $(top_ECO_MAP) $(ROOT)/flow/eco/spares.tcl $(ROOT)/flow/common/flow.tcl $(LAYOUT_HOOKS) $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/flow/eco/spares.tcl $(ROOT)/flow/common/flow.tcl)

$(top_DIR)/layout/eco_1_spares.odb: $(top_DIR)/stamps/eco_1_spares.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "eco: eco_1_spares"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_ECO_START) && start=$$(date +%s) && \
	  { $(call layout,$(ROOT)/flow/eco/spares.tcl,$(top_DIR)/logs/eco_1_spares.log) || \
	    { tail -20 $(top_DIR)/logs/eco_1_spares.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" >> $(top_DIR)/layout/eco_1_spares.figures

# Incremental route of the touched nets, every other wire held
$(top_DIR)/stamps/eco_2_route.sum: FORCE $(top_DIR)/settings.sh | $(top_DIR)/layout/eco_1_spares.odb
	$(call stamp,$@,$(top_DIR)/layout/eco_1_spares.odb $(ROOT)/flow/eco/route.tcl $(ROOT)/flow/common/flow.tcl $(LAYOUT_HOOKS) $(top_SDC),$(top_DIR)/settings.sh,$(ROOT)/flow/eco/route.tcl $(ROOT)/flow/common/flow.tcl)

$(top_DIR)/layout/eco_2_route.odb: $(top_DIR)/stamps/eco_2_route.sum
	@mkdir -p $(dir $@) $(top_DIR)/logs
	@echo "eco: eco_2_route"
	@source $(top_DIR)/settings.sh && export INPUT=$(top_DIR)/layout/eco_1_spares.odb && start=$$(date +%s) && \
	  { $(call layout,$(ROOT)/flow/eco/route.tcl,$(top_DIR)/logs/eco_2_route.log) || \
	    { tail -20 $(top_DIR)/logs/eco_2_route.log; exit 1; }; } && \
	  echo "seconds      $$(( $$(date +%s) - start ))" >> $(top_DIR)/layout/eco_2_route.figures

# The chain trace and the final files, by the top's own finish stage,
# so that the views, the GDS and the checks read the ECO's final
# database as they read the base's. Its filler placement finds no room
# left and adds nothing.
$(eval $(call layout_stage,top,11_finish,$(top_DIR)/layout/eco_2_route.odb,finish))

.PHONY: eco-spares eco-route
eco-spares: $(top_DIR)/layout/eco_1_spares.odb
eco-route:  $(top_DIR)/layout/eco_2_route.odb

# ==================================================================
# Start check
# ==================================================================

# The ECO starts from the base's layouts: the rebuilt top's and the
# bank's final DEFs must equal those signed off, whose sums stand in
# eco/freeze/start.sha256.
eco_START_SUMS := $(ROOT)/eco/freeze/start.sha256

# $(call start_compare,FILES)
define start_compare
failed=0; \
for file in $(1); do \
  name=$$(basename $$file); \
  want=$$(awk -v name=$$name '$$2 == name { print $$1 }' $(eco_START_SUMS)); \
  have=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
  if [ -z "$$want" ] || [ "$$have" != "$$want" ]; then \
    echo "eco_start: $$name is $${have:-missing}, the signed-off one is $${want:-not listed}"; failed=1; \
  else echo "eco_start: $$name equals the signed-off one ($${want:0:16})"; fi; \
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

# The patched sources and their synthesis belong to the ECO's final
# files: the sign-off reads its bench, model and reference netlist there.
final-top: $(top_DIR)/synth/wdir_slice.v
