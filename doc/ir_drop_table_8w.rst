.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 045. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 045 at 1.25
times the peak power of its sign-off power check, 117.35 mW for the slice
and 25.89 mW in each bank. The top's column gives the worst drop of the
top's own cells, and at each bank instance the drop where the top feeds it.
The bank's column is the bank's own worst drop, solved with its pins held at
the supply, and the sum is the drop at the bank's worst cell in that
position. Percentages are of 0.70 V, the typical supply at which the
sign-off power and drop checks work, so the limit of 3% is 21.0 mV. At that
supply the slice draws 134.1 mA on each rail at the peak and 167.6 mA at
1.25 times, 8.94 and 11.18 mA from each of the 15 bumps of a rail on
average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             4.76                  4.76      0.681        3.0
VDD   u_bank0         3.23       1.94       5.16      0.738        3.0
VDD   u_bank1         3.37       1.94       5.31      0.758        3.0
VDD   u_bank2         4.21       1.94       6.15      0.878        3.0
VDD   u_bank3         4.43       1.94       6.37      0.910        3.0
VSS   top             5.68                  5.68      0.812        3.0
VSS   u_bank0         4.39       1.84       6.23      0.890        3.0
VSS   u_bank1         4.34       1.84       6.18      0.882        3.0
VSS   u_bank2         3.60       1.84       5.44      0.777        3.0
VSS   u_bank3         3.57       1.84       5.41      0.773        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank3        10.47       1.28      11.75      1.679        3.0
VSS   u_bank2        11.17       1.40      12.58      1.796        3.0
===== ========= ========== ========== ========== ========== ==========
