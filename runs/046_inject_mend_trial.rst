==================================================
Run 046: every grade laid out with the INJECT mend
==================================================

1 Run
=====

An ``INJECT`` flip was lost when a transaction in the next read slot,
taking its set through the same-set bypass, changed the other way of the
same 256x128 word: its write put the flipped way back from the decide
register, which holds the entries before the flip. The mend keeps each
way's flip beside the decide register and applies it when the word is
written for the other way (``eco/inject/rtl.patch``, Plan, section 3.2).
The bench's ``inject_bypass`` test fails without it::

    bank 0 set 200, single flip in way 1, 1 next-slot writes of way 0:
      the next read of way 1 answered GRANT_HIT ... flags(unc,unk,cor)=000
      ..., GRANT_HIT with ecc_corrected expected
    bank 0 set 200, ...: CORRECTED0 reads 64 after the next read, 65 expected

The 900 MHz grade, which release 1.3 built as a base top with a
metal-only ECO, is laid out like the 1 GHz grade from this run on:
``FREEZE`` synthesized into its base, a hold stage on each routed level,
release 1.3's pins from its table, and release 1.3's bank core fixed
instead of derived.

All three grades were laid out in a scratch clone at commit f9d5f6a,
``make final-top`` for each, and the 900 MHz grade was then signed off
whole there (``make signoff``, 65 minutes). The clone stands
beside no locked set, so its lock check was not applicable.

2 Layouts
=========

The flow's own figures of the final stages:

============= ======== ========= ========== =========== ===========
Level         Cells    SLVT      Setup, SS  Hold, FF    Utilization
============= ======== ========= ========== =========== ===========
900 MHz bank  23,386   2.7%      +110.6 ps  +12.1 ps    0.578
900 MHz top   19,161   0.8%      +99.8 ps   +15.1 ps    0.934
1 GHz bank    23,022   1.5%      +89.5 ps   +12.1 ps    0.579
1 GHz top     19,357   4.7%      +89.6 ps   +15.1 ps    0.934
8-way bank    17,526   0.3%      +91.8 ps   +12.1 ps    0.581
8-way top     18,143   0.5%      +132.8 ps  +15.0 ps    0.926
============= ======== ========= ========== =========== ===========

The bank is 367 cells larger than release 1.3's at 900 MHz: the kept
flips take a 14-bit register a way, the selected copy and one shared
decoder.

3 Sign-off of the 900 MHz grade
===============================

::

    FAIL signoff-bank (1184 s)
        SIGNOFF FAIL wdir_bank (not signed off): 27 passed; failed: record
    FAIL signoff-slice (2300 s)
        SIGNOFF FAIL wdir_slice (not signed off): 27 passed; failed: levels, record
    PASS checks, handoff, handoff-check, handoff-arcs, handoff-route, lef-pins, reports

The record failed on the figures that the mend moves (bank synthesis
cells 18,759 against 18,191 recorded, cell area 3,392.3 against 3,298.6
um2, timed endpoints 16,488 against 15,712) and the top's levels check
on the bank's verdict. Every own check passed, and ``make lef-pins``
found both abstracts equal to release 1.3's pins and outlines.

======================= ========================== ==========================
Figure                  Bank                       Top
======================= ========================== ==========================
Setup, SS               +117.9 ps                  +115.1 ps
Hold, FF                +6.57 ps                   +12.0 ps
Drop by the sign-off    0.347%                     1.635%
Power                   30.18 mW                   131.81 mW
Mutants, all / control  96.7% / 85%                96.7% / 90%
======================= ========================== ==========================

The bank's worst hold path runs from the decide register into the
replacement SRAM's write data::

    flow:      arrival 199.09 ps, required 186.83 ps, slack 12.26 ps
    sign-off:  arrival 195.8 ps,  required 189.2 ps,  slack 6.57 ps

The sign-off's delays launch it 3.3 ps earlier and clock the SRAM
2.5 ps later than the flow's. The 900 MHz grade's target is +8 ps, so
the repair on the routed bank now aims at 15 ps instead of 12 ps in
every grade (04c15f8). The 8-way bank, timed alone by the sign-off's
slack check, had +10.9 ps of hold and +103.4 ps of setup.

Five mutants of the new logic survived the bench (three of the bank,
two of the slice): a kept flip never cleared by a transaction that
reads the macro, the kept bits loaded at the wrong cycles or never, and
two that change only bank 1 or bank 2, where the test's single and
double cases ran in banks 0 and 1 alone. The test was made stronger
before the grades' sign-off (run 047).
