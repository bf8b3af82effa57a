# ----------------------------------------------------------------------
# Makefile  Protocol model checks with rumur
# ----------------------------------------------------------------------

RUMUR      := rumur
CC         := gcc
CFLAGS     := -std=c11 -O2 -mcx16
THREADS    := 4
TIME_LIMIT := 300
BUILD      := $(abspath $(CURDIR)/../build/model)

set = -e 's/^\(  $(1) *: *\)[a-z]*;/\1$(2);/'

# ======================================================================
# Runs that must pass
# ======================================================================

CHECKS := messages pipeline-traffic pipeline-errors

messages.source                 := messages.m
messages.deadlock               := stuck

pipeline-traffic.source         := pipeline.m

pipeline-errors.source          := pipeline.m
pipeline-errors.edit            := $(call set,INJECT_ERRORS,true)

# ======================================================================
# Runs that must fail on the named check
# ======================================================================

SWITCHES := messages-eviction-rule messages-snoop-rule \
            messages-home-snoop-rule messages-victim-table \
            pipeline-set-bypass pipeline-replay-any-way \
            pipeline-replay-bypass pipeline-response-ahead \
            pipeline-snoop-ahead

messages-eviction-rule.source   := messages.m
messages-eviction-rule.deadlock := stuck
messages-eviction-rule.edit     := $(call set,EVICTION_RULE,false)
messages-eviction-rule.expect   := invariant "sharers tracked" failed

messages-snoop-rule.source      := messages.m
messages-snoop-rule.deadlock    := stuck
messages-snoop-rule.edit        := $(call set,SNOOP_RULE,false)
messages-snoop-rule.expect      := invariant "sharers tracked" failed

messages-home-snoop-rule.source   := messages.m
messages-home-snoop-rule.deadlock := stuck
messages-home-snoop-rule.edit     := $(call set,HOME_SNOOP_RULE,false)
messages-home-snoop-rule.expect   := invariant "sharers tracked" failed

messages-victim-table.source    := messages.m
messages-victim-table.deadlock  := stuck
messages-victim-table.edit      := $(call set,VICTIM_TABLE,false)
messages-victim-table.expect    := invariant "one writer" failed

pipeline-set-bypass.source      := pipeline.m
pipeline-set-bypass.edit        := $(call set,SET_BYPASS,false)
pipeline-set-bypass.expect      := decision on a stale or corrupted set

pipeline-replay-any-way.source  := pipeline.m
pipeline-replay-any-way.edit    := $(call set,INJECT_ERRORS,true) \
                                   $(call set,REPLAY_ANY_WAY,false)
pipeline-replay-any-way.expect  := decision on a stale or corrupted set

pipeline-replay-bypass.source   := pipeline.m
pipeline-replay-bypass.edit     := $(call set,INJECT_ERRORS,true) \
                                   $(call set,REPLAY_BYPASS,false)
pipeline-replay-bypass.expect   := replay bound exceeded

pipeline-response-ahead.source  := pipeline.m
pipeline-response-ahead.edit    := $(call set,RESPONSE_AHEAD,false)
pipeline-response-ahead.expect  := response buffer overflow

pipeline-snoop-ahead.source     := pipeline.m
pipeline-snoop-ahead.edit       := $(call set,SNOOP_AHEAD,false)
pipeline-snoop-ahead.expect     := snoop buffer overflow

# Switched runs print plain traces that repeat from run to run, so they
# take one thread and no symmetry reduction.
$(foreach run,$(SWITCHES),$(eval $(run).symmetry := --symmetry-reduction off))
$(foreach run,$(SWITCHES),$(eval $(run).threads := 1))

# ======================================================================
# Targets
# ======================================================================

.PHONY: model model-checks model-switches clean

model: install model-checks model-switches

# The model checker comes from Debian's rumur package
.PHONY: install
install:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-checks: $(CHECKS:%=check-%)

model-switches: $(SWITCHES:%=switch-%)

.SECONDARY:
.SECONDEXPANSION:

$(BUILD)/%.m: $$($$*.source) Makefile
	mkdir -p $(BUILD)
	sed -e '' $($*.edit) $< > $@
	if [ -n "$($*.edit)" ] && cmp -s $< $@; then echo "$*: switch not applied"; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(or $($*.threads),$(THREADS)) \
	  --deadlock-detection $(or $($*.deadlock),off) \
	  $($*.symmetry) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

check-%: $(BUILD)/%.verifier
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | sed 's/^\s*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: pass"

switch-%: $(BUILD)/%.verifier
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | sed 's/^\s*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: FAIL, no error found"; exit 1; fi; \
	if ! grep -qF '$($*.expect)' $(BUILD)/$*.log; then \
	  echo '$*: FAIL, expected $($*.expect)'; exit 1; fi; \
	echo '$*: pass, fails on $($*.expect)'

clean:
	rm -rf $(BUILD)
