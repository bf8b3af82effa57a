# ------------------------------------------------------------------
# checks.mk  Own checks beside the sign-off command
# ------------------------------------------------------------------

CHECKS_DIR    := $(BUILD)/checks$(GRADE_SUFFIX)
CHECK_THREADS := 4

# Layouts that the checks read: each level's final database, and the
# bank's floorplan for its starting utilization. A check whose layout
# does not exist fails and says so. Pointed at an earlier stage, they
# check work in progress.
bank_CHECK_LAYOUT    ?= $(bank_DIR)/layout/14_final.odb
bank_CHECK_NETLIST   ?= $(bank_DIR)/final/wdir_bank.v
bank_CHECK_FLOORPLAN ?= $(bank_DIR)/layout/2_floorplan.odb
top_CHECK_LAYOUT     ?= $(top_DIR)/layout/11_finish.odb
top_CHECK_NETLIST    ?= $(top_DIR)/final/wdir_slice.v

# Chains of each level, as the interface specification counts them
bank_CHAIN_COUNT := $(bank_SCAN_CHAINS)
top_CHAIN_COUNT  := 20

CHECK_CASES := $(ROOT)/tests/cases

# ==================================================================
# Running and judging
# ==================================================================

# The simulator's command (simulate) and its netlist option
# (NETLIST_SIM) stand in tools/tools.mk.

# $(call verdict,NAME,LOG,STATUS): prints the check's verdict line;
# fails unless it reads PASS and the tool ended with status 0. A log
# without a verdict means that the check could not run.
define verdict
line=$$(grep -h '^$(1): ' $(2) | tail -1); \
if [ -z "$$line" ]; then echo "$(1): FAIL, no verdict in $(2)"; tail -8 $(2); exit 1; fi; \
echo "$$line"; [[ "$$line" == "$(1): PASS"* && $(3) -eq 0 ]]
endef

# $(call must_fail,NAME,LOG,STATUS,PATTERNS): a bad case must end in
# FAIL with a non-zero status, and its log must hold every pattern
define must_fail
if [ $(3) -eq 0 ] || ! grep -q '^$(1): FAIL' $(2); then \
  echo "$(1) did not fail on its bad case, see $(2)"; tail -8 $(2); exit 1; fi; \
for pattern in $(4); do \
  grep -q -- "$$pattern" $(2) || { echo "$(1): no '$$pattern' in $(2)"; exit 1; }; \
done; \
grep -h '^FAIL\|^ERROR\|^$(1): ' $(2); \
echo "$(1) fails its bad case, as it must"
endef

# ==================================================================
# Cell models
# ==================================================================

# The kit models the RVT cells only, and its empty models stand for the
# taps, fill and decaps. Each flavor gets a run-time copy under its own
# names. Flop and latch outputs get 50 ps, because a simulation without
# timing would otherwise let a flop behind a clock gate or clock buffer
# see its neighbour's new value at the same edge.
CELL_MODEL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS_DIR  := $(CHECKS_DIR)/cells
CHECK_CELLS      := $(foreach file,$(CELL_MODEL_FILES),$(foreach vt,R L SL,\
                      $(CHECK_CELLS_DIR)/$(basename $(notdir $(file)))_$(vt).v))

define cell_copy
$(CHECK_CELLS_DIR)/$(basename $(notdir $(1)))_$(2).v: $(1)
	@mkdir -p $$(dir $$@)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g' \
	     -e 's/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #0.05 (\2);/' $$< > $$@
endef
$(foreach file,$(CELL_MODEL_FILES),$(foreach vt,R L SL,$(eval $(call cell_copy,$(file),$(vt)))))

# The RTL takes only the clock gate from the cells
CHECK_GATE_MODEL := $(CHECK_CELLS_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101_R.v

BANK_MACRO_MODELS := $(ROOT)/models/fakeram_256x128.sv $(ROOT)/models/fakeram7_256x32.sv
TOP_MACRO_MODELS  := $(BANK_MACRO_MODELS) $(ROOT)/models/fakeregfile_64x64.sv

# ==================================================================
# Scan shift
# ==================================================================

# The chains are traced in the layout, the netlist of the same layout
# is simulated with scan_en and test_mode high, and a random pattern
# must leave every chain after exactly its traced length, inverted as
# the trace predicts.
SCAN_CHECK_DIR := $(CHECKS_DIR)/scan_shift
SCAN_BENCH     := $(ROOT)/scripts/scan_shift_tb.sv

# $(call scan_trace,SETTINGS,LAYOUT,FOLDER,CHAINS,BLOCK_TABLE)
define scan_trace
rm -rf $(3) && mkdir -p $(3) && \
source $(1) && export SCAN_LAYOUT=$(2) SCAN_OUT=$(3) SCAN_CHAIN_COUNT=$(4) SCAN_BLOCK_TABLE=$(5) && \
$(call layout_check,$(ROOT)/scripts/scan_shift.tcl,$(3)/trace.log); status=$$?; \
grep -h '^chain\|^FAIL' $(3)/trace.log; \
if [ $$status -ne 0 ]; then $(call verdict,scan_shift,$(3)/trace.log,$$status); fi
endef

.PHONY: scan-shift-bank scan-shift-top scan-shift-bad
scan-shift-bank: $(bank_DIR)/settings.sh $(CHECK_CELLS)
	@$(call scan_trace,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),$(SCAN_CHECK_DIR)/bank,$(bank_CHAIN_COUNT),)
	@$(call simulate,$(SCAN_CHECK_DIR)/bank,scan_shift_tb,$(NETLIST_SIM) +incdir+. -DSCAN_DUT=wdir_bank \
	    $(CHECK_CELLS) $(BANK_MACRO_MODELS) netlist.v $(SCAN_BENCH)); \
	  status=$$?; $(call verdict,scan_shift,$(SCAN_CHECK_DIR)/bank/sim.log,$$status)

