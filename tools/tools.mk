# ------------------------------------------------------------------
# tools.mk  Synthesis, layout and equivalence commands
# ------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# ==================================================================
# Synthesis
# ==================================================================

# $(call synthesize,LOG): tools/synth.tcl with the SYNTH_* settings
# of the level in the environment
synthesize = $(SYNTH_TOOL) --run-record $(1).json $(ROOT)/tools/synth.tcl > $(1) 2>&1

# $(call reference,TOP,OUT,SOURCES,LIBS,REMOVED_PORTS): the RTL as
# word-level cells for the equivalence check
reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
    $(foreach port,$(5),--remove-port $(port)) --findings $(2).findings -o $(2) $(3)

# ==================================================================
# Layout
# ==================================================================

# The layout tool stops at anything that it would drop or guess, an
# SDC name that matches nothing among them. These messages may pass:
#   STA-1140  the macros' single Liberty file is read for both corners
#   STA-1122  a cell arc of the fast libraries that the slow ones lack
#   STA-1556  a command that names no corner times the first, the slow
#             one; the flow's own hold reports name the fast corner
#   STA-3793  the top ties each bank's bank_id pins, which load only
#             one register inside the bank
#   DRT-9890  the technology LEF's density rules on M5 and Pad, which
#             no routing step holds; density is the DRC deck's
#   LPN-0006  the slice's timing views leave out the bounds between
#             clk and ring_clk, which name a clock at both ends and
#             lie on no path from or to a port
#   ANT-9700  the kit's LEF gives no antenna rule, so the count of
#             antenna faults that repair_routed_timing takes first
#             finds nothing to count
PNR_ALLOW := STA-1140,STA-1122,STA-1556,STA-3793,DRT-9890,LPN-0006,ANT-9700

# $(call layout,SCRIPT,LOG): a stage script, which finds the tool's
# own commands in LAYOUT_HOOKS
LAYOUT_HOOKS := $(ROOT)/tools/layout_hooks.tcl
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR_TOOL) -threads $(THREADS) -no_splash --no-guess --allow $(PNR_ALLOW) \
    --run-record $(2).json -exit $(1) > $(2) 2>&1

# $(call layout_check,SCRIPT,LOG): a checking script of the flow,
# which sets the exit code itself
layout_check = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# ==================================================================
# Equivalence
# ==================================================================

# The files that every equivalence check reads beside its design
EQUIVALENCE_FILES := $(ROOT)/tools/eqcheck.yaml $(ROOT)/tools/eqcheck_netlist.tcl

# $(call equivalence_netlist,LAYOUT,NETLIST,REMOVED_PORTS,LOG): a copy
# of the layout's netlist without the scan outputs and the taps
equivalence_netlist = EQCHECK_LAYOUT=$(1) EQCHECK_NETLIST=$(2) EQCHECK_REMOVED_PORTS="$(3)" \
    EQCHECK_PHYSICAL_CELLS="TAPCELL_*" \
    $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(ROOT)/tools/eqcheck_netlist.tcl > $(4) 2>&1

comma := ,
space := $(subst ,, )

# $(call equivalence_job,FILE,TOP,LIBS,CLOCKS,CONSTANTS): the job from
# tools/eqcheck.yaml. Scan is held off by the constants, and the run
# ends after half an hour at most.
equivalence_job = sed -e 's|@TOP@|$(2)|g' \
    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(foreach clock,$(4),'$(clock)'))|" \
    -e 's|@CONSTANTS@|$(5)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|1800|' \
    $(ROOT)/tools/eqcheck.yaml > $(1)

# $(call equivalence,FOLDER): the tool refuses inputs in its own
# folder and paths through links, so it runs in the real folder with
# the inputs one folder below. Only exit 0 is a proof.
equivalence = cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1

# $(call simulate,FOLDER,TOP,ARGUMENTS): a four-state run of TOP from
# X in FOLDER, logged to FOLDER/sim.log. A netlist adds NETLIST_SIM,
# which runs the cells' functions without their timing checks.
simulate    = cd $(1) && $(SIM_TOOL) sim --top $(2) --seed 1 --threads $(CHECK_THREADS) $(3) > sim.log 2>&1
NETLIST_SIM := -nospecify
