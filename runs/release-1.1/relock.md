Written by `tb/top/relock.sh` (`make relock`) in the release run of commit 44d76a6. Times are from the signal's return.

| Scenario                           | Link |   Move | Return | Relock                   | Relock us | Rejoin                 | Rejoin us | Case |
|------------------------------------|------|--------|--------|--------------------------|-----------|------------------------|-----------|------|
| tb_relock_full_01                  |   11 |      5 |    761 | realigned at slot 1413   |     18.63 | in frame 1             |     97.00 | pass |
| tb_relock_full_01                  |   14 |  9.375 |   1653 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_01                  |    6 |    2.5 |   1737 | realigned at slot 2374   |     18.20 | in frame 1             |     69.11 | pass |
| tb_relock_full_01                  |   10 |   7.75 |   2070 | realigned at slot 2726   |     18.74 | in frame 1             |     59.60 | pass |
| tb_relock_full_01                  |    0 |  3.875 |   3029 | realigned at slot 3679   |     18.57 | in frame 1             |     32.20 | pass |
| tb_relock_full_01                  |    1 |  4.125 |   3133 | realigned at slot 3778   |     18.43 | in frame 1             |     29.23 | pass |
| tb_relock_full_01                  |    9 |  7.375 |   3255 | realigned at slot 3903   |     18.51 | in frame 1             |     25.74 | pass |
| tb_relock_full_01                  |    7 |  7.125 |   3723 | realigned at slot 4412   |     19.69 | in frame 2             |    130.54 | pass |
| tb_relock_full_01                  |   15 |      1 |   3990 | realigned at slot 4635   |     18.43 | in frame 2             |    122.91 | pass |
| tb_relock_full_02                  |    0 |  1.625 |    232 | realigned at slot 875    |     18.37 | in frame 1             |    112.11 | pass |
| tb_relock_full_02                  |   11 |   2.75 |    913 | realigned at slot 1606   |     19.80 | in frame 1             |     92.66 | pass |
| tb_relock_full_02                  |    3 |   8.25 |    917 | realigned at slot 1560   |     18.37 | in frame 1             |     92.54 | pass |
| tb_relock_full_02                  |   13 |    9.5 |   2127 | realigned at slot 2772   |     18.43 | in frame 1             |     57.97 | pass |
| tb_relock_full_02                  |    6 |  3.375 |   2213 | realigned at slot 2851   |     18.23 | in frame 1             |     55.51 | pass |
| tb_relock_full_02                  |    9 |  0.125 |   2537 | lock kept                |      0.00 | in frame 1             |     46.26 | pass |
| tb_relock_full_02                  |    1 |  8.875 |   3170 | realigned at slot 3826   |     18.74 | in frame 1             |     28.17 | pass |
| tb_relock_full_02                  |    5 |  5.625 |   3708 | realigned at slot 4399   |     19.74 | in frame 2             |    130.97 | pass |
| tb_relock_full_02                  |    2 |      9 |   3920 | realigned at slot 4554   |     18.11 | in frame 2             |    124.91 | pass |
| tb_relock_full_03                  |   13 |  3.625 |    595 | realigned at slot 1232   |     18.20 | in frame 1             |    101.74 | pass |
| tb_relock_full_03                  |   12 |  2.375 |    705 | realigned at slot 1355   |     18.57 | in frame 1             |     98.60 | pass |
| tb_relock_full_03                  |    7 |   1.25 |    937 | realigned at slot 1632   |     19.86 | in frame 1             |     91.97 | pass |
| tb_relock_full_03                  |    6 |   7.25 |   1015 | realigned at slot 1666   |     18.60 | in frame 1             |     89.74 | pass |
| tb_relock_full_03                  |    1 |  2.625 |   1576 | realigned at slot 2237   |     18.89 | in frame 1             |     73.71 | pass |
| tb_relock_full_03                  |    2 |  4.625 |   1757 | realigned at slot 2441   |     19.54 | in frame 1             |     68.54 | pass |
| tb_relock_full_03                  |   11 |    1.5 |   2020 | realigned at slot 2678   |     18.80 | in frame 1             |     61.03 | pass |
| tb_relock_full_03                  |    3 |      8 |   3073 | realigned at slot 3767   |     19.83 | in frame 1             |     30.94 | pass |
| tb_relock_full_03                  |   14 |  3.125 |   3882 | realigned at slot 4544   |     18.91 | in frame 2             |    126.00 | pass |
| tb_relock_full_04                  |    1 |      4 |    166 | realigned at slot 808    |     18.34 | in frame 1             |    114.00 | pass |
| tb_relock_full_04                  |    3 |   3.75 |    419 | realigned at slot 1092   |     19.23 | in frame 1             |    106.77 | pass |
| tb_relock_full_04                  |   11 |  5.125 |    563 | realigned at slot 1203   |     18.29 | in frame 1             |    102.66 | pass |
| tb_relock_full_04                  |   15 |  6.125 |    606 | realigned at slot 1247   |     18.31 | in frame 1             |    101.43 | pass |
| tb_relock_full_04                  |    0 |  2.125 |    608 | realigned at slot 1261   |     18.66 | in frame 1             |    101.37 | pass |
| tb_relock_full_04                  |    5 |  0.625 |    857 | realigned at slot 1495   |     18.23 | in frame 1             |     94.26 | pass |
| tb_relock_full_04                  |   10 |     10 |   1302 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_04                  |    8 |      2 |   1965 | realigned at slot 2657   |     19.77 | in frame 1             |     62.60 | pass |
| tb_relock_full_04                  |    6 |  7.875 |   4038 | realigned at slot 4692   |     18.69 | in frame 2             |    121.54 | pass |
| tb_relock_full_05                  |    6 |  5.375 |    552 | realigned at slot 1200   |     18.51 | in frame 1             |    102.97 | pass |
| tb_relock_full_05                  |    4 |    6.5 |    986 | realigned at slot 1621   |     18.14 | in frame 1             |     90.57 | pass |
| tb_relock_full_05                  |    7 |  8.375 |   1463 | realigned at slot 2131   |     19.09 | in frame 1             |     76.94 | pass |
| tb_relock_full_05                  |   13 |  8.625 |   1660 | realigned at slot 2321   |     18.89 | in frame 1             |     71.31 | pass |
| tb_relock_full_05                  |   11 |    5.5 |   2226 | realigned at slot 2885   |     18.83 | in frame 1             |     55.14 | pass |
| tb_relock_full_05                  |    1 |   8.75 |   2444 | realigned at slot 3088   |     18.40 | in frame 1             |     48.91 | pass |
| tb_relock_full_05                  |   15 |   5.25 |   2620 | realigned at slot 3265   |     18.43 | in frame 1             |     43.89 | pass |
| tb_relock_full_05                  |    0 |      6 |   2860 | realigned at slot 3545   |     19.57 | in frame 1             |     37.03 | pass |
| tb_relock_full_05                  |   14 |    4.5 |   3655 | realigned at slot 4307   |     18.63 | in frame 2             |    132.49 | pass |
| tb_relock_full_06                  |    8 |   3.25 |    688 | realigned at slot 1347   |     18.83 | in frame 1             |     99.09 | pass |
| tb_relock_full_06                  |   12 |      3 |    823 | realigned at slot 1472   |     18.54 | in frame 1             |     95.23 | pass |
| tb_relock_full_06                  |    6 |   1.75 |    825 | realigned at slot 1482   |     18.77 | in frame 1             |     95.17 | pass |
| tb_relock_full_06                  |   14 |   0.25 |   1098 | lock kept                |      0.00 | in frame 1             |     87.37 | pass |
| tb_relock_full_06                  |    1 |    0.5 |   1175 | realigned at slot 1830   |     18.71 | in frame 1             |     85.17 | pass |
| tb_relock_full_06                  |   13 |  0.875 |   1295 | realigned at slot 1936   |     18.31 | in frame 1             |     81.74 | pass |
| tb_relock_full_06                  |    0 |   5.75 |   1917 | realigned at slot 2612   |     19.86 | in frame 1             |     63.97 | pass |
| tb_relock_full_06                  |    5 |  6.875 |   2955 | realigned at slot 3649   |     19.83 | in frame 1             |     34.31 | pass |
| tb_relock_full_06                  |   11 |  4.375 |   3328 | realigned at slot 4001   |     19.23 | in frame 1             |     23.66 | pass |
| tb_relock_full_07                  |   14 |    7.5 |    454 | realigned at slot 1133   |     19.40 | in frame 1             |    105.77 | pass |
| tb_relock_full_07                  |    1 |  9.875 |   1245 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_07                  |    4 |  7.625 |   1599 | realigned at slot 2243   |     18.40 | in frame 1             |     73.06 | pass |
| tb_relock_full_07                  |    9 |   4.25 |   2106 | realigned at slot 2797   |     19.74 | in frame 1             |     58.57 | pass |
| tb_relock_full_07                  |    8 |  4.875 |   2359 | realigned at slot 3024   |     19.00 | in frame 1             |     51.34 | pass |
| tb_relock_full_07                  |    2 |  8.125 |   2766 | realigned at slot 3441   |     19.29 | in frame 1             |     39.71 | pass |
| tb_relock_full_07                  |   15 |      0 |   3218 | lock kept                |      0.00 | in frame 1             |     26.80 | pass |
| tb_relock_full_07                  |    3 |  6.375 |   3360 | realigned at slot 4009   |     18.54 | in frame 1             |     22.74 | pass |
| tb_relock_full_07                  |   13 |  9.625 |   3918 | realigned at slot 4576   |     18.80 | in frame 2             |    124.97 | pass |
| tb_relock_full_08                  |    7 |  6.625 |    568 | realigned at slot 1252   |     19.54 | in frame 1             |    102.51 | pass |
| tb_relock_full_08                  |   10 |  2.875 |   1081 | realigned at slot 1722   |     18.31 | in frame 1             |     87.86 | pass |
| tb_relock_full_08                  |   14 |    8.5 |   1202 | realigned at slot 1843   |     18.31 | in frame 1             |     84.40 | pass |
| tb_relock_full_08                  |    4 |   6.75 |   1651 | realigned at slot 2299   |     18.51 | in frame 1             |     71.57 | pass |
| tb_relock_full_08                  |   11 |  1.875 |   3106 | realigned at slot 3748   |     18.34 | in frame 1             |     30.00 | pass |
| tb_relock_full_08                  |    0 |  9.125 |   3368 | realigned at slot 4009   |     18.31 | in frame 1             |     22.51 | pass |
| tb_relock_full_08                  |   12 |   4.75 |   3579 | realigned at slot 4239   |     18.86 | in frame 2             |    134.66 | pass |
| tb_relock_full_08                  |    5 |  1.375 |   3981 | realigned at slot 4643   |     18.91 | in frame 2             |    123.17 | pass |
| tb_relock_full_08                  |    2 |   0.75 |   4082 | realigned at slot 4734   |     18.63 | in frame 2             |    120.29 | pass |
| tb_relock_full_09                  |    3 |  1.125 |    709 | realigned at slot 1404   |     19.86 | in frame 1             |     98.49 | pass |
| tb_relock_full_09                  |    6 |  0.375 |   1244 | realigned at slot 1902   |     18.80 | in frame 1             |     83.20 | pass |
| tb_relock_full_09                  |   13 |  5.875 |   1530 | realigned at slot 2171   |     18.31 | in frame 1             |     75.03 | pass |
| tb_relock_full_09                  |    5 |      7 |   1693 | realigned at slot 2326   |     18.09 | in frame 1             |     70.37 | pass |
| tb_relock_full_09                  |    7 |   6.25 |   1794 | realigned at slot 2490   |     19.89 | in frame 1             |     67.49 | pass |
| tb_relock_full_09                  |   10 |   9.25 |   1912 | realigned at slot 2567   |     18.71 | in frame 1             |     64.11 | pass |
| tb_relock_full_09                  |   12 |   9.75 |   2653 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_09                  |    8 |   2.25 |   2762 | realigned at slot 3415   |     18.66 | in frame 1             |     39.83 | pass |
| tb_relock_full_09                  |   15 |    3.5 |   2935 | realigned at slot 3572   |     18.20 | in frame 1             |     34.89 | pass |
| tb_relock_full_common_3_gaps       |    0 |      3 |   1606 | realigned at slot 2284   |     19.37 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    1 |      3 |   1606 | realigned at slot 2297   |     19.74 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    2 |      3 |   1606 | realigned at slot 2251   |     18.43 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    3 |      3 |   1606 | realigned at slot 2287   |     19.46 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    4 |      3 |   1606 | realigned at slot 2268   |     18.91 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    5 |      3 |   1606 | realigned at slot 2253   |     18.49 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    6 |      3 |   1606 | realigned at slot 2260   |     18.69 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    7 |      3 |   1606 | realigned at slot 2297   |     19.74 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    8 |      3 |   1606 | realigned at slot 2274   |     19.09 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    9 |      3 |   1606 | realigned at slot 2256   |     18.57 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   10 |      3 |   1606 | realigned at slot 2305   |     19.97 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   11 |      3 |   1606 | realigned at slot 2240   |     18.11 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   12 |      3 |   1606 | realigned at slot 2262   |     18.74 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   13 |      3 |   1606 | realigned at slot 2250   |     18.40 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   14 |      3 |   1606 | realigned at slot 2242   |     18.17 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   15 |      3 |   1606 | realigned at slot 2296   |     19.71 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_no_gaps    |    0 |      3 |   2324 | realigned at slot 2966   |     18.34 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    1 |      3 |   2324 | realigned at slot 3023   |     19.97 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    2 |      3 |   2324 | realigned at slot 3007   |     19.51 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    3 |      3 |   2324 | realigned at slot 2972   |     18.51 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    4 |      3 |   2324 | realigned at slot 2979   |     18.71 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    5 |      3 |   2324 | realigned at slot 2979   |     18.71 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    6 |      3 |   2324 | realigned at slot 2963   |     18.26 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    7 |      3 |   2324 | realigned at slot 2958   |     18.11 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    8 |      3 |   2324 | realigned at slot 2964   |     18.29 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    9 |      3 |   2324 | realigned at slot 2971   |     18.49 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   10 |      3 |   2324 | realigned at slot 2974   |     18.57 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   11 |      3 |   2324 | realigned at slot 2984   |     18.86 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   12 |      3 |   2324 | realigned at slot 2984   |     18.86 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   13 |      3 |   2324 | realigned at slot 2960   |     18.17 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   14 |      3 |   2324 | realigned at slot 2983   |     18.83 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   15 |      3 |   2324 | realigned at slot 2993   |     19.11 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_7_gaps       |    0 |      7 |    255 | realigned at slot 928    |     19.23 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    1 |      7 |    255 | realigned at slot 916    |     18.89 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    2 |      7 |    255 | realigned at slot 947    |     19.77 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    3 |      7 |    255 | realigned at slot 914    |     18.83 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    4 |      7 |    255 | realigned at slot 950    |     19.86 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    5 |      7 |    255 | realigned at slot 938    |     19.51 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    6 |      7 |    255 | realigned at slot 903    |     18.51 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    7 |      7 |    255 | realigned at slot 893    |     18.23 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    8 |      7 |    255 | realigned at slot 947    |     19.77 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |    9 |      7 |    255 | realigned at slot 949    |     19.83 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |   10 |      7 |    255 | realigned at slot 902    |     18.49 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |   11 |      7 |    255 | realigned at slot 897    |     18.34 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |   12 |      7 |    255 | realigned at slot 892    |     18.20 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |   13 |      7 |    255 | realigned at slot 923    |     19.09 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |   14 |      7 |    255 | realigned at slot 926    |     19.17 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_gaps       |   15 |      7 |    255 | realigned at slot 892    |     18.20 | in frame 1             |    111.49 | pass |
| tb_relock_full_common_7_no_gaps    |    0 |      7 |   2677 | realigned at slot 3336   |     18.83 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    1 |      7 |   2677 | realigned at slot 3320   |     18.37 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    2 |      7 |   2677 | realigned at slot 3365   |     19.66 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    3 |      7 |   2677 | realigned at slot 3331   |     18.69 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    4 |      7 |   2677 | realigned at slot 3341   |     18.97 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    5 |      7 |   2677 | realigned at slot 3321   |     18.40 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    6 |      7 |   2677 | realigned at slot 3335   |     18.80 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    7 |      7 |   2677 | realigned at slot 3343   |     19.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    8 |      7 |   2677 | realigned at slot 3320   |     18.37 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    9 |      7 |   2677 | realigned at slot 3344   |     19.06 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   10 |      7 |   2677 | realigned at slot 3324   |     18.49 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   11 |      7 |   2677 | realigned at slot 3325   |     18.51 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   12 |      7 |   2677 | realigned at slot 3372   |     19.86 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   13 |      7 |   2677 | realigned at slot 3317   |     18.29 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   14 |      7 |   2677 | realigned at slot 3331   |     18.69 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   15 |      7 |   2677 | realigned at slot 3333   |     18.74 | in frame 1 unconfirmed |     41.11 | pass |