# The top's chains pass through the banks, whose own chains the bank's
# trace gives.
scan-shift-top: scan-shift-bank $(top_DIR)/settings.sh
	@$(call scan_trace,$(top_DIR)/settings.sh,$(top_CHECK_LAYOUT),$(SCAN_CHECK_DIR)/top,$(top_CHAIN_COUNT),$(SCAN_CHECK_DIR)/bank/chains.txt)
	@$(call simulate,$(SCAN_CHECK_DIR)/top,scan_shift_tb,$(NETLIST_SIM) +incdir+. -DSCAN_DUT=wdir_slice -DSCAN_RING_CLOCK \
	    $(CHECK_CELLS) $(TOP_MACRO_MODELS) ../bank/netlist.v netlist.v $(SCAN_BENCH)); \
	  status=$$?; $(call verdict,scan_shift,$(SCAN_CHECK_DIR)/top/sim.log,$$status)

# Chains 1 and 2 of the bad case trace cleanly but cannot shift
scan-shift-bad: $(bank_DIR)/settings.sh $(CHECK_CELLS)
	@$(call scan_trace,$(bank_DIR)/settings.sh,$(CHECK_CASES)/scan_shift/bad_bank.def,$(SCAN_CHECK_DIR)/bad,4,)
	@$(call simulate,$(SCAN_CHECK_DIR)/bad,scan_shift_tb,$(NETLIST_SIM) +incdir+. -DSCAN_DUT=wdir_bank \
	    $(CHECK_CELLS) netlist.v $(SCAN_BENCH)); \
	  status=$$?; $(call must_fail,scan_shift,$(SCAN_CHECK_DIR)/bad/sim.log,$$status,\
	    "chain 1: traced 3 flops inverted. the pattern never" "chain 2: traced 3 flops inverted. the pattern never" \
	    "chain  0 .* pattern arrives intact" "chain  3 .* pattern arrives intact")

# ==================================================================
# Outputs known after reset
# ==================================================================

