.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 033. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 033 at 1.25
times the peak power of its sign-off power check, 161.81 mW for the slice
and 37.06 mW in each bank. The top's column gives the worst drop of the
top's own cells, and at each bank instance the drop where the top feeds it.
The bank's column is the bank's own worst drop, solved with its pins held at
the supply, and the sum is the drop at the bank's worst cell in that
position. Percentages are of 0.70 V, the typical supply at which the
sign-off power and drop checks work, so the limit of 3% is 21.0 mV. At that
supply the slice draws 184.9 mA on each rail at the peak and 231.2 mA at
1.25 times, 8.81 and 11.01 mA from each of the 21 bumps of a rail on
average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             4.98                  4.98      0.712        3.0
VDD   u_bank0         2.92       3.48       6.40      0.914        3.0
VDD   u_bank1         2.91       3.48       6.39      0.913        3.0
VDD   u_bank2         3.71       3.48       7.18      1.026        3.0
VDD   u_bank3         3.69       3.48       7.17      1.024        3.0
VSS   top             5.23                  5.23      0.748        3.0
VSS   u_bank0         4.09       3.04       7.13      1.018        3.0
VSS   u_bank1         4.09       3.04       7.12      1.018        3.0
VSS   u_bank2         3.69       3.04       6.73      0.961        3.0
VSS   u_bank3         3.69       3.04       6.72      0.960        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank0        10.32       3.40      13.71      1.959        3.0
VSS   u_bank2        14.05       2.91      16.96      2.422        3.0
===== ========= ========== ========== ========== ========== ==========
