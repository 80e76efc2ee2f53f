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
     - ``clknet_leaf_59_clk_core_trunk22453``
     - 
   * - ``spare_g01``
     - logic band grid
     - 414
     - 610
     - ``clknet_leaf_64_clk_core_trunk22453``
     - 
   * - ``spare_g02``
     - logic band grid
     - 688
     - 611
     - ``clknet_leaf_65_clk_core_trunk22453``
     - 
   * - ``spare_g03``
     - logic band grid
     - 954
     - 610
     - ``clknet_leaf_83_clk_core_trunk22453``
     - 
   * - ``spare_g04``
     - logic band grid
     - 1241
     - 612
     - ``clknet_leaf_84_clk_core_trunk22453``
     - 
   * - ``spare_g05``
     - logic band grid
     - 1507
     - 611
     - ``clknet_leaf_99_clk_core_trunk22453``
     - 
   * - ``spare_g06``
     - logic band grid
     - 1783
     - 610
     - ``clknet_leaf_46_clk_core_trunk22453``
     - 
   * - ``spare_g07``
     - logic band grid
     - 2058
     - 610
     - ``clknet_leaf_50_clk_core_trunk22453``
     - 
   * - ``spare_g08``
     - logic band grid
     - 2331
     - 610
     - ``clknet_leaf_53_clk_core_trunk22453``
     - 
   * - ``spare_g10``
     - logic band grid
     - 139
     - 904
     - ``clknet_leaf_137_clk_core_trunk22453``
     - 
   * - ``spare_g11``
     - logic band grid
     - 415
     - 912
     - ``clknet_leaf_73_clk_core_trunk22453``
     - 
   * - ``spare_g12``
     - logic band grid
     - 688
     - 903
     - ``clknet_leaf_63_clk_core_trunk22453``
     - 
   * - ``spare_g13``
     - logic band grid
     - 960
     - 901
     - ``clknet_leaf_85_clk_core_trunk22453``
     - 
   * - ``spare_g14``
     - logic band grid
     - 1250
     - 902
     - ``clknet_leaf_86_clk_core_trunk22453``
     - 
   * - ``spare_g15``
     - logic band grid
     - 1505
     - 896
     - ``clknet_leaf_104_clk_core_trunk22453``
     - 
   * - ``spare_g16``
     - logic band grid
     - 1784
     - 902
     - ``clknet_leaf_103_clk_core_trunk22453``
     - 
   * - ``spare_g17``
     - logic band grid
     - 2058
     - 902
     - ``clknet_leaf_103_clk_core_trunk22453``
     - 
   * - ``spare_g18``
     - logic band grid
     - 2332
     - 902
     - ``clknet_leaf_53_clk_core_trunk22453``
     - 
   * - ``spare_g20``
     - logic band grid
     - 140
     - 1193
     - ``clknet_leaf_131_clk_core_trunk22453``
     - 
   * - ``spare_g21``
     - logic band grid
     - 414
     - 1194
     - ``clknet_leaf_146_clk_core_trunk22453``
     - 
   * - ``spare_g22``
     - logic band grid
     - 688
     - 1192
     - ``clknet_leaf_160_clk_core_trunk22453``
     - 
   * - ``spare_g23``
     - logic band grid
     - 965
     - 1187
     - ``clknet_leaf_88_clk_core_trunk22453``
     - 
   * - ``spare_g24``
     - logic band grid
     - 1235
     - 1192
     - ``clknet_leaf_0_clk_core_trunk22453``
     - 
   * - ``spare_g25``
     - logic band grid
     - 1500
     - 1190
     - ``clknet_leaf_4_clk_core_trunk22453``
     - ``spare_g25_buf1``, ``spare_g25_nand21``, ``spare_g25_nand22``, ``spare_g25_o21ai1``
   * - ``spare_g26``
     - logic band grid
     - 1786
     - 1196
     - ``clknet_leaf_17_clk_core_trunk22453``
     - 
   * - ``spare_g27``
     - logic band grid
     - 2057
     - 1191
     - ``clknet_leaf_23_clk_core_trunk22453``
     - 
   * - ``spare_g28``
     - logic band grid
     - 2332
     - 1191
     - ``clknet_leaf_21_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank0_east``
     - u_grant_bank0, east face
     - 1892
     - 375
     - ``clknet_leaf_48_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank0_north``
     - u_grant_bank0, north face
     - 1655
     - 458
     - ``clknet_leaf_43_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank0_south``
     - u_grant_bank0, south face
     - 1645
     - 22
     - ``clknet_leaf_37_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank0_west``
     - u_grant_bank0, west face
     - 1390
     - 289
     - ``clknet_leaf_68_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank1_east``
     - u_grant_bank1, east face
     - 1892
     - 1433
     - ``clknet_leaf_20_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank1_north``
     - u_grant_bank1, north face
     - 1645
     - 1766
     - ``clknet_leaf_156_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank1_south``
     - u_grant_bank1, south face
     - 1619
     - 1345
     - ``clknet_leaf_12_clk_core_trunk22453``
     - 
   * - ``spare_u_grant_bank1_west``
     - u_grant_bank1, west face
     - 1389
     - 1500
     - ``clknet_leaf_148_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank0_east``
     - u_history_bank0, east face
     - 2432
     - 376
     - ``clknet_leaf_53_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank0_north``
     - u_history_bank0, north face
     - 2355
     - 470
     - ``clknet_leaf_53_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank0_south``
     - u_history_bank0, south face
     - 2187
     - 38
     - ``clknet_leaf_55_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank0_west``
     - u_history_bank0, west face
     - 1930
     - 292
     - ``clknet_leaf_48_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank1_east``
     - u_history_bank1, east face
     - 2434
     - 1431
     - ``clknet_leaf_21_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank1_north``
     - u_history_bank1, north face
     - 2187
     - 1779
     - ``clknet_leaf_27_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank1_south``
     - u_history_bank1, south face
     - 2227
     - 1343
     - ``clknet_leaf_21_clk_core_trunk22453``
     - 
   * - ``spare_u_history_bank1_west``
     - u_history_bank1, west face
     - 1929
     - 1528
     - ``clknet_leaf_25_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank0_east``
     - u_sla_bank0, east face
     - 1284
     - 375
     - ``clknet_leaf_68_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank0_north``
     - u_sla_bank0, north face
     - 1012
     - 462
     - ``clknet_leaf_71_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank0_south``
     - u_sla_bank0, south face
     - 1038
     - 22
     - ``clknet_leaf_33_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank0_west``
     - u_sla_bank0, west face
     - 782
     - 290
     - ``clknet_leaf_67_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank1_east``
     - u_sla_bank1, east face
     - 1285
     - 1433
     - ``clknet_leaf_148_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank1_north``
     - u_sla_bank1, north face
     - 980
     - 1765
     - ``clknet_leaf_151_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank1_south``
     - u_sla_bank1, south face
     - 887
     - 1349
     - ``clknet_leaf_160_clk_core_trunk22453``
     - 
   * - ``spare_u_sla_bank1_west``
     - u_sla_bank1, west face
     - 782
     - 1526
     - ``clknet_leaf_161_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_even_east``
     - u_usage_even, east face
     - 746
     - 382
     - ``clknet_leaf_66_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_even_north``
     - u_usage_even, north face
     - 503
     - 471
     - ``clknet_leaf_65_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_even_south``
     - u_usage_even, south face
     - 357
     - 36
     - ``clknet_leaf_61_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_even_west``
     - u_usage_even, west face
     - 40
     - 287
     - ``clknet_leaf_58_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_odd_east``
     - u_usage_odd, east face
     - 745
     - 1421
     - ``clknet_leaf_160_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_odd_north``
     - u_usage_odd, north face
     - 394
     - 1776
     - ``clknet_leaf_163_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_odd_south``
     - u_usage_odd, south face
     - 392
     - 1327
     - ``clknet_leaf_146_clk_core_trunk22453``
     - 
   * - ``spare_u_usage_odd_west``
     - u_usage_odd, west face
     - 39
     - 1492
     - ``clknet_leaf_131_clk_core_trunk22453``
     - 
   * - ``spare_c1``
     - cover
     - 1315
     - 1785
     - ``clknet_leaf_159_clk_core_trunk22453``
     - 
   * - ``spare_c2``
     - cover
     - 1347
     - 23
     - ``clknet_leaf_34_clk_core_trunk22453``
     - 
   * - ``spare_c3``
     - cover
     - 663
     - 25
     - ``clknet_leaf_31_clk_core_trunk22453``
     - 