145 cases, 4 missed
tb_relock_full_01: 5594 passed, 1 failed (exit 1, 88 s, build/tb/logs/top_tb_relock_full_01.log)
tb_relock_full_02: 5595 passed, 0 failed (exit 0, 86 s, finish at 1ms; walltime 85.951 s; speed 12.677 us/s, build/tb/logs/top_tb_relock_full_02.log)
tb_relock_full_03: 5597 passed, 0 failed (exit 0, 84 s, finish at 1ms; walltime 83.774 s; speed 12.455 us/s, build/tb/logs/top_tb_relock_full_03.log)
tb_relock_full_04: 5594 passed, 1 failed (exit 1, 87 s, build/tb/logs/top_tb_relock_full_04.log)
tb_relock_full_05: 5597 passed, 0 failed (exit 0, 74 s, finish at 1ms; walltime 74.345 s; speed 13.774 us/s, build/tb/logs/top_tb_relock_full_05.log)
tb_relock_full_06: 5595 passed, 0 failed (exit 0, 73 s, finish at 1ms; walltime 72.416 s; speed 14.152 us/s, build/tb/logs/top_tb_relock_full_06.log)
tb_relock_full_07: 5590 passed, 1 failed (exit 1, 73 s, build/tb/logs/top_tb_relock_full_07.log)
tb_relock_full_08: 5597 passed, 0 failed (exit 0, 67 s, finish at 1ms; walltime 67.443 s; speed 15.186 us/s, build/tb/logs/top_tb_relock_full_08.log)
tb_relock_full_09: 5594 passed, 1 failed (exit 1, 81 s, build/tb/logs/top_tb_relock_full_09.log)
tb_relock_full_common_3_gaps: 5632 passed, 0 failed (exit 0, 84 s, finish at 1ms; walltime 84.413 s; speed 12.305 us/s, build/tb/logs/top_tb_relock_full_common_3_gaps.log)
tb_relock_full_common_3_no_gaps: 5632 passed, 0 failed (exit 0, 86 s, finish at 1ms; walltime 85.716 s; speed 12.127 us/s, build/tb/logs/top_tb_relock_full_common_3_no_gaps.log)
tb_relock_full_common_7_gaps: 5632 passed, 0 failed (exit 0, 82 s, finish at 1ms; walltime 82.199 s; speed 12.733 us/s, build/tb/logs/top_tb_relock_full_common_7_gaps.log)
tb_relock_full_common_7_no_gaps: 5632 passed, 0 failed (exit 0, 75 s, finish at 1ms; walltime 74.840 s; speed 14.007 us/s, build/tb/logs/top_tb_relock_full_common_7_no_gaps.log)