# Both resets are held for their minimum length from an unknown
# start, and every control output must be known from then on.
RESET_CHECK_DIR := $(CHECKS_DIR)/reset_x
RESET_BENCH     := $(ROOT)/scripts/reset_x_tb.sv
SLICE_SOURCES   := rtl/wdir_pkg.sv rtl/wdir_bank_pkg.sv \
                   $(filter-out rtl/wdir_pkg.sv rtl/wdir_bank_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# $(call reset_run,FOLDER,ARGUMENTS,LABEL)
define reset_run
mkdir -p $(1) && $(call simulate,$(1),reset_x_tb,$(2) $(RESET_BENCH) +period_ns=$(CORE_PERIOD_NS)); \
status=$$?; printf '%-14s' '$(3)'; $(call verdict,reset_x,$(1)/sim.log,$$status)
endef

.PHONY: reset-x-bank reset-x-slice reset-x-bad
reset-x-bank: $(CHECK_CELLS)
	@$(call reset_run,$(RESET_CHECK_DIR)/bank_rtl,$(addprefix $(ROOT)/,$(BANK_SOURCES)) $(BANK_MACRO_MODELS) \
	    -v $(CHECK_GATE_MODEL),bank RTL)
	@[ -f $(bank_CHECK_NETLIST) ] || { echo "reset_x: FAIL, no netlist $(bank_CHECK_NETLIST)"; exit 1; }
	@$(call reset_run,$(RESET_CHECK_DIR)/bank_netlist,$(NETLIST_SIM) $(CHECK_CELLS) $(BANK_MACRO_MODELS) \
	    $(bank_CHECK_NETLIST),bank netlist)

# The slice netlist takes the banks' final netlist
reset-x-slice: $(CHECK_CELLS)
	@$(call reset_run,$(RESET_CHECK_DIR)/slice_rtl,-DRESET_SLICE $(addprefix $(SOURCE_ROOT)/,$(SLICE_SOURCES)) \
	    $(TOP_MACRO_MODELS) -v $(CHECK_GATE_MODEL),slice RTL)
	@for netlist in $(top_CHECK_NETLIST) $(bank_CHECK_NETLIST); do \
	  [ -f $$netlist ] || { echo "reset_x: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	@$(call reset_run,$(RESET_CHECK_DIR)/slice_netlist,-DRESET_SLICE $(NETLIST_SIM) $(CHECK_CELLS) $(TOP_MACRO_MODELS) \
	    $(bank_CHECK_NETLIST) $(top_CHECK_NETLIST),slice netlist)

reset-x-bad:
	@mkdir -p $(RESET_CHECK_DIR)/bad
	@$(call simulate,$(RESET_CHECK_DIR)/bad,reset_x_tb,$(CHECK_CASES)/reset_x/bad_bank.sv $(RESET_BENCH)); \
	  status=$$?; $(call must_fail,reset_x,$(RESET_CHECK_DIR)/bad/sim.log,$$status,\
	    "credit_local is unknown" "snp_word_last is unknown" "credit_remote .*known in all" "init_busy .*known in all")

# ==================================================================
# Bank latency at the bank ports
# ===========================================================

# The slice testbench's latency run, with a monitor bound to the ports
# of every bank instance. It times each transfer from its port to the
# bank's input register, through the bank, and from the bank's response
# register to the response port. The sign-off's bench may not look
# inside the slice, so the monitor stays out of its file list.
LATENCY_CHECK_DIR := $(CHECKS_DIR)/bank_latency
LATENCY_BENCH     := $(addprefix $(SOURCE_ROOT)/,model/wdir_ref_pkg.sv tb/wdir_tb_pkg.sv tb/wdir_tb_ring.sv \
                       tb/wdir_tb_bank_watch.sv tb/wdir_tb.sv)
TOP_SOURCES       := $(filter-out rtl/wdir_bank.sv rtl/wdir_bank_%.sv rtl/wdir_sram_256x%.sv,$(SLICE_SOURCES))

# $(call latency_run,FOLDER,ARGUMENTS): the verdict needs the bench's
# pass and the figures that only the bound monitor gives
define latency_run
mkdir -p $(1) && $(call simulate,$(1),wdir_tb,$(2) $(LATENCY_BENCH) +test=latency +period_ns=$(CORE_PERIOD_NS)); \
status=$$?; grep -h '^BENCH NOTE bank\|^BENCH NOTE top\|^FIGURE\|^BENCH ERROR' $(1)/sim.log; \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/sim.log && grep -q '^FIGURE top_in_cycles' $(1)/sim.log; \
then echo 'bank_latency: PASS'; else echo 'bank_latency: FAIL'; fi >> $(1)/sim.log
endef

.PHONY: bank-latency bank-latency-bad
bank-latency: $(CHECK_CELLS)
	@$(call latency_run,$(LATENCY_CHECK_DIR)/rtl,$(addprefix $(SOURCE_ROOT)/,$(SLICE_SOURCES)) $(TOP_MACRO_MODELS) \
	    -v $(CHECK_GATE_MODEL)); \
	  printf '%-14s' 'slice RTL'; $(call verdict,bank_latency,$(LATENCY_CHECK_DIR)/rtl/sim.log,$$status)
	@[ -f $(bank_CHECK_NETLIST) ] || { echo "bank_latency: FAIL, no netlist $(bank_CHECK_NETLIST)"; exit 1; }
	@$(call latency_run,$(LATENCY_CHECK_DIR)/netlist,$(NETLIST_SIM) $(CHECK_CELLS) $(TOP_MACRO_MODELS) \
	    $(bank_CHECK_NETLIST) $(addprefix $(SOURCE_ROOT)/,$(TOP_SOURCES))); \
	  printf '%-14s' 'bank netlist'; $(call verdict,bank_latency,$(LATENCY_CHECK_DIR)/netlist/sim.log,$$status)

# The bad case is the bank's patched RTL renamed, behind two more
# registers on its responses
bank-latency-bad: $(CHECK_CELLS)
	@mkdir -p $(LATENCY_CHECK_DIR)/bad
	@sed 's/^module wdir_bank$$/module wdir_bank_core/' $(SOURCE_ROOT)/rtl/wdir_bank.sv > $(LATENCY_CHECK_DIR)/bad/wdir_bank_core.sv
	@$(call latency_run,$(LATENCY_CHECK_DIR)/bad,$(addprefix $(SOURCE_ROOT)/,$(filter-out rtl/wdir_bank.sv,$(SLICE_SOURCES))) \
	    wdir_bank_core.sv $(CHECK_CASES)/bank_latency/slow_bank.sv $(TOP_MACRO_MODELS) -v $(CHECK_GATE_MODEL)); \
	  $(call must_fail,bank_latency,$(LATENCY_CHECK_DIR)/bad/sim.log,$$status,\
	    "bank 0 took 7 cycles from its input register" "bank 1 took 7 cycles from its input register")

# ==================================================================
# Bank invariants in the testbench
# ==================================================================

# Every run of the testbench is repeated with tb/wdir_tb_checks.sv,
# whose checkers are bound into the bank's RTL modules. The sign-off
# command's bench may not reach inside the design, so they run here.
# Each bad case patches a copy of the sources, and its run must stop at
# the named check.
INVARIANT_CHECK_DIR := $(CHECKS_DIR)/bench_invariants
INVARIANT_CASES     := $(CHECK_CASES)/bench_invariants
BENCH_DESIGN        := $(SOURCE_ROOT)/design.patched.json
BENCH_PERIOD_NS     := $(if $(wildcard $(BENCH_DESIGN)),$(shell jq -r '.clocks[0].period_ns' $(BENCH_DESIGN)))

# The sign-off bench's files and runs, a space in each run written as
# a comma
BENCH_SOURCES := $(if $(wildcard $(BENCH_DESIGN)),$(shell jq -r '.bench.files[]' $(BENCH_DESIGN))) tb/wdir_tb_checks.sv
BENCH_RUNS    := $(if $(wildcard $(BENCH_DESIGN)),$(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' $(BENCH_DESIGN)))

# $(call invariant_run,SOURCES,FOLDER,RUN): one run of the bench with
# the checkers, from the rtl, model and tb folders under SOURCES. The
# run's verdict line is appended to FOLDER/sim.log.
define invariant_run
mkdir -p $(2) && ( $(call simulate,$(2),wdir_tb,$(addprefix $(1)/,$(SLICE_SOURCES)) $(TOP_MACRO_MODELS) \
    -v $(CHECK_GATE_MODEL) $(addprefix $(1)/,$(BENCH_SOURCES)) $$(echo $(3) | tr , ' ') \
    +period_ns=$(BENCH_PERIOD_NS) +check_counts) ); status=$$?; \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/sim.log; then \
  echo "bench_invariants: PASS, $$(echo $(3) | tr -d +)"; \
else \
  echo "bench_invariants: FAIL, $$(echo $(3) | tr -d +), $$(grep -m1 -h '^ERROR' $(2)/sim.log | sed 's|^ERROR: [^ ]*: ||')"; \
fi >> $(2)/sim.log
endef

# $(call invariant_bad,CASE,RUN,PATCHES,PATTERNS)
define invariant_bad
rm -rf $(INVARIANT_CHECK_DIR)/bad/$(1) && mkdir -p $(INVARIANT_CHECK_DIR)/bad/$(1)/sources && \
cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(INVARIANT_CHECK_DIR)/bad/$(1)/sources && \
for patch in $(3); do patch -s -p1 -d $(INVARIANT_CHECK_DIR)/bad/$(1)/sources < $(INVARIANT_CASES)/$$patch.patch || exit 1; done; \
$(call invariant_run,$(INVARIANT_CHECK_DIR)/bad/$(1)/sources,$(INVARIANT_CHECK_DIR)/bad/$(1),$(2)); \
$(call must_fail,bench_invariants,$(INVARIANT_CHECK_DIR)/bad/$(1)/sim.log,$$status,$(4))
endef

# The verdict follows the totals of what each checker saw in the runs
.PHONY: bench-invariants bench-invariants-bad
bench-invariants: $(CHECK_GATE_MODEL)
	@[ -n "$(BENCH_RUNS)" ] && [ "$(BENCH_SOURCES)" != tb/wdir_tb_checks.sv ] || \
	  { echo "bench_invariants: FAIL, no bench files or runs read from design.json"; exit 1; }
	@rm -rf $(INVARIANT_CHECK_DIR)/runs && failed=0; \
	for run in $(BENCH_RUNS); do \
	  folder=$(INVARIANT_CHECK_DIR)/runs/$$(echo $$run | tr -d +=,); \
	  $(call invariant_run,$(SOURCE_ROOT),$$folder,$$run); \
	  grep -h '^bench_invariants' $$folder/sim.log; \
	  grep -q '^bench_invariants: PASS' $$folder/sim.log || failed=1; \
	done; \
	cat $(INVARIANT_CHECK_DIR)/runs/*/sim.log | awk \
	  '/^CHECK .* input:/  { full += $$4; taking += $$10 } \
	   /^CHECK .* update:/ { used += $$4; replays += $$10 } \
	   /^CHECK .* recent:/ { writes += $$4 } \
	   /^CHECK .* victim:/ { acks += $$4; words += $$7 } \
	   END { printf "full input buffers   %9d cycles, %d taking from the buffer\n", full, taking; \
	         printf "update block used    %9d decisions, %d replays marking a way\n", used, replays; \
	         printf "entry-only writes    %9d compared with the replacement macro\n", writes; \
	         printf "acknowledges         %9d, and %d waiting snoop words checked\n", acks, words; \
	         if (!(full && taking && used && replays && writes && acks && words)) exit 1 }' || \
	  { echo "bench_invariants: FAIL, a checker found nothing to check"; exit 1; }; \
	if [ $$failed -eq 0 ]; then echo "bench_invariants: PASS, every run with the checkers in all four banks"; \
	else echo "bench_invariants: FAIL, see $(INVARIANT_CHECK_DIR)/runs"; exit 1; fi

# The crossbar ignores its credits, an INVALID way hits, the replacement
# word skips the bypass, and the receiver acknowledges each victim at its
# grant, last with the slot's queued flag cleared once its last word is
# at the buffer's head rather than sent
bench-invariants-bad: $(CHECK_GATE_MODEL)
	@$(call invariant_bad,credit_loop,+test=collide,credit_loop,"buffer full with 3 entries takes an arrival")
	@$(call invariant_bad,hit_invalid,+test=victims,hit_invalid,"update result used for an entry in state 0")
	@$(call invariant_bad,recent_bypass,+test=collide,recent_bypass,"written without its replacement word")
	@$(call invariant_bad,early_ack,+test=backpressure,early_ack,"acknowledge frees slot")
	@$(call invariant_bad,drain_at_head,+test=backpressure,early_ack drain_at_head,"names free slot")

# ==================================================================
# SLVT share
# ==================================================================

VT_CHECK_DIR := $(CHECKS_DIR)/vt_share

# $(call vt_run,SETTINGS,LAYOUT,LOG)
define vt_run
mkdir -p $(VT_CHECK_DIR) && source $(1) && export VT_LAYOUT=$(2) && \
$(call layout_check,$(ROOT)/scripts/vt_share.tcl,$(3)); status=$$?; \
grep -h '^LVT\|^RVT\|^SLVT' $(3)
endef

.PHONY: vt-share-bank vt-share-top vt-share-bad
vt-share-bank: $(bank_DIR)/settings.sh
	@$(call vt_run,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),$(VT_CHECK_DIR)/bank.log); \
	  $(call verdict,vt_share,$(VT_CHECK_DIR)/bank.log,$$status)

vt-share-top: $(top_DIR)/settings.sh
	@$(call vt_run,$(top_DIR)/settings.sh,$(top_CHECK_LAYOUT),$(VT_CHECK_DIR)/top.log); \
	  $(call verdict,vt_share,$(VT_CHECK_DIR)/top.log,$$status)

vt-share-bad: $(bank_DIR)/settings.sh
	@$(call vt_run,$(bank_DIR)/settings.sh,$(CHECK_CASES)/vt_share/bad_bank.def,$(VT_CHECK_DIR)/bad.log); \
	  $(call must_fail,vt_share,$(VT_CHECK_DIR)/bad.log,$$status,"SLVT is 57.1% of 7 cells")

# ==================================================================
# Partitions, channels and mesh tracks
# ==================================================================

FLOORPLAN_CHECK_DIR := $(CHECKS_DIR)/floorplan_targets

# $(call floorplan_run,SETTINGS,LEVEL,LAYOUT,LOG)
define floorplan_run
mkdir -p $(FLOORPLAN_CHECK_DIR) && source $(1) && export TARGET_LEVEL=$(2) TARGET_LAYOUT=$(3) && \
$(call layout_check,$(ROOT)/scripts/floorplan_targets.tcl,$(4)); status=$$?; \
grep -h '^bank\|^u_\|^channel\|^M7' $(4)
endef

# The starting utilization and outline come from the bank's own
# floorplan, the rest from the top's layout.
.PHONY: floorplan-targets-top floorplan-targets-bad
floorplan-targets-top: $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@$(call floorplan_run,$(bank_DIR)/settings.sh,bank,$(bank_CHECK_FLOORPLAN),$(FLOORPLAN_CHECK_DIR)/bank.log); \
	  $(call verdict,floorplan_targets,$(FLOORPLAN_CHECK_DIR)/bank.log,$$status)
	@$(call floorplan_run,$(top_DIR)/settings.sh,top,$(top_CHECK_LAYOUT),$(FLOORPLAN_CHECK_DIR)/top.log); \
	  $(call verdict,floorplan_targets,$(FLOORPLAN_CHECK_DIR)/top.log,$$status)

floorplan-targets-bad: $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@$(call floorplan_run,$(bank_DIR)/settings.sh,bank,$(CHECK_CASES)/floorplan_targets/bad_bank.def,$(FLOORPLAN_CHECK_DIR)/bad_bank.log); \
	  $(call must_fail,floorplan_targets,$(FLOORPLAN_CHECK_DIR)/bad_bank.log,$$status,"FAIL utilization:" "FAIL outline:")
	@$(call floorplan_run,$(top_DIR)/settings.sh,top,$(CHECK_CASES)/floorplan_targets/bad_slice.def,$(FLOORPLAN_CHECK_DIR)/bad_slice.log); \
	  $(call must_fail,floorplan_targets,$(FLOORPLAN_CHECK_DIR)/bad_slice.log,$$status,"FAIL partitions:" "FAIL channels:" "FAIL tracks:")

# ==================================================================
# Flat timing
# ==================================================================

# Both levels' netlists and parasitics come from their final layouts,
# and the slice is then timed flat, the four banks under the top, at
# SS and FF in each mode. Layouts that are not routed give estimates
# and a failing ESTIMATE verdict.
FLAT_CHECK_DIR := $(CHECKS_DIR)/flat_timing
FLAT_MODES     := func shift

# The targets in ps of the grade: setup at SS between registers, and
# hold at FF on every path
FLAT_SETUP_TARGET_PS := $(if $(filter 1g,$(GRADE) $(TIME_GRADE)),10,95)
FLAT_HOLD_TARGET_PS  := 8

# $(call flat_parasitics,SETTINGS,LEVEL,LAYOUT)
define flat_parasitics
source $(1) && export FLAT_STEP=parasitics FLAT_OUT=$(FLAT_CHECK_DIR) FLAT_LEVEL=$(2) FLAT_LAYOUT=$(3) && \
$(call layout_check,$(ROOT)/scripts/flat_timing.tcl,$(FLAT_CHECK_DIR)/$(2).log); status=$$?; \
grep -h '^flat_timing' $(FLAT_CHECK_DIR)/$(2).log || tail -8 $(FLAT_CHECK_DIR)/$(2).log; [ $$status -eq 0 ]
endef

# $(call flat_time,MODE,INPUT,SDC,LOG): the banks' timing views stay
# out, so each bank links to its netlist.
define flat_time
(source $(top_DIR)/settings.sh && export $(TIME_GRADE_ENV) FLAT_STEP=time FLAT_OUT=$(FLAT_CHECK_DIR) FLAT_IN=$(2) FLAT_MODE=$(1) \
  FLAT_SETUP_TARGET_PS=$(FLAT_SETUP_TARGET_PS) FLAT_HOLD_TARGET_PS=$(FLAT_HOLD_TARGET_PS) \
  LEVEL_SDC=$(3) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(bank_MACRO_LIBS) $(top_MACRO_LIBS)" && \
 $(call layout_check,$(ROOT)/scripts/flat_timing.tcl,$(4))); status=$$?; \
grep -h "^$(1) " $(4)
endef

.PHONY: flat-timing flat-timing-bad
flat-timing: $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@rm -rf $(FLAT_CHECK_DIR) && mkdir -p $(FLAT_CHECK_DIR)
	@$(call flat_parasitics,$(bank_DIR)/settings.sh,bank,$(bank_CHECK_LAYOUT))
	@$(call flat_parasitics,$(top_DIR)/settings.sh,top,$(top_CHECK_LAYOUT))
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  $(call flat_time,$$mode,$(FLAT_CHECK_DIR),$(top_SDC),$(FLAT_CHECK_DIR)/$$mode.log); \
	  ( $(call verdict,flat_timing,$(FLAT_CHECK_DIR)/$$mode.log,$$status) ) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Port slack of each interface, from the top's netlist that
# flat-timing writes and the parasitics of the top's sign-off run, with
# the banks' timing views. A figure for the integration notes, judged
# by the top's sign-off.
PORT_SPEF ?= $(BUILD)/signoff/$(slice_CONFIG)/parasitics/SS.spef
# 1 is laypnr's default; 0 times a gate's inputs that carry one signal
# one by one, as the sign-off's timing does.
PORT_JOINT_INPUTS ?= 1
.PHONY: port-timing
port-timing: $(top_DIR)/settings.sh $(top_BANK_SLOW_LIB) $(top_BANK_FAST_LIB)
	@test -f $(FLAT_CHECK_DIR)/top.spef || { echo "port_timing: FAIL, run make flat-timing first"; exit 1; }
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  (source $(top_DIR)/settings.sh && export PORT_IN=$(FLAT_CHECK_DIR) PORT_SPEF=$(PORT_SPEF) PORT_MODE=$$mode LEVEL_SDC=$(top_SDC) PORT_JOINT_INPUTS=$(PORT_JOINT_INPUTS) \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(top_MACRO_LIBS)" \
	    BANK_SLOW_LIB=$(top_BANK_SLOW_LIB) BANK_FAST_LIB=$(top_BANK_FAST_LIB) && \
	   $(call layout_check,$(ROOT)/scripts/port_timing.tcl,$(FLAT_CHECK_DIR)/ports_$$mode.log)); status=$$?; \
	  grep -h "^$$mode \|^mode " $(FLAT_CHECK_DIR)/ports_$$mode.log; \
	  ( $(call verdict,port_timing,$(FLAT_CHECK_DIR)/ports_$$mode.log,$$status) ) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

flat-timing-bad: $(top_DIR)/settings.sh
	@mkdir -p $(FLAT_CHECK_DIR)
	@$(call flat_time,func,$(CHECK_CASES)/flat_timing,$(CHECK_CASES)/flat_timing/slice.sdc,$(FLAT_CHECK_DIR)/bad.log); \
	  $(call must_fail,flat_timing,$(FLAT_CHECK_DIR)/bad.log,$$status,"misses setup slow between" "across the banks' pins *-" "below the target")

# ==================================================================
# Clock-path slew
# ==================================================================

# Every pin of each level's clock network at each corner and mode,
# against the limits that the SDC sets on clock paths
SLEW_CHECK_DIR := $(CHECKS_DIR)/clock_slew

# $(call slew_run,SETTINGS,LAYOUT,CORNER,MODE,STEM,SDC)
define slew_run
(source $(1) && export SLEW_LAYOUT=$(2) SLEW_CORNER=$(3) SLEW_MODE=$(4) SLEW_REPORT=$(5).rpt \
  $(if $(strip $(6)),LEVEL_SDC=$(strip $(6))) && $(call layout_check,$(ROOT)/scripts/clock_slew.tcl,$(5).log)); status=$$?
endef

# $(call slew_level,SETTINGS,LAYOUT,NAME)
define slew_level
mkdir -p $(SLEW_CHECK_DIR) && failed=0; \
for corner in slow fast; do \
  for mode in func shift; do \
    $(call slew_run,$(1),$(2),$$corner,$$mode,$(SLEW_CHECK_DIR)/$(3)_$${corner}_$$mode); \
    ( $(call verdict,clock_slew,$(SLEW_CHECK_DIR)/$(3)_$${corner}_$$mode.log,$$status) ) || failed=1; \
  done; \
done; \
[ $$failed -eq 0 ]
endef

.PHONY: clock-slew-bank clock-slew-top clock-slew-bad
clock-slew-bank: $(bank_DIR)/settings.sh
	@$(call slew_level,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),bank)

clock-slew-top: $(top_DIR)/settings.sh
	@$(call slew_level,$(top_DIR)/settings.sh,$(top_CHECK_LAYOUT),top)

clock-slew-bad: $(bank_DIR)/settings.sh
	@mkdir -p $(SLEW_CHECK_DIR)
	@$(call slew_run,$(bank_DIR)/settings.sh,$(CHECK_CASES)/clock_slew/bad_bank.def,slow,func,$(SLEW_CHECK_DIR)/bad,\
	    $(CHECK_CASES)/clock_slew/bad_bank.sdc); \
	  $(call must_fail,clock_slew,$(SLEW_CHECK_DIR)/bad.log,$$status,"26 of 26 clock pins over the limit")

# ==================================================================
# Static drop maps
# ==================================================================

# Each level is solved at 1.25 times its power in the peak workload,
# as the sign-off power check measured it on the final layout, and the
# maps add the top's drop at each bank to the bank's own.
IR_CHECK_DIR      := $(CHECKS_DIR)/ir_map
bank_POWER_TABLE  ?= $(BUILD)/signoff/$(bank_CONFIG)/power/instances.tsv
top_POWER_TABLE   ?= $(BUILD)/signoff/$(slice_CONFIG)/power/instances.tsv
IR_SUPPLY_V       := 0.7
IR_LIMIT_PCT      := 3.0
bank_IR_SHARE_PCT := 0.625
# The SRAM estimates hold for 900 MHz and scale with the clock rate.
IR_MACRO_RATE     := $(if $(FAST_GRADE),1.111,1.0)

# $(call ir_level,SETTINGS,LEVEL,LAYOUT,POWER,LIMITS,FOLDER)
define ir_level
(source $(1) && export IR_LEVEL=$(2) IR_LAYOUT=$(strip $(3)) IR_POWER=$(strip $(4)) IR_LIMITS=$(strip $(5)) IR_OUT=$(strip $(6)) \
  IR_SUPPLY_V=$(IR_SUPPLY_V) IR_MACRO_RATE=$(IR_MACRO_RATE) $(if $(filter top,$(2)),IR_BLOCK_POWER=$(strip $(6))/bank.summary) && \
 $(call layout_check,$(ROOT)/scripts/ir_map.tcl,$(6)/$(2).log)); status=$$?; \
grep -h '^ir_map' $(6)/$(2).log || tail -8 $(6)/$(2).log; [ $$status -eq 0 ]
endef

.PHONY: ir-map ir-map-bad
ir-map: $(bank_DIR)/settings.sh $(top_DIR)/settings.sh
	@rm -rf $(IR_CHECK_DIR) && mkdir -p $(IR_CHECK_DIR)
	@$(call ir_level,$(bank_DIR)/settings.sh,bank,$(bank_CHECK_LAYOUT),$(bank_POWER_TABLE),$(ROOT)/signoff/$(bank_CONFIG).limits.toml,$(IR_CHECK_DIR))
	@$(call ir_level,$(top_DIR)/settings.sh,top,$(top_CHECK_LAYOUT),$(top_POWER_TABLE),$(ROOT)/signoff/wdir_slice$(GRADE_SUFFIX).limits.toml,$(IR_CHECK_DIR))
	@python3 $(ROOT)/scripts/ir_map.py $(IR_CHECK_DIR) --supply-v $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) \
	    > $(IR_CHECK_DIR)/map.log 2>&1; status=$$?; \
	  grep -v '^ir_map:' $(IR_CHECK_DIR)/map.log; $(call verdict,ir_map,$(IR_CHECK_DIR)/map.log,$$status)

# The bad bank alone, against its own share of the limit
ir-map-bad: $(bank_DIR)/settings.sh
	@rm -rf $(IR_CHECK_DIR)/bad && mkdir -p $(IR_CHECK_DIR)/bad
	@$(call ir_level,$(bank_DIR)/settings.sh,bank,$(CHECK_CASES)/ir_map/bad_bank.def,\
	    $(CHECK_CASES)/ir_map/bad_bank_power.tsv,$(ROOT)/signoff/wdir_bank.limits.toml,$(IR_CHECK_DIR)/bad)
	@python3 $(ROOT)/scripts/ir_map.py $(IR_CHECK_DIR)/bad --supply-v $(IR_SUPPLY_V) --limit-pct $(bank_IR_SHARE_PCT) \
	    --bank-only > $(IR_CHECK_DIR)/bad/map.log 2>&1; status=$$?; \
	  $(call must_fail,ir_map,$(IR_CHECK_DIR)/bad/map.log,$$status,"VDD in the bank" "VSS in the bank")

# ==================================================================
# Spare islands
# ==================================================================

# Used spares of a metal-only ECO are listed in a map, one instance
# at the start of each line. The levels that make builds use none.
SPARE_CHECK_DIR := $(CHECKS_DIR)/spare_check
SPARE_SHARE_MIN := 1.5
SPARE_SHARE_MAX := 2.5

# Every logic cell of the final layout lies within this many um of an
# island. The flow places islands for a reach of its own, on the
# global placement.
SPARE_REACH_LIMIT := 30
bank_SPARE_MAP  ?=
top_SPARE_MAP   ?=

# $(call spare_run,SETTINGS,LAYOUT,MAP,LOG,BAD): BAD names a change
# that the script makes in memory before it checks. The log is removed
# first, so that a run that cannot start leaves no old verdict behind.
define spare_run
mkdir -p $(SPARE_CHECK_DIR) && rm -f $(4) && (source $(1) && export SPARE_LAYOUT=$(2) SPARE_MAP="$(strip $(3))" SPARE_BAD="$(strip $(5))" \
  SPARE_SHARE_MIN=$(SPARE_SHARE_MIN) SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) && \
 $(call layout_check,$(ROOT)/scripts/spare_check.tcl,$(4))); status=$$?; \
grep -h '^island\|^[0-9][0-9] \|^flops\|^farthest\|^share\|^bad case$(if $(strip $(5)),,\|^FAIL)' $(4)
endef

.PHONY: spare-check-bank spare-check-top spare-check-bad
spare-check-bank: $(bank_DIR)/settings.sh
	@$(call spare_run,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),$(bank_SPARE_MAP),$(SPARE_CHECK_DIR)/bank.log,); \
	  $(call verdict,spare_check,$(SPARE_CHECK_DIR)/bank.log,$$status)

spare-check-top: $(top_DIR)/settings.sh
	@$(call spare_run,$(top_DIR)/settings.sh,$(top_CHECK_LAYOUT),$(top_SPARE_MAP),$(SPARE_CHECK_DIR)/top.log,); \
	  $(call verdict,spare_check,$(SPARE_CHECK_DIR)/top.log,$$status)

# The bank's layout with a tied input moved to a logic net, an open
# output given a load, island 02 deleted, and a map that names a
# missing instance and a macro. The map also names the loaded spare,
# whose output may then drive logic.
spare-check-bad: $(bank_DIR)/settings.sh $(bank_CHECK_LAYOUT)
	@$(call spare_run,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),,$(SPARE_CHECK_DIR)/bad_tie.log,tie spare_03_NAND2x1_1); \
	  $(call must_fail,spare_check,$(SPARE_CHECK_DIR)/bad_tie.log,$$status,\
	    "FAIL tie: input spare_03_NAND2x1_1/A is on .* not a tie net of island 03")
	@$(call spare_run,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),,$(SPARE_CHECK_DIR)/bad_load.log,load spare_03_INVx1_0); \
	  $(call must_fail,spare_check,$(SPARE_CHECK_DIR)/bad_load.log,$$status,\
	    "FAIL load: output spare_03_INVx1_0/Y drives 1 load on")
	@$(call spare_run,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),,$(SPARE_CHECK_DIR)/bad_island.log,island 02); \
	  $(call must_fail,spare_check,$(SPARE_CHECK_DIR)/bad_island.log,$$status,\
	    "FAIL mix: island 02 has no cells" "FAIL reach: .* um from island")
	@$(call spare_run,$(bank_DIR)/settings.sh,$(bank_CHECK_LAYOUT),$(CHECK_CASES)/spare_check/bad_map.txt,\
	    $(SPARE_CHECK_DIR)/bad_map.log,load spare_03_INVx1_0); \
	  $(call must_fail,spare_check,$(SPARE_CHECK_DIR)/bad_map.log,$$status,\
	    "FAIL map: spare_99_INVx1_0 is in the map but not in the layout" "FAIL map: .*u_recent_sram.u_macro .*is not a spare"); \
	  if grep -q 'FAIL load: output spare_03_INVx1_0' $(SPARE_CHECK_DIR)/bad_map.log; then \
	    echo "spare_check: the used spare_03_INVx1_0 was not exempt"; exit 1; fi

# ==================================================================
# Sign-off feed points
# ==================================================================

# The [power] feed points of the level's sign-off configuration against
# those that the final DEF's bumps give, since a die of another size
# moves every bump
FEED_CHECK_DIR := $(CHECKS_DIR)/feed_points

.PHONY: feed-points feed-points-bad
feed-points: $(top_DIR)/layout/11_finish.odb
	@mkdir -p $(FEED_CHECK_DIR)
	@python3 $(ROOT)/flow/top/bump_sources.py $(top_FINAL_DIR)/wdir_slice.def 0 > $(FEED_CHECK_DIR)/layout.toml
	@python3 $(ROOT)/scripts/feed_points.py $(ROOT)/signoff/$(slice_CONFIG).toml $(FEED_CHECK_DIR)/layout.toml \
	  > $(FEED_CHECK_DIR)/feed_points.log 2>&1; status=$$?; \
	  grep -v '^feed_points: ' $(FEED_CHECK_DIR)/feed_points.log; \
	  $(call verdict,feed_points,$(FEED_CHECK_DIR)/feed_points.log,$$status)

feed-points-bad:
	@mkdir -p $(FEED_CHECK_DIR)
	@python3 $(ROOT)/scripts/feed_points.py $(CHECK_CASES)/feed_points/shifted.toml $(CHECK_CASES)/feed_points/layout.toml \
	  > $(FEED_CHECK_DIR)/bad.log 2>&1; status=$$?; \
	  $(call must_fail,feed_points,$(FEED_CHECK_DIR)/bad.log,$$status,"VSS point ('M9', 75.84, 21.88) of the layout" "VSS point ('M9', 75.84, 71.88) of the configuration")

# ==================================================================
# Grade selection
# ==================================================================

# make must refuse two grades at once and one it does not know, which
# would mix the settings of both
.PHONY: grade-bad
grade-bad:
	@for grade in "8w 1g" 2g; do \
	  if ! $(MAKE) -n --no-print-directory GRADE="$$grade" sources 2>&1 | grep -q "GRADE is empty for 900 MHz"; then \
	    echo "grade: FAIL, GRADE='$$grade' was taken"; exit 1; fi; \
	done; echo "grade: GRADE='8w 1g' and GRADE=2g are refused, as they must be"

# ==================================================================
# All checks
# ==================================================================

OWN_CHECKS     ?= scan-shift-bank scan-shift-top reset-x-bank reset-x-slice bank-latency bench-invariants \
                  vt-share-bank vt-share-top floorplan-targets-top flat-timing crossing-detours clock-slew-bank \
                  clock-slew-top ir-map spare-check-bank spare-check-top feed-points
OWN_CHECKS_BAD ?= scan-shift-bad reset-x-bad bank-latency-bad bench-invariants-bad vt-share-bad \
                  floorplan-targets-bad flat-timing-bad clock-slew-bad ir-map-bad spare-check-bad \
                  lef-pins-bad path-classes-bad crossing-detours-bad feed-points-bad grade-bad

$(OWN_CHECKS) $(OWN_CHECKS_BAD): private THREADS := $(CHECK_THREADS)

# Every check runs even after one fails, and the last line names those
# that failed
.PHONY: checks checks-bad
checks checks-bad:
	@failed=""; \
	for check in $(if $(filter checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_BAD)); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "failed:$${failed:- none}"; \
	[ -z "$$failed" ]
