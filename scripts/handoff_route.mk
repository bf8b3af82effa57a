# ------------------------------------------------------------------
# handoff_route.mk  Mesh wires routed across the slice abstract
# ------------------------------------------------------------------

# ==================================================================
# Mesh wires across the abstract
# ==================================================================

# The slice's abstract is placed as a fixed macro in a scratch chip
# with one net on each reserved M7 track, from beyond its south edge
# to beyond its north edge. The router must take every net straight
# across on its own track and end without violations.
HANDOFF_ROUTE_DIR := $(CHECKS_DIR)/handoff_route

handoff-route handoff-route-bad: private THREADS := 4

# $(call handoff_route_run,LEF,FOLDER)
define handoff_route_run
mkdir -p $(2) && ROUTE_LEF=$(1) ROUTE_OUT=$(2) TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
  DESIGN=$(top_DESIGN) MESH_LAYER=$(top_MESH_LAYER) MESH_TRACK_STRIDE=$(top_MESH_TRACK_STRIDE) \
  $(call layout_check,$(ROOT)/scripts/handoff_route.tcl,$(2)/route.log); status=$$?
endef

.PHONY: handoff-route handoff-route-bad
handoff-route: $(top_HANDOFF_LEF) $(TECH_LEF)
	@$(call handoff_route_run,$(top_HANDOFF_LEF),$(HANDOFF_ROUTE_DIR)); \
	  grep -h '^handoff_route: ' $(HANDOFF_ROUTE_DIR)/route.log || tail -8 $(HANDOFF_ROUTE_DIR)/route.log; \
	  [ $$status -eq 0 ] && grep -q '^handoff_route: PASS' $(HANDOFF_ROUTE_DIR)/route.log

# The copy joins the M7 strips on either side of one reserved track,
# which closes it. The strip is counted from the west edge, so strip
# 900 and the next close the track at x = 0.016 + 900 x 0.192 um.
HANDOFF_ROUTE_BAD   := $(HANDOFF_ROUTE_DIR)/bad
HANDOFF_ROUTE_STRIP := 900

handoff-route-bad: $(top_HANDOFF_LEF) $(TECH_LEF)
	@mkdir -p $(HANDOFF_ROUTE_BAD)
	@awk -v layer=$(top_MESH_LAYER) -v strip=$(HANDOFF_ROUTE_STRIP) ' \
	  /^    LAYER / { inside = index($$0, "    LAYER " layer " DESIGNRULEWIDTH") == 1; count = 0 } \
	  inside && $$1 == "RECT" { \
	    count++; \
	    if (count == strip) { left = $$2; next } \
	    if (count == strip + 1) { $$2 = left; print "     " $$0; next } \
	  } \
	  { print }' $(top_HANDOFF_LEF) > $(HANDOFF_ROUTE_BAD)/$(top_DESIGN).lef
	@! cmp -s $(top_HANDOFF_LEF) $(HANDOFF_ROUTE_BAD)/$(top_DESIGN).lef || \
	  { echo "handoff_route: no $(top_MESH_LAYER) strips to join in $(notdir $(top_HANDOFF_LEF))"; exit 1; }
	@$(call handoff_route_run,$(HANDOFF_ROUTE_BAD)/$(top_DESIGN).lef,$(HANDOFF_ROUTE_BAD)); \
	  $(call must_fail,handoff_route,$(HANDOFF_ROUTE_BAD)/route.log,$$status,\
	    "1 reserved tracks closed in the abstract$(comma) at x = 172.816 um" "router violations")
