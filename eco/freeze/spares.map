# ------------------------------------------------------------------
# spares.map  FREEZE on spare cells of the base top
# ------------------------------------------------------------------
#
# Each row: a spare's pin, the net that it joins, and for an output the
# base cells' pins that move from their old net onto it. Nets named
# eco_* are new. The others are nets of the base top's final netlist,
# whose function is noted where it was read from the synthesized
# netlist (register outputs are QN, so inverted).
#
# Islands: 14 (119 um, 147 um) stands among the retry counters, 00 (90
# um, 147 um) beside the read-data registers and the address decode, 05
# (173 um, 88 um) beside the local port's RETRY event register. Each
# function takes the island nearest the cells that it drives. The base
# nets chosen are wired on M1 to M4 alone where a choice exists, so that
# the route leaves the upper masks as they were.

# ==================================================================
# FREEZE register, island 14
# ==================================================================

# Next state: 0 in reset, bit 31 of the ring's write data on a write to
# RETRY_LOCAL, else held. _08323_ is (write and address 0x34) or reset,
# _08329_ its inverse, _07207_ the core reset (active high, the inverse
# of the local copy _07206_) and _00094_ the inverted output of
# access_wdata[31], so that the NOR gives bit 31 out of reset. In the
# base of run 034 an AND2 took _07206_ and the upright bit; the base of
# run 036 wires _07206_ up to M5, where the ECO's route would change
# it, and both nets taken now are wired on M1 to M3.
spare_14_NOR2x1_0   A    _00094_
spare_14_NOR2x1_0   B    _07207_
spare_14_NOR2x1_0   Y    eco_freeze_written
spare_14_AO22x1_0   A1   _08323_
spare_14_AO22x1_0   A2   eco_freeze_written
spare_14_AO22x1_0   B1   _08329_
spare_14_AO22x1_0   B2   eco_freeze
spare_14_AO22x1_0   Y    eco_freeze_next
spare_14_SDFHx1_0   D    eco_freeze_next

# The flop keeps its place on its chain and its leaf of the clk tree.
# Its inverted output, which also feeds the chain, is turned upright by
# the island's strong inverter, and a buffer drives the 110 um branch
# to island 05. Driven by one INVx1, the whole net (155 um) reached a
# slew of 498 ps against the library's 320 ps.
spare_14_INVx3_0    A    spare_14_SDFHx1_0_loop
spare_14_INVx3_0    Y    eco_freeze
spare_14_BUFx4_0    A    eco_freeze
spare_14_BUFx4_0    Y    eco_freeze_south

# ==================================================================
# Counters stopped
# ==================================================================

# A counter counts when its port's RETRY event register is set and it
# is not full. The local counter's logic reads the event register's
# inverted output through one inverter by the south ports (island 05),
# so that output OR FREEZE stands in for it there. The remote counter's
# logic reads the event (_05179_, wired up to M7) and the full flag
# (_08246_) together in two OR terms among the counters, so the full
# flag OR FREEZE stands in for the flag there (island 14).
spare_05_OR2x2_0    A    _05178_
spare_05_OR2x2_0    B    eco_freeze_south
spare_05_OR2x2_0    Y    eco_retry_local_n    _16025_/A
spare_14_OR2x2_0    A    _08246_
spare_14_OR2x2_0    B    eco_freeze
spare_14_OR2x2_0    Y    eco_retry_remote_held  _15950_/A _15953_/A1

# ==================================================================
# Read data, island 00
# ==================================================================

# Bit 31 loads FREEZE when a read or write of RETRY_LOCAL is served
# and holds otherwise. _08066_ is serve, _08067_ its inverse and _07970_
# the held bit. Address 0x34 is the AND of _00023_, _07805_, _08023_
# and _08045_, which the base decodes into _08048_. That net is wired
# up to M6, so serve and address 0x34 are taken from its four inputs
# instead, all wired on M1 to M4. The AOI21 with B left on its tie and
# the OAI21 with A2 left on its tie are NAND2s. The island's own NAND2
# has no way into its output past the wires held around it.
spare_00_AOI21x1_0  A1   _00023_
spare_00_AOI21x1_0  A2   _07805_
spare_00_AOI21x1_0  Y    eco_address_low_n
spare_00_AND2x2_0   A    _08023_
spare_00_AND2x2_0   B    _08045_
spare_00_AND2x2_0   Y    eco_address_high
spare_00_OAI21x1_0  A1   _08066_
spare_00_OAI21x1_0  B    eco_address_high
spare_00_OAI21x1_0  Y    eco_serve_high_n
spare_00_NOR2x1_0   A    eco_address_low_n
spare_00_NOR2x1_0   B    eco_serve_high_n
spare_00_NOR2x1_0   Y    eco_serve_retry_local
spare_00_AO22x1_0   A1   _07970_
spare_00_AO22x1_0   A2   _08067_
spare_00_AO22x1_0   B1   eco_serve_retry_local
spare_00_AO22x1_0   B2   eco_freeze
spare_00_AO22x1_0   Y    eco_read_freeze      u_regs.access_rdata[31]$_DFFE_PP_/D

# Bit 0 is set as well when ID is served (_08230_, serve and address
# 0x00), which moves the revision from 0x02 to 0x03. _08068_ is the
# bit's old next state.
spare_00_OR2x2_0    A    _08068_
spare_00_OR2x2_0    B    _08230_
spare_00_OR2x2_0    Y    eco_read_id          u_regs.access_rdata[0]$_DFFE_PP_/D
