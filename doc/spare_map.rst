.. written by scripts/check_spares.py --map from the layout of the latest release

.. list-table:: Spare clusters, centre of their cells (um), and the spares that a change uses
   :header-rows: 1

   * - cluster
     - group
     - x
     - y
     - spare flop clocked by
     - used
   * - ``spare_g00``
     - logic band grid
     - 140
     - 611
     - ``clknet_leaf_102_clk_core_trunk21321``
     - 
   * - ``spare_g01``
     - logic band grid
     - 414
     - 610
     - ``clknet_leaf_104_clk_core_trunk21321``
     - 
   * - ``spare_g02``
     - logic band grid
     - 687
     - 610
     - ``clknet_leaf_93_clk_core_trunk21321``
     - 
   * - ``spare_g03``
     - logic band grid
     - 961
     - 610
     - ``clknet_leaf_14_clk_core_trunk21321``
     - 
   * - ``spare_g04``
     - logic band grid
     - 1244
     - 599
     - ``clknet_leaf_16_clk_core_trunk21321``
     - 
   * - ``spare_g05``
     - logic band grid
     - 1550
     - 658
     - ``clknet_leaf_36_clk_core_trunk21321``
     - 
   * - ``spare_g06``
     - logic band grid
     - 1784
     - 609
     - ``clknet_leaf_82_clk_core_trunk21321``
     - 
   * - ``spare_g07``
     - logic band grid
     - 2058
     - 609
     - ``clknet_leaf_86_clk_core_trunk21321``
     - 
   * - ``spare_g08``
     - logic band grid
     - 2331
     - 610
     - ``clknet_leaf_90_clk_core_trunk21321``
     - 
   * - ``spare_g10``
     - logic band grid
     - 140
     - 895
     - ``clknet_leaf_108_clk_core_trunk21321``
     - 
   * - ``spare_g11``
     - logic band grid
     - 411
     - 895
     - ``clknet_leaf_112_clk_core_trunk21321``
     - 
   * - ``spare_g12``
     - logic band grid
     - 687
     - 887
     - ``clknet_leaf_18_clk_core_trunk21321``
     - 
   * - ``spare_g13``
     - logic band grid
     - 962
     - 903
     - ``clknet_leaf_21_clk_core_trunk21321``
     - 
   * - ``spare_g14``
     - logic band grid
     - 1172
     - 903
     - ``clknet_leaf_23_clk_core_trunk21321``
     - 
   * - ``spare_g15``
     - logic band grid
     - 1589
     - 855
     - ``clknet_leaf_36_clk_core_trunk21321``
     - 
   * - ``spare_g16``
     - logic band grid
     - 1784
     - 902
     - ``clknet_leaf_40_clk_core_trunk21321``
     - 
   * - ``spare_g17``
     - logic band grid
     - 2058
     - 902
     - ``clknet_leaf_40_clk_core_trunk21321``
     - 
   * - ``spare_g18``
     - logic band grid
     - 2332
     - 902
     - ``clknet_leaf_90_clk_core_trunk21321``
     - 
   * - ``spare_g20``
     - logic band grid
     - 140
     - 1193
     - ``clknet_leaf_126_clk_core_trunk21321``
     - 
   * - ``spare_g21``
     - logic band grid
     - 414
     - 1193
     - ``clknet_leaf_127_clk_core_trunk21321``
     - 
   * - ``spare_g22``
     - logic band grid
     - 688
     - 1193
     - ``clknet_leaf_132_clk_core_trunk21321``
     - 
   * - ``spare_g23``
     - logic band grid
     - 962
     - 1193
     - ``clknet_leaf_4_clk_core_trunk21321``
     - 
   * - ``spare_g24``
     - logic band grid
     - 1226
     - 1198
     - ``clknet_leaf_3_clk_core_trunk21321``
     - 
   * - ``spare_g25``
     - logic band grid
     - 1558
     - 1183
     - ``clknet_leaf_61_clk_core_trunk21321``
     - 
   * - ``spare_g26``
     - logic band grid
     - 1783
     - 1193
     - ``clknet_leaf_68_clk_core_trunk21321``
     - 
   * - ``spare_g27``
     - logic band grid
     - 2058
     - 1192
     - ``clknet_leaf_76_clk_core_trunk21321``
     - 
   * - ``spare_g28``
     - logic band grid
     - 2331
     - 1193
     - ``clknet_leaf_80_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank0_east``
     - u_grant_bank0, east face
     - 1892
     - 372
     - ``clknet_leaf_85_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank0_north``
     - u_grant_bank0, north face
     - 1621
     - 463
     - ``clknet_leaf_34_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank0_south``
     - u_grant_bank0, south face
     - 1709
     - 42
     - ``clknet_leaf_83_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank0_west``
     - u_grant_bank0, west face
     - 1390
     - 291
     - ``clknet_leaf_99_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank1_east``
     - u_grant_bank1, east face
     - 1891
     - 1433
     - ``clknet_leaf_74_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank1_north``
     - u_grant_bank1, north face
     - 1648
     - 1766
     - ``clknet_leaf_71_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank1_south``
     - u_grant_bank1, south face
     - 1717
     - 1348
     - ``clknet_leaf_72_clk_core_trunk21321``
     - 
   * - ``spare_u_grant_bank1_west``
     - u_grant_bank1, west face
     - 1390
     - 1527
     - ``clknet_leaf_9_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank0_east``
     - u_history_bank0, east face
     - 2432
     - 376
     - ``clknet_leaf_90_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank0_north``
     - u_history_bank0, north face
     - 2194
     - 464
     - ``clknet_leaf_88_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank0_south``
     - u_history_bank0, south face
     - 2189
     - 39
     - ``clknet_leaf_89_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank0_west``
     - u_history_bank0, west face
     - 1929
     - 292
     - ``clknet_leaf_85_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank1_east``
     - u_history_bank1, east face
     - 2432
     - 1435
     - ``clknet_leaf_80_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank1_north``
     - u_history_bank1, north face
     - 2191
     - 1776
     - ``clknet_leaf_79_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank1_south``
     - u_history_bank1, south face
     - 2228
     - 1344
     - ``clknet_leaf_78_clk_core_trunk21321``
     - 
   * - ``spare_u_history_bank1_west``
     - u_history_bank1, west face
     - 1929
     - 1528
     - ``clknet_leaf_74_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank0_east``
     - u_sla_bank0, east face
     - 1284
     - 376
     - ``clknet_leaf_16_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank0_north``
     - u_sla_bank0, north face
     - 1046
     - 461
     - ``clknet_leaf_15_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank0_south``
     - u_sla_bank0, south face
     - 939
     - 37
     - ``clknet_leaf_96_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank0_west``
     - u_sla_bank0, west face
     - 781
     - 291
     - ``clknet_leaf_94_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank1_east``
     - u_sla_bank1, east face
     - 1285
     - 1435
     - ``clknet_leaf_1_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank1_north``
     - u_sla_bank1, north face
     - 983
     - 1766
     - ``clknet_leaf_13_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank1_south``
     - u_sla_bank1, south face
     - 1012
     - 1346
     - ``clknet_leaf_6_clk_core_trunk21321``
     - 
   * - ``spare_u_sla_bank1_west``
     - u_sla_bank1, west face
     - 783
     - 1496
     - ``clknet_leaf_12_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_even_east``
     - u_usage_even, east face
     - 744
     - 382
     - ``clknet_leaf_94_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_even_north``
     - u_usage_even, north face
     - 391
     - 473
     - ``clknet_leaf_103_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_even_south``
     - u_usage_even, south face
     - 388
     - 36
     - ``clknet_leaf_101_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_even_west``
     - u_usage_even, west face
     - 38
     - 291
     - ``clknet_leaf_102_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_odd_east``
     - u_usage_odd, east face
     - 745
     - 1422
     - ``clknet_leaf_12_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_odd_north``
     - u_usage_odd, north face
     - 393
     - 1778
     - ``clknet_leaf_122_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_odd_south``
     - u_usage_odd, south face
     - 394
     - 1330
     - ``clknet_leaf_131_clk_core_trunk21321``
     - 
   * - ``spare_u_usage_odd_west``
     - u_usage_odd, west face
     - 40
     - 1491
     - ``clknet_leaf_120_clk_core_trunk21321``
     - 
   * - ``spare_c1``
     - cover
     - 1296
     - 23
     - ``clknet_leaf_98_clk_core_trunk21321``
     - 
   * - ``spare_c2``
     - cover
     - 1302
     - 1784
     - ``clknet_leaf_10_clk_core_trunk21321``
     - 
   * - ``spare_c3``
     - cover
     - 1334
     - 1074
     - ``clknet_leaf_31_clk_core_trunk21321``
     - 
   * - ``spare_c4``
     - cover
     - 1377
     - 723
     - ``clknet_leaf_25_clk_core_trunk21321``
     - 
