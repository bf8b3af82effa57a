.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 036. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 036 at 1.25
times the peak power of its sign-off power check, 163.46 mW for the slice
and 37.34 mW in each bank. The top's column gives the worst drop of the
top's own cells, and at each bank instance the drop where the top feeds it.
The bank's column is the bank's own worst drop, solved with its pins held at
the supply, and the sum is the drop at the bank's worst cell in that
position. Percentages are of 0.70 V, the typical supply at which the
sign-off power and drop checks work, so the limit of 3% is 21.0 mV. At that
supply the slice draws 186.8 mA on each rail at the peak and 233.5 mA at
1.25 times, 8.90 and 11.12 mA from each of the 21 bumps of a rail on
average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             5.02                  5.02      0.717        3.0
VDD   u_bank0         2.94       3.20       6.14      0.877        3.0
VDD   u_bank1         2.94       3.20       6.13      0.876        3.0
VDD   u_bank2         3.74       3.20       6.93      0.990        3.0
VDD   u_bank3         3.72       3.20       6.92      0.988        3.0
VSS   top             5.24                  5.24      0.749        3.0
VSS   u_bank0         4.12       3.19       7.31      1.044        3.0
VSS   u_bank1         4.12       3.19       7.31      1.044        3.0
VSS   u_bank2         3.72       3.19       6.91      0.987        3.0
VSS   u_bank3         3.71       3.19       6.90      0.986        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank0        10.40       2.98      13.38      1.911        3.0
VSS   u_bank2        14.15       2.49      16.65      2.378        3.0
===== ========= ========== ========== ========== ========== ==========
