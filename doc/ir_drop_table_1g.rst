.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 040. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 040 at 1.25
times the peak power of its sign-off power check, 180.16 mW for the slice
and 41.15 mW in each bank, with the specification's SRAM estimates, which
stand for 900 MHz, times 1.111 for the grade's clock rate. The top's column
gives the worst drop of the top's own cells, and at each bank instance the
drop where the top feeds it. The bank's column is the bank's own worst drop,
solved with its pins held at the supply, and the sum is the drop at the
bank's worst cell in that position. Percentages are of 0.70 V, the typical
supply at which the sign-off power and drop checks work, so the limit of 3%
is 21.0 mV. At that supply the slice draws 205.9 mA on each rail at the peak
and 257.4 mA at 1.25 times, 9.80 and 12.26 mA from each of the 21 bumps of a
rail on average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             5.51                  5.51      0.787        3.0
VDD   u_bank0         3.24       5.08       8.32      1.189        3.0
VDD   u_bank1         3.24       5.08       8.31      1.188        3.0
VDD   u_bank2         4.12       5.08       9.20      1.314        3.0
VDD   u_bank3         4.10       5.08       9.18      1.311        3.0
VSS   top             5.80                  5.80      0.828        3.0
VSS   u_bank0         4.54       3.49       8.04      1.148        3.0
VSS   u_bank1         4.54       3.49       8.04      1.148        3.0
VSS   u_bank2         4.10       3.49       7.59      1.085        3.0
VSS   u_bank3         4.09       3.49       7.59      1.084        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank0        10.49       3.97      14.46      2.066        3.0
VSS   u_bank2        14.28       2.99      17.27      2.468        3.0
===== ========= ========== ========== ========== ========== ==========
