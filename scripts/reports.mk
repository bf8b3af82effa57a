# ------------------------------------------------------------------
# reports.mk  Power, drop, cell and picture reports of a build
# ------------------------------------------------------------------

# Every target reads a finished build, the final layouts and the
# sign-off reports, and depends on no layout stage, so none of them
# rebuilds one. Each fails on a missing input. RUN_NAME names the run
# in the documents that they write.
RUN_NAME      ?= run 022
REPORTS_DIR   := $(BUILD)/reports
REPORT_THREADS := 4

bank_SIGNOFF_DIR  := $(BUILD)/signoff/wdir_bank
slice_SIGNOFF_DIR := $(BUILD)/signoff/wdir_slice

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
POWER_TABLE := $(ROOT)/doc/power_table.rst

.PHONY: power-table
power-table:
	@mkdir -p $(REPORTS_DIR)
	@tclsh $(ROOT)/scripts/power_table.tcl "$(RUN_NAME)" $(bank_SIGNOFF_DIR) $(slice_SIGNOFF_DIR) \
	    $(ROOT)/signoff/wdir_bank.limits.toml $(ROOT)/signoff/wdir_slice.limits.toml $(POWER_TABLE) \
	    > $(REPORTS_DIR)/power_table.log 2>&1; \
	  status=$$?; grep -v '^power_table: ' $(REPORTS_DIR)/power_table.log; \
	  $(call written,power_table,$(REPORTS_DIR)/power_table.log,$$status)
