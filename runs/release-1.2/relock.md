# Relock at full size, release 1.2

Written by `tb/top/relock.sh` in `make relock` on a clean clone of 15fd5d9, whose RTL is that of the release commit fa2f1e0 (first line of its table below). One row per drawn case; a case passes when the link relocks and rejoins within two frame times (234.06 us) from its return, or is sent with its unconfirmed bit. The failed checks of each run, apart from its cases, are in the release record.

    Relock at full size, 2026-12-21, 15fd5d9, 794 s

| Scenario                           | Link |   Move | Return | Relock                   | Relock us | Rejoin                 | Rejoin us | Case |
|------------------------------------|------|--------|--------|--------------------------|-----------|------------------------|-----------|------|
| tb_relock_full_01                  |   11 |      5 |    761 | realigned at slot 763    |      0.06 | in frame 1             |     97.00 | pass |
| tb_relock_full_01                  |   14 |  9.375 |   1653 | lock kept                |      0.00 | in frame 1             |     71.51 | pass |
| tb_relock_full_01                  |    6 |    2.5 |   1737 | realigned at slot 1738   |      0.03 | in frame 1             |     69.11 | pass |
| tb_relock_full_01                  |   10 |   7.75 |   2070 | realigned at slot 2071   |      0.03 | in frame 1             |     59.60 | pass |
| tb_relock_full_01                  |    0 |  3.875 |   3029 | realigned at slot 3033   |      0.11 | in frame 1             |     32.20 | pass |
| tb_relock_full_01                  |    1 |  4.125 |   3133 | realigned at slot 3134   |      0.03 | in frame 1             |     29.23 | pass |
| tb_relock_full_01                  |    9 |  7.375 |   3255 | realigned at slot 3257   |      0.06 | in frame 1             |     25.74 | pass |
| tb_relock_full_01                  |    7 |  7.125 |   3723 | realigned at slot 3724   |      0.03 | in frame 1             |     12.37 | pass |
| tb_relock_full_01                  |   15 |      1 |   3990 | realigned at slot 3994   |      0.11 | in frame 1             |      4.74 | pass |
| tb_relock_full_02                  |    0 |  1.625 |    232 | realigned at slot 238    |      0.17 | in frame 1             |    112.11 | pass |
| tb_relock_full_02                  |   11 |   2.75 |    913 | realigned at slot 914    |      0.03 | in frame 1             |     92.66 | pass |
| tb_relock_full_02                  |    3 |   8.25 |    917 | realigned at slot 918    |      0.03 | in frame 1             |     92.54 | pass |
| tb_relock_full_02                  |   13 |    9.5 |   2127 | realigned at slot 2128   |      0.03 | in frame 1             |     57.97 | pass |
| tb_relock_full_02                  |    6 |  3.375 |   2213 | realigned at slot 2891   |     19.37 | in frame 1             |     55.51 | pass |
| tb_relock_full_02                  |    9 |  0.125 |   2537 | lock kept                |      0.00 | in frame 1             |     46.26 | pass |
| tb_relock_full_02                  |    1 |  8.875 |   3170 | realigned at slot 3171   |      0.03 | in frame 1             |     28.17 | pass |
| tb_relock_full_02                  |    5 |  5.625 |   3708 | realigned at slot 3709   |      0.03 | in frame 1             |     12.80 | pass |
| tb_relock_full_02                  |    2 |      9 |   3920 | realigned at slot 3921   |      0.03 | in frame 1             |      6.74 | pass |
| tb_relock_full_03                  |   13 |  3.625 |    595 | realigned at slot 596    |      0.03 | in frame 1             |    101.74 | pass |
| tb_relock_full_03                  |   12 |  2.375 |    705 | realigned at slot 706    |      0.03 | in frame 1             |     98.60 | pass |
| tb_relock_full_03                  |    7 |   1.25 |    937 | realigned at slot 940    |      0.09 | in frame 1             |     91.97 | pass |
| tb_relock_full_03                  |    6 |   7.25 |   1015 | realigned at slot 1016   |      0.03 | in frame 1             |     89.74 | pass |
| tb_relock_full_03                  |    1 |  2.625 |   1576 | realigned at slot 1577   |      0.03 | in frame 1             |     73.71 | pass |
| tb_relock_full_03                  |    2 |  4.625 |   1757 | realigned at slot 1758   |      0.03 | in frame 1             |     68.54 | pass |
| tb_relock_full_03                  |   11 |    1.5 |   2020 | realigned at slot 2021   |      0.03 | in frame 1             |     61.03 | pass |
| tb_relock_full_03                  |    3 |      8 |   3073 | realigned at slot 3074   |      0.03 | in frame 1             |     30.94 | pass |
| tb_relock_full_03                  |   14 |  3.125 |   3882 | realigned at slot 3885   |      0.09 | in frame 1             |      7.83 | pass |
| tb_relock_full_04                  |    1 |      4 |    166 | realigned at slot 170    |      0.11 | in frame 1             |    114.00 | pass |
| tb_relock_full_04                  |    3 |   3.75 |    419 | realigned at slot 421    |      0.06 | in frame 1             |    106.77 | pass |
| tb_relock_full_04                  |   11 |  5.125 |    563 | realigned at slot 567    |      0.11 | in frame 1             |    102.66 | pass |
| tb_relock_full_04                  |   15 |  6.125 |    606 | realigned at slot 607    |      0.03 | in frame 1             |    101.43 | pass |
| tb_relock_full_04                  |    0 |  2.125 |    608 | realigned at slot 609    |      0.03 | in frame 1             |    101.37 | pass |
| tb_relock_full_04                  |    5 |  0.625 |    857 | realigned at slot 860    |      0.09 | in frame 1             |     94.26 | pass |
| tb_relock_full_04                  |   10 |     10 |   1302 | lock kept                |      0.00 | in frame 1             |     81.54 | pass |
| tb_relock_full_04                  |    8 |      2 |   1965 | realigned at slot 1966   |      0.03 | in frame 1             |     62.60 | pass |
| tb_relock_full_04                  |    6 |  7.875 |   4038 | realigned at slot 4039   |      0.03 | in frame 1             |      3.37 | pass |
| tb_relock_full_05                  |    6 |  5.375 |    552 | realigned at slot 1218   |     19.03 | in frame 1             |    102.97 | pass |
| tb_relock_full_05                  |    4 |    6.5 |    986 | realigned at slot 987    |      0.03 | in frame 1             |     90.57 | pass |
| tb_relock_full_05                  |    7 |  8.375 |   1463 | realigned at slot 1464   |      0.03 | in frame 1             |     76.94 | pass |
| tb_relock_full_05                  |   13 |  8.625 |   1660 | realigned at slot 1661   |      0.03 | in frame 1             |     71.31 | pass |
| tb_relock_full_05                  |   11 |    5.5 |   2226 | realigned at slot 2229   |      0.09 | in frame 1             |     55.14 | pass |
| tb_relock_full_05                  |    1 |   8.75 |   2444 | realigned at slot 2445   |      0.03 | in frame 1             |     48.91 | pass |
| tb_relock_full_05                  |   15 |   5.25 |   2620 | realigned at slot 2621   |      0.03 | in frame 1             |     43.89 | pass |
| tb_relock_full_05                  |    0 |      6 |   2860 | realigned at slot 2866   |      0.17 | in frame 1             |     37.03 | pass |
| tb_relock_full_05                  |   14 |    4.5 |   3655 | realigned at slot 3657   |      0.06 | in frame 1             |     14.31 | pass |
| tb_relock_full_06                  |    8 |   3.25 |    688 | realigned at slot 689    |      0.03 | in frame 1             |     99.09 | pass |
| tb_relock_full_06                  |   12 |      3 |    823 | realigned at slot 825    |      0.06 | in frame 1             |     95.23 | pass |
| tb_relock_full_06                  |    6 |   1.75 |    825 | realigned at slot 826    |      0.03 | in frame 1             |     95.17 | pass |
| tb_relock_full_06                  |   14 |   0.25 |   1098 | lock kept                |      0.00 | in frame 1             |     87.37 | pass |
| tb_relock_full_06                  |    1 |    0.5 |   1175 | realigned at slot 1825   |     18.57 | in frame 1             |     85.17 | pass |
| tb_relock_full_06                  |   13 |  0.875 |   1295 | realigned at slot 1296   |      0.03 | in frame 1             |     81.74 | pass |
| tb_relock_full_06                  |    0 |   5.75 |   1917 | realigned at slot 1918   |      0.03 | in frame 1             |     63.97 | pass |
| tb_relock_full_06                  |    5 |  6.875 |   2955 | realigned at slot 2956   |      0.03 | in frame 1             |     34.31 | pass |
| tb_relock_full_06                  |   11 |  4.375 |   3328 | realigned at slot 3329   |      0.03 | in frame 1             |     23.66 | pass |
| tb_relock_full_07                  |   14 |    7.5 |    454 | realigned at slot 455    |      0.03 | in frame 1             |    105.77 | pass |
| tb_relock_full_07                  |    1 |  9.875 |   1245 | lock kept                |      0.00 | in frame 1             |     83.17 | pass |
| tb_relock_full_07                  |    4 |  7.625 |   1599 | realigned at slot 1600   |      0.03 | in frame 1             |     73.06 | pass |
| tb_relock_full_07                  |    9 |   4.25 |   2106 | realigned at slot 2111   |      0.14 | in frame 1             |     58.57 | pass |
| tb_relock_full_07                  |    8 |  4.875 |   2359 | realigned at slot 2360   |      0.03 | in frame 1             |     51.34 | pass |
| tb_relock_full_07                  |    2 |  8.125 |   2766 | realigned at slot 2767   |      0.03 | in frame 1             |     39.71 | pass |
| tb_relock_full_07                  |   15 |      0 |   3218 | lock kept                |      0.00 | in frame 1             |     26.80 | pass |
| tb_relock_full_07                  |    3 |  6.375 |   3360 | realigned at slot 3361   |      0.03 | in frame 1             |     22.74 | pass |
| tb_relock_full_07                  |   13 |  9.625 |   3918 | realigned at slot 3919   |      0.03 | in frame 1             |      6.80 | pass |
| tb_relock_full_08                  |    7 |  6.625 |    568 | realigned at slot 569    |      0.03 | in frame 1             |    102.51 | pass |
| tb_relock_full_08                  |   10 |  2.875 |   1081 | realigned at slot 1086   |      0.14 | in frame 1             |     87.86 | pass |
| tb_relock_full_08                  |   14 |    8.5 |   1202 | realigned at slot 1203   |      0.03 | in frame 1             |     84.40 | pass |
| tb_relock_full_08                  |    4 |   6.75 |   1651 | realigned at slot 1652   |      0.03 | in frame 1             |     71.57 | pass |
| tb_relock_full_08                  |   11 |  1.875 |   3106 | realigned at slot 3107   |      0.03 | in frame 1             |     30.00 | pass |
| tb_relock_full_08                  |    0 |  9.125 |   3368 | realigned at slot 3369   |      0.03 | in frame 1             |     22.51 | pass |
| tb_relock_full_08                  |   12 |   4.75 |   3579 | realigned at slot 3580   |      0.03 | in frame 1             |     16.49 | pass |
| tb_relock_full_08                  |    5 |  1.375 |   3981 | realigned at slot 3982   |      0.03 | in frame 1             |      5.00 | pass |
| tb_relock_full_08                  |    2 |   0.75 |   4082 | realigned at slot 4084   |      0.06 | in frame 1             |      2.11 | pass |
| tb_relock_full_09                  |    3 |  1.125 |    709 | realigned at slot 711    |      0.06 | in frame 1             |     98.49 | pass |
| tb_relock_full_09                  |    6 |  0.375 |   1244 | realigned at slot 1892   |     18.51 | in frame 1             |     83.20 | pass |
| tb_relock_full_09                  |   13 |  5.875 |   1530 | realigned at slot 1534   |      0.11 | in frame 1             |     75.03 | pass |
| tb_relock_full_09                  |    5 |      7 |   1693 | realigned at slot 1694   |      0.03 | in frame 1             |     70.37 | pass |
| tb_relock_full_09                  |    7 |   6.25 |   1794 | realigned at slot 1795   |      0.03 | in frame 1             |     67.49 | pass |
| tb_relock_full_09                  |   10 |   9.25 |   1912 | realigned at slot 1913   |      0.03 | in frame 1             |     64.11 | pass |
| tb_relock_full_09                  |   12 |   9.75 |   2653 | lock kept                |      0.00 | in frame 1             |     42.94 | pass |
| tb_relock_full_09                  |    8 |   2.25 |   2762 | realigned at slot 2763   |      0.03 | in frame 1             |     39.83 | pass |
| tb_relock_full_09                  |   15 |    3.5 |   2935 | realigned at slot 2938   |      0.09 | in frame 1             |     34.89 | pass |
| tb_relock_full_common_3_gaps       |    0 |      3 |   1606 | realigned at slot 1611   |      0.14 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    1 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    2 |      3 |   1606 | realigned at slot 1608   |      0.06 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    3 |      3 |   1606 | realigned at slot 1611   |      0.14 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    4 |      3 |   1606 | realigned at slot 1608   |      0.06 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    5 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    6 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    7 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    8 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |    9 |      3 |   1606 | realigned at slot 1609   |      0.09 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   10 |      3 |   1606 | realigned at slot 1612   |      0.17 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   11 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   12 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   13 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   14 |      3 |   1606 | realigned at slot 1609   |      0.09 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_gaps       |   15 |      3 |   1606 | realigned at slot 1607   |      0.03 | in frame 1             |     72.86 | pass |
| tb_relock_full_common_3_no_gaps    |    0 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    1 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    2 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    3 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    4 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    5 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    6 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    7 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    8 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |    9 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   10 |      3 |   2324 | realigned at slot 2327   |      0.09 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   11 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   12 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   13 |      3 |   2324 | realigned at slot 2326   |      0.06 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   14 |      3 |   2324 | realigned at slot 2326   |      0.06 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_3_no_gaps    |   15 |      3 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_common_7_gaps       |    0 |      7 |    255 | realigned at slot 258    |      0.09 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    1 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    2 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    3 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    4 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    5 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    6 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    7 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    8 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |    9 |      7 |    255 | realigned at slot 258    |      0.09 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |   10 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |   11 |      7 |    255 | realigned at slot 257    |      0.06 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |   12 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |   13 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |   14 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_gaps       |   15 |      7 |    255 | realigned at slot 256    |      0.03 | in frame 1             |    111.46 | pass |
| tb_relock_full_common_7_no_gaps    |    0 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    1 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    2 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    3 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    4 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    5 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    6 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    7 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    8 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |    9 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   10 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   11 |      7 |   2677 | realigned at slot 2679   |      0.06 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   12 |      7 |   2677 | realigned at slot 2679   |      0.06 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   13 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   14 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_common_7_no_gaps    |   15 |      7 |   2677 | realigned at slot 2678   |      0.03 | in frame 1 unconfirmed |     41.11 | pass |
| tb_relock_full_constant_1280_3     |    1 |      3 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_3     |    2 |      3 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_3     |    7 |      3 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_3     |   11 |      3 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_3     |   15 |      3 |   5406 | lock kept                |      0.00 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_7     |    0 |      7 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_7     |    1 |      7 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_7     |    7 |      7 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_7     |    8 |      7 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_1280_7     |   13 |      7 |   5406 | realigned at slot 5407   |      0.03 | in frame 2             |    153.31 | pass |
| tb_relock_full_constant_40_3       |    0 |      3 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_3       |    3 |      3 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_3       |    8 |      3 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_3       |    9 |      3 |   4166 | lock kept                |      0.00 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_3       |   10 |      3 |   4166 | lock kept                |      0.00 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_7       |    3 |      7 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_7       |    7 |      7 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_7       |   10 |      7 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_7       |   14 |      7 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_constant_40_7       |   15 |      7 |   4166 | realigned at slot 4167   |      0.03 | in frame 2             |    117.89 | pass |
| tb_relock_full_grid_0_gaps_early   |    0 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    1 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    2 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    3 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    4 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    5 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    6 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    7 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    8 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |    9 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |   10 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |   11 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |   12 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |   13 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |   14 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_early   |   15 |      0 |   4532 | lock kept                |      0.00 | in frame 2             |    107.43 | pass |
| tb_relock_full_grid_0_gaps_late    |    0 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    1 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    2 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    3 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    4 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    5 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    6 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    7 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    8 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |    9 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |   10 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |   11 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |   12 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |   13 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |   14 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_gaps_late    |   15 |      0 |   7963 | lock kept                |      0.00 | in frame 2             |      9.40 | pass |
| tb_relock_full_grid_0_no_gaps_early |    0 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    1 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    2 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    3 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    4 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    5 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    6 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    7 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    8 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |    9 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |   10 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |   11 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |   12 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |   13 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |   14 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_early |   15 |      0 |   4152 | lock kept                |      0.00 | no rejoin              |         - | miss |
| tb_relock_full_grid_0_no_gaps_late |    0 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    1 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    2 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    3 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    4 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    5 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    6 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    7 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    8 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |    9 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |   10 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |   11 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |   12 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |   13 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |   14 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_0_no_gaps_late |   15 |      0 |   7912 | lock kept                |      0.00 | in frame 2 unconfirmed |      8.57 | pass |
| tb_relock_full_grid_10_gaps_early  |    0 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    1 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    2 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    3 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    4 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    5 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    6 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    7 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    8 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |    9 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |   10 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |   11 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |   12 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |   13 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |   14 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_early  |   15 |     10 |   4344 | lock kept                |      0.00 | in frame 2             |    112.80 | pass |
| tb_relock_full_grid_10_gaps_late   |    0 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    1 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    2 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    3 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    4 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    5 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    6 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    7 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    8 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |    9 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |   10 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |   11 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |   12 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |   13 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |   14 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_gaps_late   |   15 |     10 |   7648 | lock kept                |      0.00 | in frame 2             |     18.40 | pass |
| tb_relock_full_grid_10_no_gaps_early |    0 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    1 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    2 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    3 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    4 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    5 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    6 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    7 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    8 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |    9 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |   10 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |   11 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |   12 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |   13 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |   14 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_early |   15 |     10 |   4223 | lock kept                |      0.00 | in frame 2 unconfirmed |    113.97 | pass |
| tb_relock_full_grid_10_no_gaps_late |    0 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    1 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    2 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    3 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    4 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    5 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    6 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    7 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    8 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |    9 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |   10 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |   11 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |   12 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |   13 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |   14 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_10_no_gaps_late |   15 |     10 |   7824 | lock kept                |      0.00 | in frame 2 unconfirmed |     11.09 | pass |
| tb_relock_full_grid_3_gaps_early   |    0 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    1 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    2 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    3 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    4 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    5 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    6 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    7 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    8 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |    9 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |   10 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |   11 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |   12 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |   13 |      3 |   4508 | realigned at slot 4511   |      0.09 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |   14 |      3 |   4508 | realigned at slot 4509   |      0.03 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_early   |   15 |      3 |   4508 | realigned at slot 4510   |      0.06 | in frame 2             |    108.11 | pass |
| tb_relock_full_grid_3_gaps_late    |    0 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    1 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    2 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    3 |      3 |   8124 | realigned at slot 8127   |      0.09 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    4 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    5 |      3 |   8124 | realigned at slot 8126   |      0.06 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    6 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    7 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    8 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |    9 |      3 |   8124 | realigned at slot 8126   |      0.06 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |   10 |      3 |   8124 | realigned at slot 8126   |      0.06 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |   11 |      3 |   8124 | realigned at slot 8126   |      0.06 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |   12 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |   13 |      3 |   8124 | realigned at slot 8126   |      0.06 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |   14 |      3 |   8124 | realigned at slot 8125   |      0.03 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_gaps_late    |   15 |      3 |   8124 | realigned at slot 8126   |      0.06 | in frame 2             |      4.80 | pass |
| tb_relock_full_grid_3_no_gaps_early |    0 |      3 |   4275 | realigned at slot 4278   |      0.09 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    1 |      3 |   4275 | realigned at slot 4280   |      0.14 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    2 |      3 |   4275 | realigned at slot 4278   |      0.09 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    3 |      3 |   4275 | realigned at slot 4278   |      0.09 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    4 |      3 |   4275 | realigned at slot 4279   |      0.11 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    5 |      3 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    6 |      3 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    7 |      3 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    8 |      3 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |    9 |      3 |   4275 | realigned at slot 4282   |      0.20 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |   10 |      3 |   4275 | realigned at slot 4280   |      0.14 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |   11 |      3 |   4275 | realigned at slot 4280   |      0.14 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |   12 |      3 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |   13 |      3 |   4275 | realigned at slot 4279   |      0.11 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |   14 |      3 |   4275 | realigned at slot 4278   |      0.09 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_early |   15 |      3 |   4275 | realigned at slot 4279   |      0.11 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_grid_3_no_gaps_late |    0 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    1 |      3 |   8026 | realigned at slot 8028   |      0.06 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    2 |      3 |   8026 | realigned at slot 8029   |      0.09 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    3 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    4 |      3 |   8026 | realigned at slot 8030   |      0.11 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    5 |      3 |   8026 | realigned at slot 8028   |      0.06 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    6 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    7 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    8 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |    9 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |   10 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |   11 |      3 |   8026 | realigned at slot 8028   |      0.06 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |   12 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |   13 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |   14 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_3_no_gaps_late |   15 |      3 |   8026 | realigned at slot 8027   |      0.03 | in frame 2 unconfirmed |      5.31 | pass |
| tb_relock_full_grid_7_gaps_early   |    0 |      7 |   4482 | realigned at slot 4484   |      0.06 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    1 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    2 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    3 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    4 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    5 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    6 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    7 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    8 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |    9 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |   10 |      7 |   4482 | realigned at slot 4485   |      0.09 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |   11 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |   12 |      7 |   4482 | realigned at slot 4484   |      0.06 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |   13 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |   14 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_early   |   15 |      7 |   4482 | realigned at slot 4483   |      0.03 | in frame 2             |    108.86 | pass |
| tb_relock_full_grid_7_gaps_late    |    0 |      7 |   7750 | realigned at slot 7752   |      0.06 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    1 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    2 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    3 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    4 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    5 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    6 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    7 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    8 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |    9 |      7 |   7750 | realigned at slot 7753   |      0.09 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |   10 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |   11 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |   12 |      7 |   7750 | realigned at slot 7752   |      0.06 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |   13 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |   14 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_gaps_late    |   15 |      7 |   7750 | realigned at slot 7751   |      0.03 | in frame 2             |     15.49 | pass |
| tb_relock_full_grid_7_no_gaps_early |    0 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    1 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    2 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    3 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    4 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    5 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    6 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    7 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    8 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |    9 |      7 |   4193 | realigned at slot 4195   |      0.06 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |   10 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |   11 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |   12 |      7 |   4193 | realigned at slot 4196   |      0.09 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |   13 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |   14 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_early |   15 |      7 |   4193 | realigned at slot 4194   |      0.03 | no rejoin              |         - | miss |
| tb_relock_full_grid_7_no_gaps_late |    0 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    1 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    2 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    3 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    4 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    5 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    6 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    7 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    8 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |    9 |      7 |   7715 | realigned at slot 7718   |      0.09 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |   10 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |   11 |      7 |   7715 | realigned at slot 7721   |      0.17 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |   12 |      7 |   7715 | realigned at slot 7717   |      0.06 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |   13 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |   14 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_grid_7_no_gaps_late |   15 |      7 |   7715 | realigned at slot 7716   |      0.03 | in frame 2 unconfirmed |     14.20 | pass |
| tb_relock_full_period_0_gaps_early |    0 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    1 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    2 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    3 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    4 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    5 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    6 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    7 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    8 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |    9 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |   10 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |   11 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |   12 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |   13 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |   14 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_early |   15 |      0 |   4456 | lock kept                |      0.00 | in frame 2             |    109.60 | pass |
| tb_relock_full_period_0_gaps_late  |    0 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    1 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    2 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    3 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    4 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    5 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    6 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    7 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    8 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |    9 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |   10 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |   11 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |   12 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |   13 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |   14 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_gaps_late  |   15 |      0 |   7698 | lock kept                |      0.00 | in frame 2             |     16.97 | pass |
| tb_relock_full_period_0_no_gaps_early |    0 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    1 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    2 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    3 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    4 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    5 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    6 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    7 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    8 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |    9 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |   10 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |   11 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |   12 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |   13 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |   14 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_early |   15 |      0 |   4180 | lock kept                |      0.00 | in frame 2 unconfirmed |    115.20 | pass |
| tb_relock_full_period_0_no_gaps_late |    0 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    1 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    2 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    3 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    4 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    5 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    6 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    7 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    8 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |    9 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |   10 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |   11 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |   12 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |   13 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |   14 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_0_no_gaps_late |   15 |      0 |   8022 | lock kept                |      0.00 | in frame 2 unconfirmed |      5.43 | pass |
| tb_relock_full_period_10_gaps_early |    0 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    1 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    2 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    3 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    4 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    5 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    6 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    7 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    8 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |    9 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |   10 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |   11 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |   12 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |   13 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |   14 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_early |   15 |     10 |   4223 | lock kept                |      0.00 | in frame 2             |    116.26 | pass |
| tb_relock_full_period_10_gaps_late |    0 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    1 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    2 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    3 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    4 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    5 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    6 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    7 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    8 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |    9 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |   10 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |   11 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |   12 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |   13 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |   14 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_gaps_late |   15 |     10 |   7950 | lock kept                |      0.00 | in frame 2             |      9.77 | pass |
| tb_relock_full_period_10_no_gaps_early |    0 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    1 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    2 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    3 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    4 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    5 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    6 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    7 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    8 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |    9 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |   10 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |   11 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |   12 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |   13 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |   14 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_early |   15 |     10 |   4437 | lock kept                |      0.00 | in frame 2 unconfirmed |    107.86 | pass |
| tb_relock_full_period_10_no_gaps_late |    0 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    1 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    2 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    3 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    4 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    5 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    6 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    7 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    8 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |    9 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |   10 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |   11 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |   12 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |   13 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |   14 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_10_no_gaps_late |   15 |     10 |   7976 | lock kept                |      0.00 | in frame 2 unconfirmed |      6.74 | pass |
| tb_relock_full_period_3_gaps_early |    0 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    1 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    2 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    3 |      3 |   4366 | realigned at slot 4370   |      0.11 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    4 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    5 |      3 |   4366 | realigned at slot 4368   |      0.06 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    6 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    7 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    8 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |    9 |      3 |   4366 | realigned at slot 4368   |      0.06 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |   10 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |   11 |      3 |   4366 | realigned at slot 4367   |      0.03 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |   12 |      3 |   4366 | realigned at slot 4368   |      0.06 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |   13 |      3 |   4366 | realigned at slot 4372   |      0.17 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |   14 |      3 |   4366 | realigned at slot 4369   |      0.09 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_early |   15 |      3 |   4366 | realigned at slot 4370   |      0.11 | in frame 2             |    112.17 | pass |
| tb_relock_full_period_3_gaps_late  |    0 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    1 |      3 |   7812 | realigned at slot 7815   |      0.09 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    2 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    3 |      3 |   7812 | realigned at slot 7815   |      0.09 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    4 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    5 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    6 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    7 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    8 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |    9 |      3 |   7812 | realigned at slot 7816   |      0.11 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |   10 |      3 |   7812 | realigned at slot 7814   |      0.06 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |   11 |      3 |   7812 | realigned at slot 7814   |      0.06 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |   12 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |   13 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |   14 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_gaps_late  |   15 |      3 |   7812 | realigned at slot 7813   |      0.03 | in frame 2             |     13.71 | pass |
| tb_relock_full_period_3_no_gaps_early |    0 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    1 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    2 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    3 |      3 |   4509 | realigned at slot 4512   |      0.09 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    4 |      3 |   4509 | realigned at slot 4513   |      0.11 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    5 |      3 |   4509 | realigned at slot 4513   |      0.11 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    6 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    7 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    8 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |    9 |      3 |   4509 | realigned at slot 4511   |      0.06 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |   10 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |   11 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |   12 |      3 |   4509 | realigned at slot 4515   |      0.17 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |   13 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |   14 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_early |   15 |      3 |   4509 | realigned at slot 4510   |      0.03 | in frame 2 unconfirmed |    105.80 | pass |
| tb_relock_full_period_3_no_gaps_late |    0 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    1 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    2 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    3 |      3 |   7681 | realigned at slot 7683   |      0.06 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    4 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    5 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    6 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    7 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    8 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |    9 |      3 |   7681 | realigned at slot 7684   |      0.09 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |   10 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |   11 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |   12 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |   13 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |   14 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_3_no_gaps_late |   15 |      3 |   7681 | realigned at slot 7682   |      0.03 | in frame 2 unconfirmed |     15.17 | pass |
| tb_relock_full_period_7_gaps_early |    0 |      7 |   4224 | realigned at slot 4227   |      0.09 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    1 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    2 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    3 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    4 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    5 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    6 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    7 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    8 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |    9 |      7 |   4224 | realigned at slot 4226   |      0.06 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |   10 |      7 |   4224 | realigned at slot 4226   |      0.06 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |   11 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |   12 |      7 |   4224 | realigned at slot 4226   |      0.06 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |   13 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |   14 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_early |   15 |      7 |   4224 | realigned at slot 4225   |      0.03 | in frame 2             |    116.23 | pass |
| tb_relock_full_period_7_gaps_late  |    0 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    1 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    2 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    3 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    4 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    5 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    6 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    7 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    8 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |    9 |      7 |   7571 | realigned at slot 7573   |      0.06 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |   10 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |   11 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |   12 |      7 |   7571 | realigned at slot 7573   |      0.06 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |   13 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |   14 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_gaps_late  |   15 |      7 |   7571 | realigned at slot 7572   |      0.03 | in frame 2             |     20.60 | pass |
| tb_relock_full_period_7_no_gaps_early |    0 |      7 |   4275 | realigned at slot 4280   |      0.14 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    1 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    2 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    3 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    4 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    5 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    6 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    7 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    8 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |    9 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |   10 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |   11 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |   12 |      7 |   4275 | realigned at slot 4277   |      0.06 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |   13 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |   14 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_early |   15 |      7 |   4275 | realigned at slot 4276   |      0.03 | in frame 2 unconfirmed |    112.49 | pass |
| tb_relock_full_period_7_no_gaps_late |    0 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    1 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    2 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    3 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    4 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    5 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    6 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    7 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    8 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |    9 |      7 |   7789 | realigned at slot 7791   |      0.06 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |   10 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |   11 |      7 |   7789 | realigned at slot 7792   |      0.09 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |   12 |      7 |   7789 | realigned at slot 7792   |      0.09 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |   13 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |   14 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_period_7_no_gaps_late |   15 |      7 |   7789 | realigned at slot 7790   |      0.03 | in frame 2 unconfirmed |     12.09 | pass |
| tb_relock_full_word_gaps_1         |    2 |   10.5 |    157 | lock kept                |      0.00 | in frame 1             |    114.26 | pass |
| tb_relock_full_word_gaps_1         |   14 |  8.375 |    780 | realigned at slot 781    |      0.03 | in frame 1             |     96.46 | pass |
| tb_relock_full_word_gaps_1         |    6 |  11.75 |    839 | realigned at slot 844    |      0.14 | in frame 1             |     94.77 | pass |
| tb_relock_full_word_gaps_1         |   12 |      8 |    997 | realigned at slot 998    |      0.03 | in frame 1             |     90.26 | pass |
| tb_relock_full_word_gaps_1         |   10 |     12 |   1753 | realigned at slot 1756   |      0.09 | in frame 1             |     68.66 | pass |
| tb_relock_full_word_gaps_1         |    4 |   9.25 |   2423 | realigned at slot 2424   |      0.03 | in frame 1             |     49.51 | pass |
| tb_relock_full_word_gaps_1         |    3 |  9.375 |   2609 | realigned at slot 2610   |      0.03 | in frame 1             |     44.20 | pass |
| tb_relock_full_word_gaps_1         |    5 |  9.875 |   3266 | lock kept                |      0.00 | in frame 1             |     25.43 | pass |
| tb_relock_full_word_gaps_1         |   13 |  10.75 |   3367 | realigned at slot 3369   |      0.06 | in frame 1             |     22.54 | pass |
| tb_relock_full_word_gaps_1         |   11 |   9.75 |   3906 | lock kept                |      0.00 | in frame 1             |      7.14 | pass |
| tb_relock_full_word_gaps_1         |    7 |  9.625 |   3986 | lock kept                |      0.00 | in frame 1             |      4.86 | pass |
| tb_relock_full_word_gaps_2         |   12 | 11.625 |    658 | realigned at slot 664    |      0.17 | in frame 1             |     99.94 | pass |
| tb_relock_full_word_gaps_2         |    1 |  8.875 |    802 | realigned at slot 803    |      0.03 | in frame 1             |     95.83 | pass |
| tb_relock_full_word_gaps_2         |    6 |  9.125 |    900 | realigned at slot 901    |      0.03 | in frame 1             |     93.03 | pass |
| tb_relock_full_word_gaps_2         |    0 | 10.875 |    909 | realigned at slot 911    |      0.06 | in frame 1             |     92.77 | pass |
| tb_relock_full_word_gaps_2         |   15 |     10 |   1330 | lock kept                |      0.00 | in frame 1             |     80.74 | pass |
| tb_relock_full_word_gaps_2         |    9 | 11.875 |   1373 | realigned at slot 1375   |      0.06 | in frame 1             |     79.51 | pass |
| tb_relock_full_word_gaps_2         |   10 | 10.375 |   1408 | lock kept                |      0.00 | in frame 1             |     78.51 | pass |
| tb_relock_full_word_gaps_2         |   13 |   8.75 |   1463 | realigned at slot 1464   |      0.03 | in frame 1             |     76.94 | pass |
| tb_relock_full_word_gaps_2         |   11 | 11.125 |   1519 | realigned at slot 1522   |      0.09 | in frame 1             |     75.34 | pass |
| tb_relock_full_word_gaps_2         |    4 |     11 |   1870 | realigned at slot 1872   |      0.06 | in frame 1             |     65.31 | pass |
| tb_relock_full_word_gaps_2         |    7 | 11.375 |   2480 | realigned at slot 2482   |      0.06 | in frame 1             |     47.89 | pass |
| tb_relock_full_word_gaps_3         |   14 | 10.625 |    401 | realigned at slot 403    |      0.06 | in frame 1             |    107.29 | pass |
| tb_relock_full_word_gaps_3         |    4 |  8.125 |   1377 | realigned at slot 1378   |      0.03 | in frame 1             |     79.40 | pass |
| tb_relock_full_word_gaps_3         |    5 |  8.625 |   1676 | realigned at slot 1677   |      0.03 | in frame 1             |     70.86 | pass |
| tb_relock_full_word_gaps_3         |    3 |  11.25 |   1930 | realigned at slot 1933   |      0.09 | in frame 1             |     63.60 | pass |
| tb_relock_full_word_gaps_3         |    0 |    9.5 |   1953 | realigned at slot 2637   |     19.54 | in frame 1             |     62.94 | pass |
| tb_relock_full_word_gaps_3         |   12 |   8.25 |   2136 | realigned at slot 2137   |      0.03 | in frame 1             |     57.71 | pass |
| tb_relock_full_word_gaps_3         |   10 |  10.25 |   2182 | lock kept                |      0.00 | in frame 1             |     56.40 | pass |
| tb_relock_full_word_gaps_3         |    7 |    8.5 |   2519 | realigned at slot 2520   |      0.03 | in frame 1             |     46.77 | pass |
| tb_relock_full_word_gaps_3         |   11 | 10.125 |   2848 | lock kept                |      0.00 | in frame 1             |     37.37 | pass |
| tb_relock_full_word_gaps_3         |    2 |      9 |   3010 | realigned at slot 3011   |      0.03 | in frame 1             |     32.74 | pass |
| tb_relock_full_word_gaps_3         |    9 |   11.5 |   3895 | realigned at slot 4568   |     19.23 | in frame 2             |    125.63 | pass |
| tb_relock_full_word_no_gaps_1      |    2 |   9.75 |    461 | lock kept                |      0.00 | in frame 1 unconfirmed |    104.43 | pass |
| tb_relock_full_word_no_gaps_1      |   10 |   8.25 |    498 | realigned at slot 504    |      0.17 | in frame 1 unconfirmed |    103.37 | pass |
| tb_relock_full_word_no_gaps_1      |    7 |      9 |    604 | realigned at slot 605    |      0.03 | in frame 1 unconfirmed |    100.34 | pass |
| tb_relock_full_word_no_gaps_1      |   11 |  11.25 |    648 | realigned at slot 653    |      0.14 | in frame 1 unconfirmed |     99.09 | pass |
| tb_relock_full_word_no_gaps_1      |   13 | 11.625 |    851 | realigned at slot 854    |      0.09 | in frame 1 unconfirmed |     93.29 | pass |
| tb_relock_full_word_no_gaps_1      |    3 |     12 |    865 | realigned at slot 867    |      0.06 | in frame 1 unconfirmed |     92.89 | pass |
| tb_relock_full_word_no_gaps_1      |   12 |  10.75 |    919 | realigned at slot 922    |      0.09 | in frame 1 unconfirmed |     91.34 | pass |
| tb_relock_full_word_no_gaps_1      |    9 | 11.375 |   1131 | realigned at slot 1134   |      0.09 | in frame 1 unconfirmed |     85.29 | pass |
| tb_relock_full_word_no_gaps_1      |    1 |  8.125 |   2324 | realigned at slot 2325   |      0.03 | in frame 1 unconfirmed |     51.20 | pass |
| tb_relock_full_word_no_gaps_1      |    8 | 10.875 |   3278 | realigned at slot 3280   |      0.06 | in frame 1 unconfirmed |     23.94 | pass |
| tb_relock_full_word_no_gaps_1      |   15 | 10.375 |   4013 | realigned at slot 5937   |     54.97 | in frame 2 unconfirmed |    119.97 | pass |
| tb_relock_full_word_no_gaps_2      |    6 |  8.375 |    208 | realigned at slot 868    |     18.86 | in frame 1 unconfirmed |    111.66 | pass |
| tb_relock_full_word_no_gaps_2      |   14 |  9.875 |    345 | lock kept                |      0.00 | in frame 1 unconfirmed |    107.74 | pass |
| tb_relock_full_word_no_gaps_2      |   12 |     10 |    358 | lock kept                |      0.00 | in frame 1 unconfirmed |    107.37 | pass |
| tb_relock_full_word_no_gaps_2      |    1 |   9.25 |    408 | realigned at slot 409    |      0.03 | in frame 1 unconfirmed |    105.94 | pass |
| tb_relock_full_word_no_gaps_2      |    8 |  9.125 |   1205 | realigned at slot 1206   |      0.03 | in frame 1 unconfirmed |     83.17 | pass |
| tb_relock_full_word_no_gaps_2      |    2 |      8 |   1758 | realigned at slot 1759   |      0.03 | in frame 1 unconfirmed |     67.37 | pass |
| tb_relock_full_word_no_gaps_2      |   15 | 11.875 |   1992 | realigned at slot 1996   |      0.11 | in frame 1 unconfirmed |     60.69 | pass |
| tb_relock_full_word_no_gaps_2      |   13 | 10.125 |   2577 | lock kept                |      0.00 | in frame 1 unconfirmed |     43.97 | pass |
| tb_relock_full_word_no_gaps_2      |    0 |  11.75 |   3140 | realigned at slot 3148   |      0.23 | in frame 1 unconfirmed |     27.89 | pass |
| tb_relock_full_word_no_gaps_2      |    3 |  8.625 |   3271 | realigned at slot 3942   |     19.17 | in frame 1 unconfirmed |     24.14 | pass |
| tb_relock_full_word_no_gaps_2      |   10 |   10.5 |   3963 | realigned at slot 4622   |     18.83 | in frame 2 unconfirmed |    121.40 | pass |
| tb_relock_full_word_no_gaps_3      |    3 |  8.875 |    633 | realigned at slot 634    |      0.03 | in frame 1 unconfirmed |     99.51 | pass |
| tb_relock_full_word_no_gaps_3      |    8 |  9.625 |    922 | lock kept                |      0.00 | in frame 1 unconfirmed |     91.26 | pass |
| tb_relock_full_word_no_gaps_3      |    1 |   8.75 |   1755 | realigned at slot 1756   |      0.03 | in frame 1 unconfirmed |     67.46 | pass |
| tb_relock_full_word_no_gaps_3      |    6 |    8.5 |   2133 | realigned at slot 2134   |      0.03 | in frame 1 unconfirmed |     56.66 | pass |
| tb_relock_full_word_no_gaps_3      |   12 |  9.375 |   2315 | realigned at slot 2316   |      0.03 | in frame 1 unconfirmed |     51.46 | pass |
| tb_relock_full_word_no_gaps_3      |    9 |    9.5 |   2701 | realigned at slot 3347   |     18.46 | in frame 1 unconfirmed |     40.43 | pass |
| tb_relock_full_word_no_gaps_3      |    4 |  10.25 |   2747 | lock kept                |      0.00 | in frame 1 unconfirmed |     39.11 | pass |
| tb_relock_full_word_no_gaps_3      |    0 |     11 |   3117 | realigned at slot 3121   |      0.11 | in frame 1 unconfirmed |     28.54 | pass |
| tb_relock_full_word_no_gaps_3      |    2 |   11.5 |   3582 | realigned at slot 3586   |      0.11 | in frame 1 unconfirmed |     15.26 | pass |
| tb_relock_full_word_no_gaps_3      |   11 | 11.125 |   3863 | realigned at slot 3865   |      0.06 | in frame 1 unconfirmed |      7.23 | pass |
| tb_relock_full_word_no_gaps_3      |   10 | 10.625 |   3990 | realigned at slot 3992   |      0.06 | in frame 1 unconfirmed |      3.60 | pass |

