.. Written by scripts/power_table.tcl (make power-table) from the
.. sign-off power reports of run 047. Rerun the target, do not edit.

The peak power below is that of the sign-off power check in run 047
(test=workload, mode func, corner TT), over the steady window of the peak
workload. Each SRAM counts with the specification's estimate at full rate,
which the sign-off command adds to it (4.0 mW a fakeram_256x128, 1.5 mW a
fakeram7_256x32, 1.5 mW a fakeregfile_64x64), and with what its run-time
Liberty copy states. That copy carries no internal power, so only the
placeholder's leakage and output switching remain (0.97 mW in each bank,
0.52 mW in the queues). Every bank instance counts with the power of the
bank's own run, so the four are equal. The SRAM views are typical-only
placeholders, so every figure is an estimate.

================================ ========= ========== ================
Item                             Instances  Peak (mW) 1.25 x peak (mW)
================================ ========= ========== ================
Each bank, clock tree                            1.35             1.69
Each bank, registers                             2.02             2.53
Each bank, other logic                           0.73             0.91
Each bank, fakeram_256x128               6      24.84            31.06
Each bank, fakeram7_256x32               1       1.63             2.04
Each bank, total                                30.58            38.22
Banks u_bank0 to u_bank3                 4     122.30           152.88
Top, clock tree                                  1.91             2.39
Top, registers                                   2.23             2.79
Top, other logic                                 0.98             1.23
fakeregfile_64x64                        4       6.52             8.14
Slice, total                                   133.95           167.44
================================ ========= ========== ================

