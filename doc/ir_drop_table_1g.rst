.. Written by scripts/ir_map.py (make ir-maps) from the drop maps of
.. run 047. Rerun the target, do not edit.

The static drop below is solved on the final layouts of run 047 at 1.25
times the peak power of its sign-off power check, 182.42 mW for the slice
and 41.76 mW in each bank, with the specification's SRAM estimates, which
stand for 900 MHz, times 1.111 for the grade's clock rate. The top's column
gives the worst drop of the top's own cells, and at each bank instance the
drop where the top feeds it. The bank's column is the bank's own worst drop,
solved with its pins held at the supply, and the sum is the drop at the
bank's worst cell in that position. Percentages are of 0.70 V, the typical
supply at which the sign-off power and drop checks work, so the limit of 3%
is 21.0 mV. At that supply the slice draws 208.5 mA on each rail at the peak
and 260.6 mA at 1.25 times, 9.93 and 12.41 mA from each of the 21 bumps of a
rail on average.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             5.56                  5.56      0.795        3.0
VDD   u_bank0         3.29       3.70       6.99      0.998        3.0
VDD   u_bank1         3.28       3.70       6.98      0.997        3.0
VDD   u_bank2         4.18       3.70       7.87      1.125        3.0
VDD   u_bank3         4.16       3.70       7.86      1.123        3.0
VSS   top             5.79                  5.79      0.827        3.0
VSS   u_bank0         4.61       3.73       8.34      1.192        3.0
VSS   u_bank1         4.61       3.73       8.34      1.192        3.0
VSS   u_bank2         4.16       3.73       7.89      1.128        3.0
VSS   u_bank3         4.15       3.73       7.89      1.127        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check solves each level at the workload's power, the top
with each bank's power at its instance and fed at one point on each strap
under a bump, where the maps above feed each bump's whole pad. Its worst
drops, scaled to 1.25 times, are listed below beside their sum.

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank0        10.65       2.93      13.58      1.940        3.0
VSS   u_bank2        14.50       2.84      17.34      2.478        3.0
===== ========= ========== ========== ========== ========== ==========
