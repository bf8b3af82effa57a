.. Written by scripts/power_table.tcl (make power-table) from the
.. sign-off power reports of run 047. Rerun the target, do not edit.

The peak power below is that of the sign-off power check in run 047
(test=workload, mode func, corner TT), over the steady window of the peak
workload. Each SRAM counts with the specification's estimate at full rate,
which the sign-off command adds to it (4.0 mW a fakeram_256x128, 1.5 mW a
fakeram7_256x32, 1.5 mW a fakeregfile_64x64), and with what its run-time
Liberty copy states. That copy carries no internal power, so only the
placeholder's leakage and output switching remain (0.96 mW in each bank,
0.52 mW in the queues). Every bank instance counts with the power of the
bank's own run, so the four are equal. The SRAM views are typical-only
placeholders, so every figure is an estimate.

================================ ========= ========== ================
Item                             Instances  Peak (mW) 1.25 x peak (mW)
================================ ========= ========== ================
Each bank, clock tree                            1.25             1.56
Each bank, registers                             1.82             2.27
Each bank, other logic                           0.66             0.82
Each bank, fakeram_256x128               6      24.83            31.04
Each bank, fakeram7_256x32               1       1.63             2.04
Each bank, total                                30.19            37.73
Banks u_bank0 to u_bank3                 4     120.74           150.93
Top, clock tree                                  1.64             2.06
Top, registers                                   2.01             2.51
Top, other logic                                 0.86             1.08
fakeregfile_64x64                        4       6.52             8.14
Slice, total                                   131.77           164.72
================================ ========= ========== ================

