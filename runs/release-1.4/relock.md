# Relock at full size, release 1.4

Written by `tb/top/relock.sh` in `make -k -j 6 release` on a clean clone of 276df2e, the release commit (first line of its table below). One row per drawn case; a case passes when the link relocks and rejoins within two frame times (234.06 us) from its return, or is sent with its unconfirmed bit. The failed checks of each run, apart from its cases, are in the release record. Every case row is the same as in release 1.3.

    Relock at full size, 2026-12-23, 276df2e, 1673 s
    
    | Scenario                           | Link |   Move | Return | Relock                   | Relock us | Rejoin                 | Rejoin us | Case |
    |------------------------------------|------|--------|--------|--------------------------|-----------|------------------------|-----------|------|
    | tb_relock_full_01                  |   11 |      5 |    761 | realigned at slot 778    |      0.49 | in frame 1             |     97.00 | pass |
    | tb_relock_full_01                  |   14 |  9.375 |   1653 | lock kept                |      0.00 | in frame 1             |     71.51 | pass |
    | tb_relock_full_01                  |    6 |    2.5 |   1737 | realigned at slot 1755   |      0.51 | in frame 1             |     69.11 | pass |
    | tb_relock_full_01                  |   10 |   7.75 |   2070 | realigned at slot 2087   |      0.49 | in frame 1             |     59.60 | pass |
    | tb_relock_full_01                  |    0 |  3.875 |   3029 | realigned at slot 3046   |      0.49 | in frame 1             |     32.20 | pass |
    | tb_relock_full_01                  |    1 |  4.125 |   3133 | realigned at slot 3150   |      0.49 | in frame 1             |     29.23 | pass |
    | tb_relock_full_01                  |    9 |  7.375 |   3255 | realigned at slot 3272   |      0.49 | in frame 1             |     25.74 | pass |
    | tb_relock_full_01                  |    7 |  7.125 |   3723 | realigned at slot 3741   |      0.51 | in frame 1             |     12.37 | pass |
    | tb_relock_full_01                  |   15 |      1 |   3990 | realigned at slot 4007   |      0.49 | in frame 1             |      4.74 | pass |
    | tb_relock_full_02                  |    0 |  1.625 |    232 | realigned at slot 249    |      0.49 | in frame 1             |    112.11 | pass |
    | tb_relock_full_02                  |   11 |   2.75 |    913 | realigned at slot 930    |      0.49 | in frame 1             |     92.66 | pass |
    | tb_relock_full_02                  |    3 |   8.25 |    917 | realigned at slot 935    |      0.51 | in frame 1             |     92.54 | pass |
    | tb_relock_full_02                  |   13 |    9.5 |   2127 | realigned at slot 2145   |      0.51 | in frame 1             |     57.97 | pass |
    | tb_relock_full_02                  |    6 |  3.375 |   2213 | realigned at slot 2851   |     18.23 | in frame 1             |     55.51 | pass |
    | tb_relock_full_02                  |    9 |  0.125 |   2537 | lock kept                |      0.00 | in frame 1             |     46.26 | pass |
    | tb_relock_full_02                  |    1 |  8.875 |   3170 | realigned at slot 3188   |      0.51 | in frame 1             |     28.17 | pass |
    | tb_relock_full_02                  |    5 |  5.625 |   3708 | realigned at slot 3726   |      0.51 | in frame 1             |     12.80 | pass |
    | tb_relock_full_02                  |    2 |      9 |   3920 | realigned at slot 3938   |      0.51 | in frame 1             |      6.74 | pass |
    | tb_relock_full_03                  |   13 |  3.625 |    595 | realigned at slot 612    |      0.49 | in frame 1             |    101.74 | pass |
    | tb_relock_full_03                  |   12 |  2.375 |    705 | realigned at slot 722    |      0.49 | in frame 1             |     98.60 | pass |
    | tb_relock_full_03                  |    7 |   1.25 |    937 | realigned at slot 954    |      0.49 | in frame 1             |     91.97 | pass |
    | tb_relock_full_03                  |    6 |   7.25 |   1015 | realigned at slot 1033   |      0.51 | in frame 1             |     89.74 | pass |
    | tb_relock_full_03                  |    1 |  2.625 |   1576 | realigned at slot 1593   |      0.49 | in frame 1             |     73.71 | pass |
    | tb_relock_full_03                  |    2 |  4.625 |   1757 | realigned at slot 1774   |      0.49 | in frame 1             |     68.54 | pass |
    | tb_relock_full_03                  |   11 |    1.5 |   2020 | realigned at slot 2037   |      0.49 | in frame 1             |     61.03 | pass |
    | tb_relock_full_03                  |    3 |      8 |   3073 | realigned at slot 3091   |      0.51 | in frame 1             |     30.94 | pass |
    | tb_relock_full_03                  |   14 |  3.125 |   3882 | realigned at slot 3899   |      0.49 | in frame 1             |      7.83 | pass |
    | tb_relock_full_04                  |    1 |      4 |    166 | realigned at slot 183    |      0.49 | in frame 1             |    114.00 | pass |
    | tb_relock_full_04                  |    3 |   3.75 |    419 | realigned at slot 436    |      0.49 | in frame 1             |    106.77 | pass |
    | tb_relock_full_04                  |   11 |  5.125 |    563 | realigned at slot 580    |      0.49 | in frame 1             |    102.66 | pass |
    | tb_relock_full_04                  |   15 |  6.125 |    606 | realigned at slot 624    |      0.51 | in frame 1             |    101.43 | pass |
    | tb_relock_full_04                  |    0 |  2.125 |    608 | realigned at slot 625    |      0.49 | in frame 1             |    101.37 | pass |
    | tb_relock_full_04                  |    5 |  0.625 |    857 | realigned at slot 874    |      0.49 | in frame 1             |     94.26 | pass |
    | tb_relock_full_04                  |   10 |     10 |   1302 | lock kept                |      0.00 | in frame 1             |     81.54 | pass |
    | tb_relock_full_04                  |    8 |      2 |   1965 | realigned at slot 1983   |      0.51 | in frame 1             |     62.60 | pass |
    | tb_relock_full_04                  |    6 |  7.875 |   4038 | realigned at slot 4056   |      0.51 | in frame 1             |      3.37 | pass |
    | tb_relock_full_05                  |    6 |  5.375 |    552 | realigned at slot 1200   |     18.51 | in frame 1             |    102.97 | pass |
    | tb_relock_full_05                  |    4 |    6.5 |    986 | realigned at slot 1004   |      0.51 | in frame 1             |     90.57 | pass |
    | tb_relock_full_05                  |    7 |  8.375 |   1463 | realigned at slot 1481   |      0.51 | in frame 1             |     76.94 | pass |
    | tb_relock_full_05                  |   13 |  8.625 |   1660 | realigned at slot 1678   |      0.51 | in frame 1             |     71.31 | pass |
    | tb_relock_full_05                  |   11 |    5.5 |   2226 | realigned at slot 2243   |      0.49 | in frame 1             |     55.14 | pass |
    | tb_relock_full_05                  |    1 |   8.75 |   2444 | realigned at slot 2462   |      0.51 | in frame 1             |     48.91 | pass |
    | tb_relock_full_05                  |   15 |   5.25 |   2620 | realigned at slot 2637   |      0.49 | in frame 1             |     43.89 | pass |
    | tb_relock_full_05                  |    0 |      6 |   2860 | realigned at slot 2877   |      0.49 | in frame 1             |     37.03 | pass |
    | tb_relock_full_05                  |   14 |    4.5 |   3655 | realigned at slot 3672   |      0.49 | in frame 1             |     14.31 | pass |
    | tb_relock_full_06                  |    8 |   3.25 |    688 | realigned at slot 706    |      0.51 | in frame 1             |     99.09 | pass |
    | tb_relock_full_06                  |   12 |      3 |    823 | realigned at slot 840    |      0.49 | in frame 1             |     95.23 | pass |
    | tb_relock_full_06                  |    6 |   1.75 |    825 | realigned at slot 842    |      0.49 | in frame 1             |     95.17 | pass |
    | tb_relock_full_06                  |   14 |   0.25 |   1098 | lock kept                |      0.00 | in frame 1             |     87.37 | pass |
    | tb_relock_full_06                  |    1 |    0.5 |   1175 | realigned at slot 1830   |     18.71 | in frame 1             |     85.17 | pass |
    | tb_relock_full_06                  |   13 |  0.875 |   1295 | realigned at slot 1312   |      0.49 | in frame 1             |     81.74 | pass |
    | tb_relock_full_06                  |    0 |   5.75 |   1917 | realigned at slot 1934   |      0.49 | in frame 1             |     63.97 | pass |
    | tb_relock_full_06                  |    5 |  6.875 |   2955 | realigned at slot 2973   |      0.51 | in frame 1             |     34.31 | pass |
    | tb_relock_full_06                  |   11 |  4.375 |   3328 | realigned at slot 3345   |      0.49 | in frame 1             |     23.66 | pass |
    | tb_relock_full_07                  |   14 |    7.5 |    454 | realigned at slot 472    |      0.51 | in frame 1             |    105.77 | pass |
    | tb_relock_full_07                  |    1 |  9.875 |   1245 | lock kept                |      0.00 | in frame 1             |     83.17 | pass |
    | tb_relock_full_07                  |    4 |  7.625 |   1599 | realigned at slot 1617   |      0.51 | in frame 1             |     73.06 | pass |
    | tb_relock_full_07                  |    9 |   4.25 |   2106 | realigned at slot 2123   |      0.49 | in frame 1             |     58.57 | pass |
    | tb_relock_full_07                  |    8 |  4.875 |   2359 | realigned at slot 2377   |      0.51 | in frame 1             |     51.34 | pass |
    | tb_relock_full_07                  |    2 |  8.125 |   2766 | realigned at slot 2784   |      0.51 | in frame 1             |     39.71 | pass |
    | tb_relock_full_07                  |   15 |      0 |   3218 | lock kept                |      0.00 | in frame 1             |     26.80 | pass |
    | tb_relock_full_07                  |    3 |  6.375 |   3360 | realigned at slot 3378   |      0.51 | in frame 1             |     22.74 | pass |
    | tb_relock_full_07                  |   13 |  9.625 |   3918 | realigned at slot 3936   |      0.51 | in frame 1             |      6.80 | pass |
    | tb_relock_full_08                  |    7 |  6.625 |    568 | realigned at slot 586    |      0.51 | in frame 1             |    102.51 | pass |
    | tb_relock_full_08                  |   10 |  2.875 |   1081 | realigned at slot 1098   |      0.49 | in frame 1             |     87.86 | pass |
    | tb_relock_full_08                  |   14 |    8.5 |   1202 | realigned at slot 1220   |      0.51 | in frame 1             |     84.40 | pass |
    | tb_relock_full_08                  |    4 |   6.75 |   1651 | realigned at slot 1669   |      0.51 | in frame 1             |     71.57 | pass |
    | tb_relock_full_08                  |   11 |  1.875 |   3106 | realigned at slot 3123   |      0.49 | in frame 1             |     30.00 | pass |
    | tb_relock_full_08                  |    0 |  9.125 |   3368 | realigned at slot 3386   |      0.51 | in frame 1             |     22.51 | pass |
    | tb_relock_full_08                  |   12 |   4.75 |   3579 | realigned at slot 3596   |      0.49 | in frame 1             |     16.49 | pass |
    | tb_relock_full_08                  |    5 |  1.375 |   3981 | realigned at slot 3998   |      0.49 | in frame 1             |      5.00 | pass |
    | tb_relock_full_08                  |    2 |   0.75 |   4082 | realigned at slot 4099   |      0.49 | in frame 1             |      2.11 | pass |
    | tb_relock_full_09                  |    3 |  1.125 |    709 | realigned at slot 726    |      0.49 | in frame 1             |     98.49 | pass |
    | tb_relock_full_09                  |    6 |  0.375 |   1244 | realigned at slot 1902   |     18.80 | in frame 1             |     83.20 | pass |
    | tb_relock_full_09                  |   13 |  5.875 |   1530 | realigned at slot 1547   |      0.49 | in frame 1             |     75.03 | pass |
    | tb_relock_full_09                  |    5 |      7 |   1693 | realigned at slot 1711   |      0.51 | in frame 1             |     70.37 | pass |
    | tb_relock_full_09                  |    7 |   6.25 |   1794 | realigned at slot 1812   |      0.51 | in frame 1             |     67.49 | pass |
    | tb_relock_full_09                  |   10 |   9.25 |   1912 | realigned at slot 1930   |      0.51 | in frame 1             |     64.11 | pass |
    | tb_relock_full_09                  |   12 |   9.75 |   2653 | lock kept                |      0.00 | in frame 1             |     42.94 | pass |
    | tb_relock_full_09                  |    8 |   2.25 |   2762 | realigned at slot 2780   |      0.51 | in frame 1             |     39.83 | pass |
    | tb_relock_full_09                  |   15 |    3.5 |   2935 | realigned at slot 2952   |      0.49 | in frame 1             |     34.89 | pass |
    | tb_relock_full_common_3_gaps       |    0 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    1 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    2 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    3 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    4 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    5 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    6 |      3 |   1606 | realigned at slot 1624   |      0.51 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    7 |      3 |   1606 | realigned at slot 1624   |      0.51 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    8 |      3 |   1606 | realigned at slot 1624   |      0.51 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |    9 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |   10 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |   11 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |   12 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |   13 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |   14 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_gaps       |   15 |      3 |   1606 | realigned at slot 1623   |      0.49 | in frame 1             |     72.86 | pass |
    | tb_relock_full_common_3_no_gaps    |    0 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    1 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    2 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    3 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    4 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    5 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    6 |      3 |   2324 | realigned at slot 2342   |      0.51 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    7 |      3 |   2324 | realigned at slot 2342   |      0.51 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    8 |      3 |   2324 | realigned at slot 2342   |      0.51 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |    9 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |   10 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |   11 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |   12 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |   13 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |   14 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_3_no_gaps    |   15 |      3 |   2324 | realigned at slot 2341   |      0.49 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_common_7_gaps       |    0 |      7 |    255 | realigned at slot 272    |      0.49 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    1 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    2 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    3 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    4 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    5 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    6 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    7 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    8 |      7 |    255 | realigned at slot 279    |      0.69 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |    9 |      7 |    255 | realigned at slot 272    |      0.49 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |   10 |      7 |    255 | realigned at slot 272    |      0.49 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |   11 |      7 |    255 | realigned at slot 272    |      0.49 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |   12 |      7 |    255 | realigned at slot 272    |      0.49 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |   13 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |   14 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_gaps       |   15 |      7 |    255 | realigned at slot 273    |      0.51 | in frame 1             |    111.46 | pass |
    | tb_relock_full_common_7_no_gaps    |    0 |      7 |   2677 | realigned at slot 2694   |      0.49 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    1 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    2 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    3 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    4 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    5 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    6 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    7 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    8 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |    9 |      7 |   2677 | realigned at slot 2694   |      0.49 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |   10 |      7 |   2677 | realigned at slot 2694   |      0.49 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |   11 |      7 |   2677 | realigned at slot 2694   |      0.49 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |   12 |      7 |   2677 | realigned at slot 2694   |      0.49 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |   13 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |   14 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_common_7_no_gaps    |   15 |      7 |   2677 | realigned at slot 2695   |      0.51 | in frame 1 unconfirmed |     41.11 | pass |
    | tb_relock_full_constant_1280_3     |    1 |      3 |   5406 | realigned at slot 5423   |      0.49 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_3     |    2 |      3 |   5406 | realigned at slot 5423   |      0.49 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_3     |    7 |      3 |   5406 | realigned at slot 5424   |      0.51 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_3     |   11 |      3 |   5406 | realigned at slot 5423   |      0.49 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_3     |   15 |      3 |   5406 | lock kept                |      0.00 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_7     |    0 |      7 |   5406 | realigned at slot 5423   |      0.49 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_7     |    1 |      7 |   5406 | realigned at slot 5424   |      0.51 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_7     |    7 |      7 |   5406 | lock kept                |      0.00 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_7     |    8 |      7 |   5406 | realigned at slot 5424   |      0.51 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_1280_7     |   13 |      7 |   5406 | lock kept                |      0.00 | in frame 2             |    153.31 | pass |
    | tb_relock_full_constant_40_3       |    0 |      3 |   4166 | realigned at slot 4183   |      0.49 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_3       |    3 |      3 |   4166 | realigned at slot 4183   |      0.49 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_3       |    8 |      3 |   4166 | realigned at slot 4184   |      0.51 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_3       |    9 |      3 |   4166 | lock kept                |      0.00 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_3       |   10 |      3 |   4166 | lock kept                |      0.00 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_7       |    3 |      7 |   4166 | lock kept                |      0.00 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_7       |    7 |      7 |   4166 | realigned at slot 4184   |      0.51 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_7       |   10 |      7 |   4166 | realigned at slot 4183   |      0.49 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_7       |   14 |      7 |   4166 | realigned at slot 4184   |      0.51 | in frame 2             |    117.89 | pass |
    | tb_relock_full_constant_40_7       |   15 |      7 |   4166 | realigned at slot 4184   |      0.51 | in frame 2             |    117.89 | pass |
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
    | tb_relock_full_grid_3_gaps_early   |    0 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    1 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    2 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    3 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    4 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    5 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    6 |      3 |   4508 | realigned at slot 4526   |      0.51 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    7 |      3 |   4508 | realigned at slot 4526   |      0.51 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    8 |      3 |   4508 | realigned at slot 4526   |      0.51 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |    9 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |   10 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |   11 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |   12 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |   13 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |   14 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_early   |   15 |      3 |   4508 | realigned at slot 4525   |      0.49 | in frame 2             |    108.11 | pass |
    | tb_relock_full_grid_3_gaps_late    |    0 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    1 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    2 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    3 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    4 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    5 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    6 |      3 |   8124 | realigned at slot 8142   |      0.51 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    7 |      3 |   8124 | realigned at slot 8142   |      0.51 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    8 |      3 |   8124 | realigned at slot 8142   |      0.51 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |    9 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |   10 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |   11 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |   12 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |   13 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |   14 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_gaps_late    |   15 |      3 |   8124 | realigned at slot 8141   |      0.49 | in frame 2             |      4.80 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    0 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    1 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    2 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    3 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    4 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    5 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    6 |      3 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    7 |      3 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    8 |      3 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |    9 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |   10 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |   11 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |   12 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |   13 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |   14 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_early |   15 |      3 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    0 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    1 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    2 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    3 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    4 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    5 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    6 |      3 |   8026 | realigned at slot 8044   |      0.51 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    7 |      3 |   8026 | realigned at slot 8044   |      0.51 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    8 |      3 |   8026 | realigned at slot 8044   |      0.51 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |    9 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |   10 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |   11 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |   12 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |   13 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |   14 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_3_no_gaps_late |   15 |      3 |   8026 | realigned at slot 8043   |      0.49 | in frame 2 unconfirmed |      5.31 | pass |
    | tb_relock_full_grid_7_gaps_early   |    0 |      7 |   4482 | realigned at slot 4499   |      0.49 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    1 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    2 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    3 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    4 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    5 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    6 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    7 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    8 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |    9 |      7 |   4482 | realigned at slot 4499   |      0.49 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |   10 |      7 |   4482 | realigned at slot 4499   |      0.49 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |   11 |      7 |   4482 | realigned at slot 4499   |      0.49 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |   12 |      7 |   4482 | realigned at slot 4499   |      0.49 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |   13 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |   14 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_early   |   15 |      7 |   4482 | realigned at slot 4500   |      0.51 | in frame 2             |    108.86 | pass |
    | tb_relock_full_grid_7_gaps_late    |    0 |      7 |   7750 | realigned at slot 7767   |      0.49 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    1 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    2 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    3 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    4 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    5 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    6 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    7 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    8 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |    9 |      7 |   7750 | realigned at slot 7767   |      0.49 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |   10 |      7 |   7750 | realigned at slot 7767   |      0.49 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |   11 |      7 |   7750 | realigned at slot 7767   |      0.49 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |   12 |      7 |   7750 | realigned at slot 7767   |      0.49 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |   13 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |   14 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_gaps_late    |   15 |      7 |   7750 | realigned at slot 7768   |      0.51 | in frame 2             |     15.49 | pass |
    | tb_relock_full_grid_7_no_gaps_early |    0 |      7 |   4193 | realigned at slot 4210   |      0.49 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    1 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    2 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    3 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    4 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    5 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    6 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    7 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    8 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |    9 |      7 |   4193 | realigned at slot 4210   |      0.49 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |   10 |      7 |   4193 | realigned at slot 4210   |      0.49 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |   11 |      7 |   4193 | realigned at slot 4210   |      0.49 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |   12 |      7 |   4193 | realigned at slot 4210   |      0.49 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |   13 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |   14 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_early |   15 |      7 |   4193 | realigned at slot 4211   |      0.51 | no rejoin              |         - | miss |
    | tb_relock_full_grid_7_no_gaps_late |    0 |      7 |   7715 | realigned at slot 7732   |      0.49 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    1 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    2 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    3 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    4 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    5 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    6 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    7 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    8 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |    9 |      7 |   7715 | realigned at slot 7732   |      0.49 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |   10 |      7 |   7715 | realigned at slot 7732   |      0.49 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |   11 |      7 |   7715 | realigned at slot 7732   |      0.49 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |   12 |      7 |   7715 | realigned at slot 7732   |      0.49 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |   13 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |   14 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
    | tb_relock_full_grid_7_no_gaps_late |   15 |      7 |   7715 | realigned at slot 7733   |      0.51 | in frame 2 unconfirmed |     14.20 | pass |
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
    | tb_relock_full_period_3_gaps_early |    0 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    1 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    2 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    3 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    4 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    5 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    6 |      3 |   4366 | realigned at slot 4384   |      0.51 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    7 |      3 |   4366 | realigned at slot 4384   |      0.51 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    8 |      3 |   4366 | realigned at slot 4384   |      0.51 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |    9 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |   10 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |   11 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |   12 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |   13 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |   14 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_early |   15 |      3 |   4366 | realigned at slot 4383   |      0.49 | in frame 2             |    112.17 | pass |
    | tb_relock_full_period_3_gaps_late  |    0 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    1 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    2 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    3 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    4 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    5 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    6 |      3 |   7812 | realigned at slot 7830   |      0.51 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    7 |      3 |   7812 | realigned at slot 7830   |      0.51 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    8 |      3 |   7812 | realigned at slot 7830   |      0.51 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |    9 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |   10 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |   11 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |   12 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |   13 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |   14 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_gaps_late  |   15 |      3 |   7812 | realigned at slot 7829   |      0.49 | in frame 2             |     13.71 | pass |
    | tb_relock_full_period_3_no_gaps_early |    0 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    1 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    2 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    3 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    4 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    5 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    6 |      3 |   4509 | realigned at slot 4527   |      0.51 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    7 |      3 |   4509 | realigned at slot 4527   |      0.51 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    8 |      3 |   4509 | realigned at slot 4527   |      0.51 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |    9 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |   10 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |   11 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |   12 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |   13 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |   14 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_early |   15 |      3 |   4509 | realigned at slot 4526   |      0.49 | in frame 2 unconfirmed |    105.80 | pass |
    | tb_relock_full_period_3_no_gaps_late |    0 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    1 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    2 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    3 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    4 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    5 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    6 |      3 |   7681 | realigned at slot 7699   |      0.51 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    7 |      3 |   7681 | realigned at slot 7699   |      0.51 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    8 |      3 |   7681 | realigned at slot 7699   |      0.51 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |    9 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |   10 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |   11 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |   12 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |   13 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |   14 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_3_no_gaps_late |   15 |      3 |   7681 | realigned at slot 7698   |      0.49 | in frame 2 unconfirmed |     15.17 | pass |
    | tb_relock_full_period_7_gaps_early |    0 |      7 |   4224 | realigned at slot 4241   |      0.49 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    1 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    2 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    3 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    4 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    5 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    6 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    7 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    8 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |    9 |      7 |   4224 | realigned at slot 4241   |      0.49 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |   10 |      7 |   4224 | realigned at slot 4241   |      0.49 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |   11 |      7 |   4224 | realigned at slot 4241   |      0.49 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |   12 |      7 |   4224 | realigned at slot 4241   |      0.49 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |   13 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |   14 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_early |   15 |      7 |   4224 | realigned at slot 4242   |      0.51 | in frame 2             |    116.23 | pass |
    | tb_relock_full_period_7_gaps_late  |    0 |      7 |   7571 | realigned at slot 7588   |      0.49 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    1 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    2 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    3 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    4 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    5 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    6 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    7 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    8 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |    9 |      7 |   7571 | realigned at slot 7588   |      0.49 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |   10 |      7 |   7571 | realigned at slot 7588   |      0.49 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |   11 |      7 |   7571 | realigned at slot 7588   |      0.49 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |   12 |      7 |   7571 | realigned at slot 7588   |      0.49 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |   13 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |   14 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_gaps_late  |   15 |      7 |   7571 | realigned at slot 7589   |      0.51 | in frame 2             |     20.60 | pass |
    | tb_relock_full_period_7_no_gaps_early |    0 |      7 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    1 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    2 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    3 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    4 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    5 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    6 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    7 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    8 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |    9 |      7 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |   10 |      7 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |   11 |      7 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |   12 |      7 |   4275 | realigned at slot 4292   |      0.49 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |   13 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |   14 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_early |   15 |      7 |   4275 | realigned at slot 4293   |      0.51 | in frame 2 unconfirmed |    112.49 | pass |
    | tb_relock_full_period_7_no_gaps_late |    0 |      7 |   7789 | realigned at slot 7806   |      0.49 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    1 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    2 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    3 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    4 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    5 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    6 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    7 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    8 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |    9 |      7 |   7789 | realigned at slot 7806   |      0.49 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |   10 |      7 |   7789 | realigned at slot 7806   |      0.49 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |   11 |      7 |   7789 | realigned at slot 7806   |      0.49 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |   12 |      7 |   7789 | realigned at slot 7806   |      0.49 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |   13 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |   14 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_period_7_no_gaps_late |   15 |      7 |   7789 | realigned at slot 7807   |      0.51 | in frame 2 unconfirmed |     12.09 | pass |
    | tb_relock_full_word_gaps_1         |    2 |   10.5 |    157 | lock kept                |      0.00 | in frame 1             |    114.26 | pass |
    | tb_relock_full_word_gaps_1         |   14 |  8.375 |    780 | realigned at slot 798    |      0.51 | in frame 1             |     96.46 | pass |
    | tb_relock_full_word_gaps_1         |    6 |  11.75 |    839 | realigned at slot 857    |      0.51 | in frame 1             |     94.77 | pass |
    | tb_relock_full_word_gaps_1         |   12 |      8 |    997 | realigned at slot 1015   |      0.51 | in frame 1             |     90.26 | pass |
    | tb_relock_full_word_gaps_1         |   10 |     12 |   1753 | realigned at slot 1771   |      0.51 | in frame 1             |     68.66 | pass |
    | tb_relock_full_word_gaps_1         |    4 |   9.25 |   2423 | realigned at slot 2441   |      0.51 | in frame 1             |     49.51 | pass |
    | tb_relock_full_word_gaps_1         |    3 |  9.375 |   2609 | realigned at slot 2627   |      0.51 | in frame 1             |     44.20 | pass |
    | tb_relock_full_word_gaps_1         |    5 |  9.875 |   3266 | lock kept                |      0.00 | in frame 1             |     25.43 | pass |
    | tb_relock_full_word_gaps_1         |   13 |  10.75 |   3367 | realigned at slot 3385   |      0.51 | in frame 1             |     22.54 | pass |
    | tb_relock_full_word_gaps_1         |   11 |   9.75 |   3906 | lock kept                |      0.00 | in frame 1             |      7.14 | pass |
    | tb_relock_full_word_gaps_1         |    7 |  9.625 |   3986 | lock kept                |      0.00 | in frame 1             |      4.86 | pass |
    | tb_relock_full_word_gaps_2         |   12 | 11.625 |    658 | realigned at slot 676    |      0.51 | in frame 1             |     99.94 | pass |
    | tb_relock_full_word_gaps_2         |    1 |  8.875 |    802 | realigned at slot 820    |      0.51 | in frame 1             |     95.83 | pass |
    | tb_relock_full_word_gaps_2         |    6 |  9.125 |    900 | realigned at slot 918    |      0.51 | in frame 1             |     93.03 | pass |
    | tb_relock_full_word_gaps_2         |    0 | 10.875 |    909 | realigned at slot 927    |      0.51 | in frame 1             |     92.77 | pass |
    | tb_relock_full_word_gaps_2         |   15 |     10 |   1330 | lock kept                |      0.00 | in frame 1             |     80.74 | pass |
    | tb_relock_full_word_gaps_2         |    9 | 11.875 |   1373 | realigned at slot 1391   |      0.51 | in frame 1             |     79.51 | pass |
    | tb_relock_full_word_gaps_2         |   10 | 10.375 |   1408 | lock kept                |      0.00 | in frame 1             |     78.51 | pass |
    | tb_relock_full_word_gaps_2         |   13 |   8.75 |   1463 | realigned at slot 1481   |      0.51 | in frame 1             |     76.94 | pass |
    | tb_relock_full_word_gaps_2         |   11 | 11.125 |   1519 | realigned at slot 1537   |      0.51 | in frame 1             |     75.34 | pass |
    | tb_relock_full_word_gaps_2         |    4 |     11 |   1870 | realigned at slot 1888   |      0.51 | in frame 1             |     65.31 | pass |
    | tb_relock_full_word_gaps_2         |    7 | 11.375 |   2480 | realigned at slot 2498   |      0.51 | in frame 1             |     47.89 | pass |
    | tb_relock_full_word_gaps_3         |   14 | 10.625 |    401 | realigned at slot 419    |      0.51 | in frame 1             |    107.29 | pass |
    | tb_relock_full_word_gaps_3         |    4 |  8.125 |   1377 | realigned at slot 1395   |      0.51 | in frame 1             |     79.40 | pass |
    | tb_relock_full_word_gaps_3         |    5 |  8.625 |   1676 | realigned at slot 1694   |      0.51 | in frame 1             |     70.86 | pass |
    | tb_relock_full_word_gaps_3         |    3 |  11.25 |   1930 | realigned at slot 1948   |      0.51 | in frame 1             |     63.60 | pass |
    | tb_relock_full_word_gaps_3         |    0 |    9.5 |   1953 | realigned at slot 2637   |     19.54 | in frame 1             |     62.94 | pass |
    | tb_relock_full_word_gaps_3         |   12 |   8.25 |   2136 | realigned at slot 2154   |      0.51 | in frame 1             |     57.71 | pass |
    | tb_relock_full_word_gaps_3         |   10 |  10.25 |   2182 | lock kept                |      0.00 | in frame 1             |     56.40 | pass |
    | tb_relock_full_word_gaps_3         |    7 |    8.5 |   2519 | realigned at slot 2537   |      0.51 | in frame 1             |     46.77 | pass |
    | tb_relock_full_word_gaps_3         |   11 | 10.125 |   2848 | lock kept                |      0.00 | in frame 1             |     37.37 | pass |
    | tb_relock_full_word_gaps_3         |    2 |      9 |   3010 | realigned at slot 3028   |      0.51 | in frame 1             |     32.74 | pass |
    | tb_relock_full_word_gaps_3         |    9 |   11.5 |   3895 | realigned at slot 4535   |     18.29 | in frame 2             |    125.63 | pass |
    | tb_relock_full_word_no_gaps_1      |    2 |   9.75 |    461 | lock kept                |      0.00 | in frame 1 unconfirmed |    104.43 | pass |
    | tb_relock_full_word_no_gaps_1      |   10 |   8.25 |    498 | realigned at slot 515    |      0.49 | in frame 1 unconfirmed |    103.37 | pass |
    | tb_relock_full_word_no_gaps_1      |    7 |      9 |    604 | realigned at slot 622    |      0.51 | in frame 1 unconfirmed |    100.34 | pass |
    | tb_relock_full_word_no_gaps_1      |   11 |  11.25 |    648 | realigned at slot 666    |      0.51 | in frame 1 unconfirmed |     99.09 | pass |
    | tb_relock_full_word_no_gaps_1      |   13 | 11.625 |    851 | realigned at slot 869    |      0.51 | in frame 1 unconfirmed |     93.29 | pass |
    | tb_relock_full_word_no_gaps_1      |    3 |     12 |    865 | realigned at slot 883    |      0.51 | in frame 1 unconfirmed |     92.89 | pass |
    | tb_relock_full_word_no_gaps_1      |   12 |  10.75 |    919 | realigned at slot 937    |      0.51 | in frame 1 unconfirmed |     91.34 | pass |
    | tb_relock_full_word_no_gaps_1      |    9 | 11.375 |   1131 | realigned at slot 1149   |      0.51 | in frame 1 unconfirmed |     85.29 | pass |
    | tb_relock_full_word_no_gaps_1      |    1 |  8.125 |   2324 | realigned at slot 2342   |      0.51 | in frame 1 unconfirmed |     51.20 | pass |
    | tb_relock_full_word_no_gaps_1      |    8 | 10.875 |   3278 | realigned at slot 3297   |      0.54 | in frame 1 unconfirmed |     23.94 | pass |
    | tb_relock_full_word_no_gaps_1      |   15 | 10.375 |   4013 | realigned at slot 4652   |     18.26 | in frame 2 unconfirmed |    119.97 | pass |
    | tb_relock_full_word_no_gaps_2      |    6 |  8.375 |    208 | realigned at slot 903    |     19.86 | in frame 1 unconfirmed |    111.66 | pass |
    | tb_relock_full_word_no_gaps_2      |   14 |  9.875 |    345 | lock kept                |      0.00 | in frame 1 unconfirmed |    107.74 | pass |
    | tb_relock_full_word_no_gaps_2      |   12 |     10 |    358 | lock kept                |      0.00 | in frame 1 unconfirmed |    107.37 | pass |
    | tb_relock_full_word_no_gaps_2      |    1 |   9.25 |    408 | realigned at slot 426    |      0.51 | in frame 1 unconfirmed |    105.94 | pass |
    | tb_relock_full_word_no_gaps_2      |    8 |  9.125 |   1205 | realigned at slot 1223   |      0.51 | in frame 1 unconfirmed |     83.17 | pass |
    | tb_relock_full_word_no_gaps_2      |    2 |      8 |   1758 | realigned at slot 1776   |      0.51 | in frame 1 unconfirmed |     67.37 | pass |
    | tb_relock_full_word_no_gaps_2      |   15 | 11.875 |   1992 | realigned at slot 2010   |      0.51 | in frame 1 unconfirmed |     60.69 | pass |
    | tb_relock_full_word_no_gaps_2      |   13 | 10.125 |   2577 | lock kept                |      0.00 | in frame 1 unconfirmed |     43.97 | pass |
    | tb_relock_full_word_no_gaps_2      |    0 |  11.75 |   3140 | realigned at slot 3158   |      0.51 | in frame 1 unconfirmed |     27.89 | pass |
    | tb_relock_full_word_no_gaps_2      |    3 |  8.625 |   3271 | realigned at slot 3942   |     19.17 | in frame 1 unconfirmed |     24.14 | pass |
    | tb_relock_full_word_no_gaps_2      |   10 |   10.5 |   3963 | realigned at slot 4615   |     18.63 | in frame 2 unconfirmed |    121.40 | pass |
    | tb_relock_full_word_no_gaps_3      |    3 |  8.875 |    633 | realigned at slot 651    |      0.51 | in frame 1 unconfirmed |     99.51 | pass |
    | tb_relock_full_word_no_gaps_3      |    8 |  9.625 |    922 | lock kept                |      0.00 | in frame 1 unconfirmed |     91.26 | pass |
    | tb_relock_full_word_no_gaps_3      |    1 |   8.75 |   1755 | realigned at slot 1773   |      0.51 | in frame 1 unconfirmed |     67.46 | pass |
    | tb_relock_full_word_no_gaps_3      |    6 |    8.5 |   2133 | realigned at slot 2151   |      0.51 | in frame 1 unconfirmed |     56.66 | pass |
    | tb_relock_full_word_no_gaps_3      |   12 |  9.375 |   2315 | realigned at slot 2333   |      0.51 | in frame 1 unconfirmed |     51.46 | pass |
    | tb_relock_full_word_no_gaps_3      |    9 |    9.5 |   2701 | realigned at slot 3347   |     18.46 | in frame 1 unconfirmed |     40.43 | pass |
    | tb_relock_full_word_no_gaps_3      |    4 |  10.25 |   2747 | lock kept                |      0.00 | in frame 1 unconfirmed |     39.11 | pass |
    | tb_relock_full_word_no_gaps_3      |    0 |     11 |   3117 | realigned at slot 3135   |      0.51 | in frame 1 unconfirmed |     28.54 | pass |
    | tb_relock_full_word_no_gaps_3      |    2 |   11.5 |   3582 | realigned at slot 3600   |      0.51 | in frame 1 unconfirmed |     15.26 | pass |
    | tb_relock_full_word_no_gaps_3      |   11 | 11.125 |   3863 | realigned at slot 3881   |      0.51 | in frame 1 unconfirmed |      7.23 | pass |
    | tb_relock_full_word_no_gaps_3      |   10 | 10.625 |   3990 | realigned at slot 4008   |      0.51 | in frame 1 unconfirmed |      3.60 | pass |
    
    743 cases, 32 missed
    tb_relock_full_01: 9157 passed, 0 failed (exit 0, 104 s, finish at 1ms; walltime 103.426 s; speed 14.277 us/s, build/tb/logs/top_tb_relock_full_01.log)
    tb_relock_full_02: 9157 passed, 0 failed (exit 0, 106 s, finish at 1ms; walltime 105.892 s; speed 13.853 us/s, build/tb/logs/top_tb_relock_full_02.log)
    tb_relock_full_03: 9159 passed, 0 failed (exit 0, 110 s, finish at 1ms; walltime 109.944 s; speed 13.767 us/s, build/tb/logs/top_tb_relock_full_03.log)
    tb_relock_full_04: 9157 passed, 0 failed (exit 0, 112 s, finish at 1ms; walltime 111.399 s; speed 13.205 us/s, build/tb/logs/top_tb_relock_full_04.log)
    tb_relock_full_05: 9159 passed, 0 failed (exit 0, 101 s, finish at 1ms; walltime 101.067 s; speed 13.968 us/s, build/tb/logs/top_tb_relock_full_05.log)
    tb_relock_full_06: 9157 passed, 0 failed (exit 0, 100 s, finish at 1ms; walltime 99.910 s; speed 14.935 us/s, build/tb/logs/top_tb_relock_full_06.log)
    tb_relock_full_07: 9153 passed, 0 failed (exit 0, 98 s, finish at 1ms; walltime 98.066 s; speed 14.838 us/s, build/tb/logs/top_tb_relock_full_07.log)
    tb_relock_full_08: 9159 passed, 0 failed (exit 0, 107 s, finish at 1ms; walltime 107.034 s; speed 14.975 us/s, build/tb/logs/top_tb_relock_full_08.log)
    tb_relock_full_09: 9157 passed, 0 failed (exit 0, 108 s, finish at 1ms; walltime 108.447 s; speed 14.360 us/s, build/tb/logs/top_tb_relock_full_09.log)
    tb_relock_full_common_3_gaps: 8746 passed, 0 failed (exit 0, 107 s, finish at 1ms; walltime 106.822 s; speed 14.896 us/s, build/tb/logs/top_tb_relock_full_common_3_gaps.log)
    tb_relock_full_common_3_no_gaps: 8746 passed, 0 failed (exit 0, 108 s, finish at 1ms; walltime 107.807 s; speed 14.324 us/s, build/tb/logs/top_tb_relock_full_common_3_no_gaps.log)
    tb_relock_full_common_7_gaps: 8746 passed, 0 failed (exit 0, 106 s, finish at 1ms; walltime 106.485 s; speed 14.570 us/s, build/tb/logs/top_tb_relock_full_common_7_gaps.log)
    tb_relock_full_common_7_no_gaps: 8746 passed, 0 failed (exit 0, 64 s, finish at 1ms; walltime 63.718 s; speed 16.270 us/s, build/tb/logs/top_tb_relock_full_common_7_no_gaps.log)
    tb_relock_full_constant_1280_3: 9461 passed, 0 failed (exit 0, 72 s, finish at 1ms; walltime 71.695 s; speed 15.991 us/s, build/tb/logs/top_tb_relock_full_constant_1280_3.log)
    tb_relock_full_constant_1280_7: 9461 passed, 0 failed (exit 0, 67 s, finish at 1ms; walltime 66.412 s; speed 17.243 us/s, build/tb/logs/top_tb_relock_full_constant_1280_7.log)
    tb_relock_full_constant_40_3: 9075 passed, 0 failed (exit 0, 61 s, finish at 1ms; walltime 60.644 s; speed 17.037 us/s, build/tb/logs/top_tb_relock_full_constant_40_3.log)
    tb_relock_full_constant_40_7: 9075 passed, 0 failed (exit 0, 65 s, finish at 1ms; walltime 64.877 s; speed 17.788 us/s, build/tb/logs/top_tb_relock_full_constant_40_7.log)
    tb_relock_full_grid_0_gaps_early: 8682 passed, 0 failed (exit 0, 80 s, finish at 1ms; walltime 80.719 s; speed 15.314 us/s, build/tb/logs/top_tb_relock_full_grid_0_gaps_early.log)
    tb_relock_full_grid_0_gaps_late: 8682 passed, 0 failed (exit 0, 76 s, finish at 1ms; walltime 75.460 s; speed 16.910 us/s, build/tb/logs/top_tb_relock_full_grid_0_gaps_late.log)
    tb_relock_full_grid_0_no_gaps_early: 5594 passed, 2064 failed (exit 1, 81 s, build/tb/logs/top_tb_relock_full_grid_0_no_gaps_early.log)
    tb_relock_full_grid_0_no_gaps_late: 8682 passed, 0 failed (exit 0, 90 s, finish at 1ms; walltime 90.490 s; speed 15.158 us/s, build/tb/logs/top_tb_relock_full_grid_0_no_gaps_late.log)
    tb_relock_full_grid_10_gaps_early: 8714 passed, 0 failed (exit 0, 89 s, finish at 1ms; walltime 88.937 s; speed 15.662 us/s, build/tb/logs/top_tb_relock_full_grid_10_gaps_early.log)
    tb_relock_full_grid_10_gaps_late: 8714 passed, 0 failed (exit 0, 90 s, finish at 1ms; walltime 89.599 s; speed 15.684 us/s, build/tb/logs/top_tb_relock_full_grid_10_gaps_late.log)
    tb_relock_full_grid_10_no_gaps_early: 8714 passed, 0 failed (exit 0, 93 s, finish at 1ms; walltime 92.615 s; speed 15.661 us/s, build/tb/logs/top_tb_relock_full_grid_10_no_gaps_early.log)
    tb_relock_full_grid_10_no_gaps_late: 8714 passed, 0 failed (exit 0, 215 s, finish at 1ms; walltime 214.916 s; speed 14.124 us/s, build/tb/logs/top_tb_relock_full_grid_10_no_gaps_late.log)
    tb_relock_full_grid_3_gaps_early: 8746 passed, 0 failed (exit 0, 213 s, finish at 1ms; walltime 212.788 s; speed 15.224 us/s, build/tb/logs/top_tb_relock_full_grid_3_gaps_early.log)
    tb_relock_full_grid_3_gaps_late: 8746 passed, 0 failed (exit 0, 259 s, finish at 1ms; walltime 258.631 s; speed 14.628 us/s, build/tb/logs/top_tb_relock_full_grid_3_gaps_late.log)
    tb_relock_full_grid_3_no_gaps_early: 8746 passed, 0 failed (exit 0, 277 s, finish at 1ms; walltime 277.022 s; speed 14.418 us/s, build/tb/logs/top_tb_relock_full_grid_3_no_gaps_early.log)
    tb_relock_full_grid_3_no_gaps_late: 8746 passed, 0 failed (exit 0, 283 s, finish at 1ms; walltime 282.797 s; speed 14.505 us/s, build/tb/logs/top_tb_relock_full_grid_3_no_gaps_late.log)
    tb_relock_full_grid_7_gaps_early: 8746 passed, 0 failed (exit 0, 278 s, finish at 1ms; walltime 278.039 s; speed 14.075 us/s, build/tb/logs/top_tb_relock_full_grid_7_gaps_early.log)
    tb_relock_full_grid_7_gaps_late: 8746 passed, 0 failed (exit 0, 238 s, finish at 1ms; walltime 238.152 s; speed 14.150 us/s, build/tb/logs/top_tb_relock_full_grid_7_gaps_late.log)
    tb_relock_full_grid_7_no_gaps_early: 3995 passed, 530 failed (exit 1, 206 s, build/tb/logs/top_tb_relock_full_grid_7_no_gaps_early.log)
    tb_relock_full_grid_7_no_gaps_late: 8746 passed, 0 failed (exit 0, 83 s, finish at 1ms; walltime 82.995 s; speed 15.143 us/s, build/tb/logs/top_tb_relock_full_grid_7_no_gaps_late.log)
    tb_relock_full_period_0_gaps_early: 8693 passed, 0 failed (exit 0, 85 s, finish at 1ms; walltime 85.049 s; speed 15.255 us/s, build/tb/logs/top_tb_relock_full_period_0_gaps_early.log)
    tb_relock_full_period_0_gaps_late: 8693 passed, 0 failed (exit 0, 89 s, finish at 1ms; walltime 88.146 s; speed 14.269 us/s, build/tb/logs/top_tb_relock_full_period_0_gaps_late.log)
    tb_relock_full_period_0_no_gaps_early: 7669 passed, 0 failed (exit 0, 84 s, finish at 1ms; walltime 83.227 s; speed 14.860 us/s, build/tb/logs/top_tb_relock_full_period_0_no_gaps_early.log)
    tb_relock_full_period_0_no_gaps_late: 8693 passed, 0 failed (exit 0, 118 s, finish at 1ms; walltime 117.945 s; speed 13.834 us/s, build/tb/logs/top_tb_relock_full_period_0_no_gaps_late.log)
    tb_relock_full_period_10_gaps_early: 8725 passed, 0 failed (exit 0, 126 s, finish at 1ms; walltime 126.122 s; speed 13.825 us/s, build/tb/logs/top_tb_relock_full_period_10_gaps_early.log)
    tb_relock_full_period_10_gaps_late: 8725 passed, 0 failed (exit 0, 143 s, finish at 1ms; walltime 143.250 s; speed 13.245 us/s, build/tb/logs/top_tb_relock_full_period_10_gaps_late.log)
    tb_relock_full_period_10_no_gaps_early: 8725 passed, 0 failed (exit 0, 137 s, finish at 1ms; walltime 137.698 s; speed 13.037 us/s, build/tb/logs/top_tb_relock_full_period_10_no_gaps_early.log)
    tb_relock_full_period_10_no_gaps_late: 8725 passed, 0 failed (exit 0, 130 s, finish at 1ms; walltime 129.673 s; speed 13.118 us/s, build/tb/logs/top_tb_relock_full_period_10_no_gaps_late.log)
    tb_relock_full_period_3_gaps_early: 8757 passed, 0 failed (exit 0, 113 s, finish at 1ms; walltime 112.442 s; speed 14.410 us/s, build/tb/logs/top_tb_relock_full_period_3_gaps_early.log)
    tb_relock_full_period_3_gaps_late: 8757 passed, 0 failed (exit 0, 109 s, finish at 1ms; walltime 108.668 s; speed 14.479 us/s, build/tb/logs/top_tb_relock_full_period_3_gaps_late.log)
    tb_relock_full_period_3_no_gaps_early: 8757 passed, 0 failed (exit 0, 113 s, finish at 1ms; walltime 113.240 s; speed 13.744 us/s, build/tb/logs/top_tb_relock_full_period_3_no_gaps_early.log)
    tb_relock_full_period_3_no_gaps_late: 8757 passed, 0 failed (exit 0, 95 s, finish at 1ms; walltime 95.289 s; speed 13.818 us/s, build/tb/logs/top_tb_relock_full_period_3_no_gaps_late.log)
    tb_relock_full_period_7_gaps_early: 8757 passed, 0 failed (exit 0, 90 s, finish at 1ms; walltime 89.863 s; speed 15.901 us/s, build/tb/logs/top_tb_relock_full_period_7_gaps_early.log)
    tb_relock_full_period_7_gaps_late: 8757 passed, 0 failed (exit 0, 94 s, finish at 1ms; walltime 93.402 s; speed 15.461 us/s, build/tb/logs/top_tb_relock_full_period_7_gaps_late.log)
    tb_relock_full_period_7_no_gaps_early: 8757 passed, 0 failed (exit 0, 110 s, finish at 1ms; walltime 109.134 s; speed 14.436 us/s, build/tb/logs/top_tb_relock_full_period_7_no_gaps_early.log)
    tb_relock_full_period_7_no_gaps_late: 8757 passed, 0 failed (exit 0, 138 s, finish at 1ms; walltime 137.963 s; speed 13.381 us/s, build/tb/logs/top_tb_relock_full_period_7_no_gaps_late.log)
    tb_relock_full_word_gaps_1: 9038 passed, 0 failed (exit 0, 128 s, finish at 1ms; walltime 128.039 s; speed 15.135 us/s, build/tb/logs/top_tb_relock_full_word_gaps_1.log)
    tb_relock_full_word_gaps_2: 9045 passed, 0 failed (exit 0, 119 s, finish at 1ms; walltime 119.639 s; speed 15.317 us/s, build/tb/logs/top_tb_relock_full_word_gaps_2.log)
    tb_relock_full_word_gaps_3: 8980 passed, 0 failed (exit 0, 114 s, finish at 1ms; walltime 114.254 s; speed 13.584 us/s, build/tb/logs/top_tb_relock_full_word_gaps_3.log)
    tb_relock_full_word_no_gaps_1: 8982 passed, 0 failed (exit 0, 82 s, finish at 1ms; walltime 81.735 s; speed 13.073 us/s, build/tb/logs/top_tb_relock_full_word_no_gaps_1.log)
    tb_relock_full_word_no_gaps_2: 8976 passed, 3 failed (exit 1, 77 s, build/tb/logs/top_tb_relock_full_word_no_gaps_2.log)
    tb_relock_full_word_no_gaps_3: 9043 passed, 0 failed (exit 0, 80 s, finish at 1ms; walltime 79.631 s; speed 13.138 us/s, build/tb/logs/top_tb_relock_full_word_no_gaps_3.log)