743 cases, 32 missed
    tb_relock_full_01: 9152 passed, 0 failed (exit 0, 71 s, finish at 1ms; walltime 70.717 s; speed 16.684 us/s, build/tb/logs/top_tb_relock_full_01.log)
    tb_relock_full_02: 9153 passed, 3 failed (exit 1, 73 s, build/tb/logs/top_tb_relock_full_02.log)
    tb_relock_full_03: 9154 passed, 0 failed (exit 0, 65 s, finish at 1ms; walltime 64.233 s; speed 18.995 us/s, build/tb/logs/top_tb_relock_full_03.log)
    tb_relock_full_04: 9153 passed, 0 failed (exit 0, 71 s, finish at 1ms; walltime 70.286 s; speed 16.447 us/s, build/tb/logs/top_tb_relock_full_04.log)
    tb_relock_full_05: 9154 passed, 3 failed (exit 1, 54 s, build/tb/logs/top_tb_relock_full_05.log)
    tb_relock_full_06: 9153 passed, 3 failed (exit 1, 53 s, build/tb/logs/top_tb_relock_full_06.log)
    tb_relock_full_07: 9149 passed, 0 failed (exit 0, 49 s, finish at 1ms; walltime 49.035 s; speed 20.886 us/s, build/tb/logs/top_tb_relock_full_07.log)
    tb_relock_full_08: 9156 passed, 0 failed (exit 0, 56 s, finish at 1ms; walltime 55.850 s; speed 18.338 us/s, build/tb/logs/top_tb_relock_full_08.log)
    tb_relock_full_09: 9154 passed, 2 failed (exit 1, 51 s, build/tb/logs/top_tb_relock_full_09.log)
    tb_relock_full_common_3_gaps: 8741 passed, 0 failed (exit 0, 57 s, finish at 1ms; walltime 57.092 s; speed 17.937 us/s, build/tb/logs/top_tb_relock_full_common_3_gaps.log)
    tb_relock_full_common_3_no_gaps: 8741 passed, 0 failed (exit 0, 54 s, finish at 1ms; walltime 53.722 s; speed 18.990 us/s, build/tb/logs/top_tb_relock_full_common_3_no_gaps.log)
    tb_relock_full_common_7_gaps: 8741 passed, 0 failed (exit 0, 54 s, finish at 1ms; walltime 53.369 s; speed 19.188 us/s, build/tb/logs/top_tb_relock_full_common_7_gaps.log)
    tb_relock_full_common_7_no_gaps: 8741 passed, 0 failed (exit 0, 55 s, finish at 1ms; walltime 55.202 s; speed 18.485 us/s, build/tb/logs/top_tb_relock_full_common_7_no_gaps.log)
    tb_relock_full_constant_1280_3: 7789 passed, 258 failed (exit 1, 60 s, build/tb/logs/top_tb_relock_full_constant_1280_3.log)
    tb_relock_full_constant_1280_7: 9454 passed, 0 failed (exit 0, 64 s, finish at 1ms; walltime 64.422 s; speed 17.544 us/s, build/tb/logs/top_tb_relock_full_constant_1280_7.log)
    tb_relock_full_constant_40_3: 7404 passed, 259 failed (exit 1, 55 s, build/tb/logs/top_tb_relock_full_constant_40_3.log)
    tb_relock_full_constant_40_7: 9070 passed, 0 failed (exit 0, 51 s, finish at 1ms; walltime 50.522 s; speed 20.270 us/s, build/tb/logs/top_tb_relock_full_constant_40_7.log)
    tb_relock_full_grid_0_gaps_early: 8677 passed, 0 failed (exit 0, 59 s, finish at 1ms; walltime 59.090 s; speed 17.331 us/s, build/tb/logs/top_tb_relock_full_grid_0_gaps_early.log)
    tb_relock_full_grid_0_gaps_late: 8677 passed, 0 failed (exit 0, 55 s, finish at 1ms; walltime 54.335 s; speed 18.846 us/s, build/tb/logs/top_tb_relock_full_grid_0_gaps_late.log)
    tb_relock_full_grid_0_no_gaps_early: 5589 passed, 2064 failed (exit 1, 59 s, build/tb/logs/top_tb_relock_full_grid_0_no_gaps_early.log)
    tb_relock_full_grid_0_no_gaps_late: 8677 passed, 0 failed (exit 0, 51 s, finish at 1ms; walltime 51.388 s; speed 19.853 us/s, build/tb/logs/top_tb_relock_full_grid_0_no_gaps_late.log)
    tb_relock_full_grid_10_gaps_early: 8709 passed, 0 failed (exit 0, 48 s, finish at 1ms; walltime 48.571 s; speed 21.085 us/s, build/tb/logs/top_tb_relock_full_grid_10_gaps_early.log)
    tb_relock_full_grid_10_gaps_late: 8709 passed, 0 failed (exit 0, 58 s, finish at 1ms; walltime 58.512 s; speed 17.504 us/s, build/tb/logs/top_tb_relock_full_grid_10_gaps_late.log)
    tb_relock_full_grid_10_no_gaps_early: 8709 passed, 0 failed (exit 0, 53 s, finish at 1ms; walltime 53.007 s; speed 19.244 us/s, build/tb/logs/top_tb_relock_full_grid_10_no_gaps_early.log)
    tb_relock_full_grid_10_no_gaps_late: 8709 passed, 0 failed (exit 0, 50 s, finish at 1ms; walltime 49.857 s; speed 20.464 us/s, build/tb/logs/top_tb_relock_full_grid_10_no_gaps_late.log)
    tb_relock_full_grid_3_gaps_early: 8741 passed, 0 failed (exit 0, 45 s, finish at 1ms; walltime 44.950 s; speed 22.782 us/s, build/tb/logs/top_tb_relock_full_grid_3_gaps_early.log)
    tb_relock_full_grid_3_gaps_late: 8741 passed, 0 failed (exit 0, 45 s, finish at 1ms; walltime 44.961 s; speed 22.777 us/s, build/tb/logs/top_tb_relock_full_grid_3_gaps_late.log)
    tb_relock_full_grid_3_no_gaps_early: 8741 passed, 0 failed (exit 0, 44 s, finish at 1ms; walltime 43.551 s; speed 23.422 us/s, build/tb/logs/top_tb_relock_full_grid_3_no_gaps_early.log)
    tb_relock_full_grid_3_no_gaps_late: 8741 passed, 0 failed (exit 0, 44 s, finish at 1ms; walltime 44.252 s; speed 23.057 us/s, build/tb/logs/top_tb_relock_full_grid_3_no_gaps_late.log)
    tb_relock_full_grid_7_gaps_early: 8741 passed, 0 failed (exit 0, 45 s, finish at 1ms; walltime 44.793 s; speed 22.863 us/s, build/tb/logs/top_tb_relock_full_grid_7_gaps_early.log)
    tb_relock_full_grid_7_gaps_late: 8741 passed, 0 failed (exit 0, 46 s, finish at 1ms; walltime 45.699 s; speed 22.413 us/s, build/tb/logs/top_tb_relock_full_grid_7_gaps_late.log)
    tb_relock_full_grid_7_no_gaps_early: 3862 passed, 658 failed (exit 1, 46 s, build/tb/logs/top_tb_relock_full_grid_7_no_gaps_early.log)
    tb_relock_full_grid_7_no_gaps_late: 8741 passed, 0 failed (exit 0, 53 s, finish at 1ms; walltime 52.783 s; speed 19.326 us/s, build/tb/logs/top_tb_relock_full_grid_7_no_gaps_late.log)
    tb_relock_full_period_0_gaps_early: 8688 passed, 0 failed (exit 0, 59 s, finish at 1ms; walltime 58.591 s; speed 17.479 us/s, build/tb/logs/top_tb_relock_full_period_0_gaps_early.log)
    tb_relock_full_period_0_gaps_late: 8688 passed, 0 failed (exit 0, 52 s, finish at 1ms; walltime 52.044 s; speed 19.678 us/s, build/tb/logs/top_tb_relock_full_period_0_gaps_late.log)
    tb_relock_full_period_0_no_gaps_early: 7664 passed, 0 failed (exit 0, 53 s, finish at 1ms; walltime 52.878 s; speed 19.311 us/s, build/tb/logs/top_tb_relock_full_period_0_no_gaps_early.log)
    tb_relock_full_period_0_no_gaps_late: 8688 passed, 0 failed (exit 0, 48 s, finish at 1ms; walltime 47.866 s; speed 21.333 us/s, build/tb/logs/top_tb_relock_full_period_0_no_gaps_late.log)
    tb_relock_full_period_10_gaps_early: 8720 passed, 0 failed (exit 0, 55 s, finish at 1ms; walltime 55.283 s; speed 18.524 us/s, build/tb/logs/top_tb_relock_full_period_10_gaps_early.log)
    tb_relock_full_period_10_gaps_late: 8720 passed, 0 failed (exit 0, 54 s, finish at 1ms; walltime 53.697 s; speed 19.072 us/s, build/tb/logs/top_tb_relock_full_period_10_gaps_late.log)
    tb_relock_full_period_10_no_gaps_early: 8720 passed, 0 failed (exit 0, 49 s, finish at 1ms; walltime 49.831 s; speed 20.491 us/s, build/tb/logs/top_tb_relock_full_period_10_no_gaps_early.log)
    tb_relock_full_period_10_no_gaps_late: 8720 passed, 0 failed (exit 0, 55 s, finish at 1ms; walltime 54.967 s; speed 18.575 us/s, build/tb/logs/top_tb_relock_full_period_10_no_gaps_late.log)
    tb_relock_full_period_3_gaps_early: 8752 passed, 0 failed (exit 0, 59 s, finish at 1ms; walltime 58.969 s; speed 17.368 us/s, build/tb/logs/top_tb_relock_full_period_3_gaps_early.log)
    tb_relock_full_period_3_gaps_late: 8752 passed, 0 failed (exit 0, 53 s, finish at 1ms; walltime 52.359 s; speed 19.560 us/s, build/tb/logs/top_tb_relock_full_period_3_gaps_late.log)
    tb_relock_full_period_3_no_gaps_early: 8752 passed, 0 failed (exit 0, 58 s, finish at 1ms; walltime 58.052 s; speed 17.590 us/s, build/tb/logs/top_tb_relock_full_period_3_no_gaps_early.log)
    tb_relock_full_period_3_no_gaps_late: 8752 passed, 0 failed (exit 0, 56 s, finish at 1ms; walltime 56.116 s; speed 18.196 us/s, build/tb/logs/top_tb_relock_full_period_3_no_gaps_late.log)
    tb_relock_full_period_7_gaps_early: 8752 passed, 0 failed (exit 0, 59 s, finish at 1ms; walltime 59.566 s; speed 17.193 us/s, build/tb/logs/top_tb_relock_full_period_7_gaps_early.log)
    tb_relock_full_period_7_gaps_late: 8752 passed, 0 failed (exit 0, 53 s, finish at 1ms; walltime 52.687 s; speed 19.448 us/s, build/tb/logs/top_tb_relock_full_period_7_gaps_late.log)
    tb_relock_full_period_7_no_gaps_early: 8752 passed, 0 failed (exit 0, 63 s, finish at 1ms; walltime 63.594 s; speed 16.057 us/s, build/tb/logs/top_tb_relock_full_period_7_no_gaps_early.log)
    tb_relock_full_period_7_no_gaps_late: 8752 passed, 0 failed (exit 0, 62 s, finish at 1ms; walltime 62.257 s; speed 16.402 us/s, build/tb/logs/top_tb_relock_full_period_7_no_gaps_late.log)
    tb_relock_full_word_gaps_1: 9039 passed, 0 failed (exit 0, 66 s, finish at 1ms; walltime 66.248 s; speed 15.492 us/s, build/tb/logs/top_tb_relock_full_word_gaps_1.log)
    tb_relock_full_word_gaps_2: 9048 passed, 0 failed (exit 0, 71 s, finish at 1ms; walltime 70.418 s; speed 14.564 us/s, build/tb/logs/top_tb_relock_full_word_gaps_2.log)
    tb_relock_full_word_gaps_3: 7380 passed, 258 failed (exit 1, 83 s, build/tb/logs/top_tb_relock_full_word_gaps_3.log)
    tb_relock_full_word_no_gaps_1: 7389 passed, 258 failed (exit 1, 67 s, build/tb/logs/top_tb_relock_full_word_no_gaps_1.log)
    tb_relock_full_word_no_gaps_2: 7377 passed, 264 failed (exit 1, 65 s, build/tb/logs/top_tb_relock_full_word_no_gaps_2.log)
    tb_relock_full_word_no_gaps_3: 9044 passed, 0 failed (exit 0, 64 s, finish at 1ms; walltime 64.332 s; speed 15.857 us/s, build/tb/logs/top_tb_relock_full_word_no_gaps_3.log)
