.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 047. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 047 at 1.25
times the peak power of its sign-off power check, 164.72 mW for the slice
and 37.73 mW in each bank. The top's column gives the worst drop of the
top's own cells, and at each bank instance the drop where the top feeds it.
The bank's column is the bank's own worst drop, solved with its pins held at
the supply, and the sum is the drop at the bank's worst cell in that
position. Percentages are of 0.70 V, the typical supply at which the
sign-off power and drop checks work, so the limit of 3% is 21.0 mV. At that
supply the slice draws 188.2 mA on each rail at the peak and 235.3 mA at
1.25 times, 8.96 and 11.21 mA from each of the 21 bumps of a rail on
average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             5.62                  5.62      0.802        3.0
VDD   u_bank0         2.97       3.47       6.44      0.920        3.0
VDD   u_bank1         2.97       3.47       6.44      0.919        3.0
VDD   u_bank2         3.78       3.47       7.24      1.035        3.0
VDD   u_bank3         3.76       3.47       7.23      1.033        3.0
VSS   top             5.24                  5.24      0.749        3.0
VSS   u_bank0         4.17       3.23       7.39      1.056        3.0
VSS   u_bank1         4.17       3.23       7.39      1.056        3.0
VSS   u_bank2         3.76       3.23       6.99      0.998        3.0
VSS   u_bank3         3.75       3.23       6.98      0.997        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank0        10.51       2.90      13.41      1.916        3.0
VSS   u_bank2        14.31       3.04      17.34      2.478        3.0
===== ========= ========== ========== ========== ========== ==========
