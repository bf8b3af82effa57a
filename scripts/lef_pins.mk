# ------------------------------------------------------------------
# lef_pins.mk  Pins and outlines against release 1.3
# ------------------------------------------------------------------

# ==================================================================
# Pins and outlines against release 1.3
# ==================================================================

# Each level's abstract of the build being made is compared with the
# table of release 1.3's, which must hold exactly the same outline and
# every pin on the same layer at the same place. The LEF files are not
# prerequisites, so that nothing is laid out again here. A missing LEF
# fails the compare.
LEF_PINS           := python3 $(ROOT)/scripts/lef_pins.py
LEF_PINS_REFERENCE := $(ROOT)/eco/release_1_3
LEF_PINS_DIR       := $(BUILD)/lef_pins

# $(call lef_pins_compare,DESIGN,LEF,LOG): the differences, then the verdict
define lef_pins_compare
$(LEF_PINS) compare $(LEF_PINS_REFERENCE)/$(1).pins $(2) > $(3) 2>&1; status=$$?; \
grep -v '^lef_pins: ' $(3); ( $(call verdict,lef_pins,$(3),$$status) )
endef

.PHONY: lef-pins lef-pins-bad
lef-pins:
	@mkdir -p $(LEF_PINS_DIR)
	@failed=0; \
	$(call lef_pins_compare,$(bank_DESIGN),$(bank_VIEW_LEF),$(LEF_PINS_DIR)/$(bank_DESIGN)$(GRADE_SUFFIX).log) || failed=1; \
	$(call lef_pins_compare,$(top_DESIGN),$(top_HANDOFF_LEF),$(LEF_PINS_DIR)/$(top_DESIGN)$(GRADE_SUFFIX).log) || failed=1; \
	[ $$failed -eq 0 ]

# The bank's table is written back as a LEF, which must match, and
# again with four faults: one pin up one M6 track, one moved from M4
# to M6 in place, one left out and the outline one row taller. Each
# fault must be found, and nothing else. A LEF cut short inside a
# port, one without pins and a missing one must fail as well.
LEF_PINS_CASES := $(CHECK_CASES)/lef_pins
LEF_PINS_BAD   := $(LEF_PINS_DIR)/bad

lef-pins-bad:
	@rm -rf $(LEF_PINS_BAD) && mkdir -p $(LEF_PINS_BAD)
	@python3 $(LEF_PINS_CASES)/bank_faults.py $(LEF_PINS_REFERENCE)/$(bank_DESIGN).pins $(LEF_PINS_BAD)
	@$(call lef_pins_compare,$(bank_DESIGN),$(LEF_PINS_BAD)/clean.lef,$(LEF_PINS_BAD)/clean.log)
	@$(LEF_PINS) compare $(LEF_PINS_REFERENCE)/$(bank_DESIGN).pins $(LEF_PINS_BAD)/faults.lef \
	    > $(LEF_PINS_BAD)/faults.log 2>&1; \
	  status=$$?; grep -v '^lef_pins: ' $(LEF_PINS_BAD)/faults.log; \
	  $(call must_fail,lef_pins,$(LEF_PINS_BAD)/faults.log,$$status,\
	    "^shape moved: ack_data\[0\] M6 by +0 +0.064" "^layer changed: ack_data\[11\] M4 -> M6" \
	    "^pin missing: test_mode" "^outline changed: SIZE 158.976 BY 140.4 -> 158.976 BY 140.67" \
	    "^lef_pins: FAIL$(comma) 4 differences")
	@$(LEF_PINS) compare $(LEF_PINS_REFERENCE)/$(bank_DESIGN).pins $(LEF_PINS_CASES)/truncated.lef \
	    > $(LEF_PINS_BAD)/truncated.log 2>&1; \
	  status=$$?; $(call must_fail,lef_pins,$(LEF_PINS_BAD)/truncated.log,$$status,"ends inside PORT of PIN ack_data\[10\]")
	@$(LEF_PINS) compare $(LEF_PINS_REFERENCE)/$(bank_DESIGN).pins $(LEF_PINS_CASES)/no_pins.lef \
	    > $(LEF_PINS_BAD)/no_pins.log 2>&1; \
	  status=$$?; $(call must_fail,lef_pins,$(LEF_PINS_BAD)/no_pins.log,$$status,"no pins in")
	@$(LEF_PINS) compare $(LEF_PINS_REFERENCE)/$(bank_DESIGN).pins $(LEF_PINS_BAD)/absent.lef \
	    > $(LEF_PINS_BAD)/absent.log 2>&1; \
	  status=$$?; $(call must_fail,lef_pins,$(LEF_PINS_BAD)/absent.log,$$status,"cannot read .*absent.lef")
