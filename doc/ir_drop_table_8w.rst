.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 047. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 047 at 1.25
times the peak power of its sign-off power check, 118.28 mW for the slice
and 26.14 mW in each bank. The top's column gives the worst drop of the
top's own cells, and at each bank instance the drop where the top feeds it.
The bank's column is the bank's own worst drop, solved with its pins held at
the supply, and the sum is the drop at the bank's worst cell in that
position. Percentages are of 0.70 V, the typical supply at which the
sign-off power and drop checks work, so the limit of 3% is 21.0 mV. At that
supply the slice draws 135.2 mA on each rail at the peak and 169.0 mA at
1.25 times, 9.01 and 11.26 mA from each of the 15 bumps of a rail on
average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             6.21                  6.21      0.887        3.0
VDD   u_bank0         3.26       1.99       5.25      0.750        3.0
VDD   u_bank1         3.40       1.99       5.40      0.771        3.0
VDD   u_bank2         4.25       1.99       6.24      0.892        3.0
VDD   u_bank3         4.48       1.99       6.47      0.924        3.0
VSS   top             4.73                  4.73      0.676        3.0
VSS   u_bank0         4.43       1.92       6.35      0.907        3.0
VSS   u_bank1         4.38       1.92       6.29      0.899        3.0
VSS   u_bank2         3.64       1.92       5.55      0.793        3.0
VSS   u_bank3         3.60       1.92       5.52      0.788        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank3        10.57       1.40      11.97      1.710        3.0
VSS   u_bank2        11.27       1.56      12.83      1.832        3.0
===== ========= ========== ========== ========== ========== ==========
