# ------------------------------------------------------------------
# Makefile  Implementation flow of the slice and its bank
# ------------------------------------------------------------------

SHELL   := bash
ROOT    := $(CURDIR)
BUILD   := $(ROOT)/build
THREADS ?= 8

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# ==================================================================
# Platform
# ==================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VTS       := L R SL
cell_libs  = $(foreach vt,$(VTS),\
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(strip $(call cell_libs,SS))
FAST_LIBS := $(strip $(call cell_libs,FF))
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SITE      := asap7sc7p5t

# Flops without a scan twin (DFFHQx4, DFFLQx4 with Q, the one with
# set and reset), the scan flops themselves, which the flow puts in,
# and the platform's small cells that crowd the lower metal.
SCANLESS_FLOPS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
SYNTH_DONT_USE := $(SCANLESS_FLOPS) SDF* *x1p*_ASAP7* *xp*_ASAP7*
PNR_DONT_USE   := $(SCANLESS_FLOPS) *x1p*_ASAP7* *xp*_ASAP7*

SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk

# Grades and the derivative: GRADE empty builds the specification's
# 900 MHz grade (release 1.3), GRADE=1g the 1 GHz grade (release 1.4),
# and GRADE=8w the 8-way derivative at 900 MHz (release 1.5, levels
# wdir_bank_8w and wdir_slice_8w), each in folders and sign-off
# configurations of their own. The constraints read the speed grade
# from WDIR_GRADE, which every tool of the flow inherits: 1g for the
# 1 GHz grade, 900m for the others.
GRADE ?=
ifneq ($(filter-out 1g 8w,$(GRADE))$(word 2,$(GRADE)),)
$(error GRADE is empty for 900 MHz, 1g for 1 GHz or 8w for the 8-way derivative, not '$(GRADE)')
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
FAST_GRADE   := $(filter 1g,$(GRADE))
DERIVATIVE   := $(filter 8w,$(GRADE))
ifeq ($(origin WDIR_GRADE),command line)
$(error WDIR_GRADE follows GRADE; give GRADE, or TIME_GRADE to time a build at another grade)
endif
export WDIR_GRADE := $(if $(FAST_GRADE),1g,900m)

# TIME_GRADE=1g times a finished build of the 900 MHz grade by the
# 1 GHz constraints, in flat-timing and path-classes alone (Plan,
# section 15.2). Nothing is laid out by it.
TIME_GRADE     ?=
TIME_GRADE_ENV := $(if $(TIME_GRADE),WDIR_GRADE=$(TIME_GRADE))
CORE_PERIOD_NS := $(if $(FAST_GRADE),1.0,1.111)

# The RTL, reference model and testbench are read from a patched copy
# in the top's folder: release 1.2's retry counters, release 1.3's
# FREEZE bit and the flips kept through the bypass (eco/inject), all
# synthesized into every grade's layout, and for the 8-way derivative
# its own patch of the associativity. Release 1.3 added FREEZE by a
# metal-only ECO on its routed top; that ECO's flow stays in
# eco/freeze and runs at commit 14d2869 (make ECO=1).
ifneq ($(ECO),)
$(error ECO=1 is release 1.3's metal-only ECO, which runs at commit 14d2869; every grade now lays FREEZE out in its base)
endif
BASE_PATCHES   := eco/retry/rtl.patch eco/retry/bench.patch eco/freeze/rtl.patch eco/freeze/bench.patch \
                  eco/inject/rtl.patch eco/inject/bench.patch
DERIVATIVE_PATCHES := derivative/ways8.patch
SOURCE_PATCHES := $(BASE_PATCHES) $(if $(DERIVATIVE),$(DERIVATIVE_PATCHES))
bank_CONFIG    := wdir_bank$(GRADE_SUFFIX)
slice_CONFIG   := wdir_slice$(GRADE_SUFFIX)
SOURCE_ROOT    := $(BUILD)/$(slice_CONFIG)/src

# ==================================================================
# Content stamps
# ==================================================================

# A stage is redone when the content of its inputs or the values of
# its settings change, not their dates. $(call stamp,FILE,INPUTS,
# SETTINGS_FILE,SCRIPTS) writes FILE with the inputs' sums and the
# settings that the scripts name, and touches it only on a change.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(ROOT)/|  |'; \
	   source $(3); \
	   for name in $$(grep -ho 'setting [A-Z_]*' $(4) /dev/null | sort -u | cut -d' ' -f2); do \
	     echo "$$name=$${!name}"; \
	   done; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

# $(call settings_file,FILE,LEVEL,NAMES): each setting as a shell
# assignment, from LEVEL_NAME where the level sets one, else from NAME;
# the file is rewritten only when a value changes.
define settings_file
	@mkdir -p $(dir $(1))
	@{ $(foreach name,$(3),printf "export %s=%q\n" $(name) "$(strip $(if $(filter undefined,$(origin $(2)_$(name))),$($(name)),$($(2)_$(name))))";) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ==================================================================
# Layout stages
# ==================================================================

# $(call layout_stage,LEVEL,STAGE,INPUT,SCRIPT[,SOURCED[,MORE]]): the
# rule of one stage, which runs flow/LEVEL/SCRIPT.tcl on INPUT and
# writes STAGE.odb, .def and .figures in the level's layout folder.
# SOURCED names further scripts of flow/common that the stage reads,
# and MORE further files, by their full paths, that it reads.
define layout_stage
$$($(1)_DIR)/stamps/$(2).sum: FORCE $$($(1)_DIR)/settings.sh | $(3) $(6)
	$$(call stamp,$$@,$(3) $$(ROOT)/flow/$(1)/$(4).tcl $$(ROOT)/flow/common/flow.tcl $(addprefix $$(ROOT)/flow/common/,$(5)) $(6) $$(LAYOUT_HOOKS) $$($(1)_SDC),$$($(1)_DIR)/settings.sh,$$(ROOT)/flow/$(1)/$(4).tcl $$(ROOT)/flow/common/flow.tcl $(addprefix $$(ROOT)/flow/common/,$(5)) $(filter %.tcl,$(6)))

$$($(1)_DIR)/layout/$(2).odb: $$($(1)_DIR)/stamps/$(2).sum
	@mkdir -p $$(dir $$@) $$($(1)_DIR)/logs
	@echo "$(1): $(2)"
	@source $$($(1)_DIR)/settings.sh && export INPUT=$(3) && start=$$$$(date +%s) && \
	  { $$(call layout,$$(ROOT)/flow/$(1)/$(4).tcl,$$($(1)_DIR)/logs/$(2).log) || \
	    { tail -20 $$($(1)_DIR)/logs/$(2).log; exit 1; }; } && \
	  echo "seconds      $$$$(( $$$$(date +%s) - start ))" >> $$($(1)_DIR)/layout/$(2).figures
endef

include flow/bank.mk
include flow/top.mk
include scripts/checks.mk
include scripts/crossing_detours.mk
include scripts/reports.mk
include flow/handoff.mk
include scripts/handoff_check.mk
include scripts/handoff_arcs.mk
include scripts/handoff_route.mk
include scripts/lef_pins.mk

# ==================================================================
# Protocol models
# ==================================================================

.PHONY: model
model:
	$(MAKE) -C model model

# ==================================================================
# Sign-off command
# ==================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4

# Function checks that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function-bank function-slice
function-bank:
	@$(MAKE) --no-print-directory sources
	$(SIGNOFF) run signoff/$(bank_CONFIG).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(bank_CONFIG).function

function-slice:
	@$(MAKE) --no-print-directory sources
	$(SIGNOFF) run signoff/$(slice_CONFIG).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(slice_CONFIG).function

# The locked testbench on the level's sources alone
.PHONY: bench-slice
bench-slice:
	@$(MAKE) --no-print-directory function-slice FUNCTION_CHECKS=lock,design,bench

# Constraints and taps of each level on its placed layout
.PHONY: early-bank early-slice
early-bank: $(bank_DIR)/layout/8_detail_place.odb $(bank_POWER_LIBS)
	$(SIGNOFF) run signoff/$(bank_CONFIG).toml --early $(bank_DIR)/layout/8_detail_place.def -j $(SIGNOFF_JOBS)

early-slice: $(top_DIR)/layout/7_detail_place.odb $(top_POWER_DIR)/$(top_QUEUE_CELL).lib
	$(SIGNOFF) run signoff/$(slice_CONFIG).toml --early $(top_DIR)/layout/7_detail_place.def -j $(SIGNOFF_JOBS)

# The top's bad floorplan case is read with the bank's abstract
checks-bad: $(bank_VIEW_LEF)

# ==================================================================
# Hand-off views
# ==================================================================

# Both levels' views, one folder a level under build/handoff, with the
# peak power table and the drop maps at 1.25 times the peak. Those two
# read the sign-off power reports, so they follow make signoff.
HANDOFF_REPORTS := doc/power_table$(GRADE_SUFFIX).rst doc/ir_drop_table$(GRADE_SUFFIX).rst \
                   $(foreach rail,vdd vss,doc/images/ir$(GRADE_SUFFIX)_$(rail).png)

.PHONY: handoff
handoff: views-top handoff-views-bank
	@$(MAKE) --no-print-directory power-table ir-maps
	@cp $(addprefix $(ROOT)/,$(HANDOFF_REPORTS)) $(top_HANDOFF_DIR)/
	@echo "handoff: power table and drop maps copied to $(top_HANDOFF_DIR)"

# ==================================================================
# Landing checks
# ==================================================================

# Three lanes run side by side, each step after the one before it, and
# every step runs even after one fails. The verdicts are printed in
# the lanes' order, and the last line counts them. A step marked 1g:
# runs on the 1 GHz grade, one marked 8w: on the 8-way derivative.
CI_LANE_SOURCES ?= function-slice
CI_LANE_LAYOUT  ?= function-bank place-bank check-bank check-bank-bad equivalence-bank \
                   early-bank detail-place-top early-slice checks-bad
CI_LANE_GRADE   ?= 1g:bench-slice 1g:place-bank 1g:early-bank \
                   8w:bench-slice 8w:place-bank 8w:equivalence-bank 8w:early-bank 8w:detail-place-top 8w:early-slice

# The sign-off command runs eight of its jobs at a time in CI.
CI_SIGNOFF_JOBS ?= 8

.PHONY: ci
# The 900 MHz grade's patched sources, which two lanes read, are
# written before the lanes start.
ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory sources > $(BUILD)/ci/sources.log 2>&1 || { cat $(BUILD)/ci/sources.log; exit 1; }
	@for lane in "$(CI_LANE_SOURCES)" "$(CI_LANE_LAYOUT)" "$(CI_LANE_GRADE)"; do \
	  ( for step in $$lane; do \
	      start=$$(date +%s); \
	      case $$step in 1g:*|8w:*) grade=GRADE=$${step%%:*};; *) grade=GRADE=;; esac; \
	      if $(MAKE) --no-print-directory $$grade $${step#*:} SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > $(BUILD)/ci/$$step.log 2>&1; then \
	        verdict=PASS; else verdict=FAIL; fi; \
	      echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)" > $(BUILD)/ci/$$step.verdict; \
	    done ) & \
	done; wait
	@passed=0; failed=0; failures=""; \
	for step in $(CI_LANE_SOURCES) $(CI_LANE_LAYOUT) $(CI_LANE_GRADE); do \
	  if [ -f $(BUILD)/ci/$$step.verdict ]; then cat $(BUILD)/ci/$$step.verdict; \
	  else echo "FAIL $$step (no verdict)"; fi; \
	  grep -h '^SIGNOFF \|^PASS  \|^FAIL  \|^ERROR \|FIGURE\|^check_floorplan\|Verdict' $(BUILD)/ci/$$step.log | sed 's/^/    /' | tail -30; \
	  if grep -q '^PASS' $(BUILD)/ci/$$step.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; tail -15 $(BUILD)/ci/$$step.log | sed 's/^/    | /'; fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==================================================================
# Sign-off of every level
# ==================================================================

# Each grade builds both levels to GDS and judges the bank before the
# top that reads its views. One whole sign-off runs at a time. The
# 900 MHz and 1 GHz grades keep release 1.3's pins (lef-pins); the
# 8-way derivative's pins are its own.
SIGNOFF_STEPS_GRADE := handoff-bank signoff-bank final-top signoff-slice checks \
                       handoff handoff-check handoff-arcs handoff-route lef-pins reports
SIGNOFF_STEPS_8W    := $(filter-out lef-pins,$(SIGNOFF_STEPS_GRADE))
SIGNOFF_STEPS ?= $(if $(DERIVATIVE),$(SIGNOFF_STEPS_8W),$(SIGNOFF_STEPS_GRADE))

# SIGNOFF_FLAGS=--release applies the release bars, under which no
# item may stand open.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-slice
signoff-bank:
	flock /tmp/wdir-signoff.lock $(SIGNOFF) run signoff/$(bank_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-slice: $(SOURCE_ROOT)/design.json $(top_DIR)/synth/wdir_slice.v
	flock /tmp/wdir-signoff.lock $(SIGNOFF) run signoff/$(slice_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	@mkdir -p $(BUILD)/signoff-steps$(GRADE_SUFFIX)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff-steps$(GRADE_SUFFIX)/$$step.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  grep -h '^SIGNOFF \|^PASS  \|^FAIL  \|^ERROR \|^OPEN \|verdict\|: PASS\|: FAIL' $(BUILD)/signoff-steps$(GRADE_SUFFIX)/$$step.log | sed 's/^/    /' | tail -40; \
	done; [ $$failed -eq 0 ]
