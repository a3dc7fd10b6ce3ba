# Feed points at both ends of every met5 strap, written by flow/2_2_pdn.tcl
[power]
sources.VDD = [
    ["met5", 0.800, 1891.760],
    ["met5", 2926.220, 1891.760],
    ["met5", 0.800, 1864.560],
    ["met5", 2926.220, 1864.560],
    ["met5", 0.800, 1837.360],
    ["met5", 2926.220, 1837.360],
    ["met5", 0.800, 1810.160],
    ["met5", 2926.220, 1810.160],
    ["met5", 0.800, 1782.960],
    ["met5", 2926.220, 1782.960],
    ["met5", 0.800, 1755.760],
    ["met5", 2926.220, 1755.760],
    ["met5", 0.800, 1728.560],
    ["met5", 2926.220, 1728.560],
    ["met5", 0.800, 1701.360],
    ["met5", 2926.220, 1701.360],
    ["met5", 0.800, 1674.160],
    ["met5", 2926.220, 1674.160],
    ["met5", 0.800, 1646.960],
    ["met5", 2926.220, 1646.960],
    ["met5", 0.800, 1619.760],
    ["met5", 2926.220, 1619.760],
    ["met5", 0.800, 1592.560],
    ["met5", 2926.220, 1592.560],
    ["met5", 0.800, 1565.360],
    ["met5", 2926.220, 1565.360],
    ["met5", 0.800, 1538.160],
    ["met5", 2926.220, 1538.160],
    ["met5", 0.800, 1510.960],
    ["met5", 2926.220, 1510.960],
    ["met5", 0.800, 1483.760],
    ["met5", 2926.220, 1483.760],
    ["met5", 0.800, 1456.560],
    ["met5", 2926.220, 1456.560],
    ["met5", 0.800, 1429.360],
    ["met5", 2926.220, 1429.360],
    ["met5", 0.800, 1402.160],
    ["met5", 2926.220, 1402.160],
    ["met5", 0.800, 1374.960],
    ["met5", 2926.220, 1374.960],
    ["met5", 0.800, 1347.760],
    ["met5", 2926.220, 1347.760],
    ["met5", 0.800, 1320.560],
    ["met5", 2926.220, 1320.560],
    ["met5", 0.800, 1293.360],
    ["met5", 2926.220, 1293.360],
    ["met5", 0.800, 1266.160],
    ["met5", 2926.220, 1266.160],
    ["met5", 0.800, 1238.960],
    ["met5", 2926.220, 1238.960],
    ["met5", 0.800, 1211.760],
    ["met5", 2926.220, 1211.760],
    ["met5", 0.800, 1184.560],
    ["met5", 2926.220, 1184.560],
    ["met5", 0.800, 1157.360],
    ["met5", 2926.220, 1157.360],
    ["met5", 0.800, 1130.160],
    ["met5", 2926.220, 1130.160],
    ["met5", 0.800, 1102.960],
    ["met5", 2926.220, 1102.960],
    ["met5", 0.800, 1075.760],
    ["met5", 2926.220, 1075.760],
    ["met5", 0.800, 1048.560],
    ["met5", 2926.220, 1048.560],
    ["met5", 0.800, 1021.360],
    ["met5", 2926.220, 1021.360],
    ["met5", 0.800, 994.160],
    ["met5", 2926.220, 994.160],
    ["met5", 0.800, 966.960],
    ["met5", 2926.220, 966.960],
    ["met5", 0.800, 939.760],
    ["met5", 2926.220, 939.760],
    ["met5", 0.800, 912.560],
    ["met5", 2926.220, 912.560],
    ["met5", 0.800, 885.360],
    ["met5", 2926.220, 885.360],
    ["met5", 0.800, 858.160],
    ["met5", 2926.220, 858.160],
    ["met5", 0.800, 830.960],
    ["met5", 2926.220, 830.960],
    ["met5", 0.800, 803.760],
    ["met5", 2926.220, 803.760],
    ["met5", 0.800, 776.560],
    ["met5", 2926.220, 776.560],
    ["met5", 0.800, 749.360],
    ["met5", 2926.220, 749.360],
    ["met5", 0.800, 722.160],
    ["met5", 2926.220, 722.160],
    ["met5", 0.800, 694.960],
    ["met5", 2926.220, 694.960],
    ["met5", 0.800, 667.760],
    ["met5", 2926.220, 667.760],
    ["met5", 0.800, 640.560],
    ["met5", 2926.220, 640.560],
    ["met5", 0.800, 613.360],
    ["met5", 2926.220, 613.360],
    ["met5", 0.800, 586.160],
    ["met5", 2926.220, 586.160],
    ["met5", 0.800, 558.960],
    ["met5", 2926.220, 558.960],
    ["met5", 0.800, 531.760],
    ["met5", 2926.220, 531.760],
    ["met5", 0.800, 504.560],
    ["met5", 2926.220, 504.560],
    ["met5", 0.800, 477.360],
    ["met5", 2926.220, 477.360],
    ["met5", 0.800, 450.160],
    ["met5", 2926.220, 450.160],
    ["met5", 0.800, 422.960],
    ["met5", 2926.220, 422.960],
    ["met5", 0.800, 395.760],
    ["met5", 2926.220, 395.760],
    ["met5", 0.800, 368.560],
    ["met5", 2926.220, 368.560],
    ["met5", 0.800, 341.360],
    ["met5", 2926.220, 341.360],
    ["met5", 0.800, 314.160],
    ["met5", 2926.220, 314.160],
    ["met5", 0.800, 286.960],
    ["met5", 2926.220, 286.960],
    ["met5", 0.800, 259.760],
    ["met5", 2926.220, 259.760],
    ["met5", 0.800, 232.560],
    ["met5", 2926.220, 232.560],
    ["met5", 0.800, 205.360],
    ["met5", 2926.220, 205.360],
    ["met5", 0.800, 178.160],
    ["met5", 2926.220, 178.160],
    ["met5", 0.800, 150.960],
    ["met5", 2926.220, 150.960],
    ["met5", 0.800, 123.760],
    ["met5", 2926.220, 123.760],
    ["met5", 0.800, 96.560],
    ["met5", 2926.220, 96.560],
    ["met5", 0.800, 69.360],
    ["met5", 2926.220, 69.360],
    ["met5", 0.800, 42.160],
    ["met5", 2926.220, 42.160],
    ["met5", 0.800, 14.960],
    ["met5", 2926.220, 14.960],
    ["met5", 0.800, 1920.660],
    ["met5", 2926.220, 1920.660],
    ["met5", 0.800, 1248.820],
    ["met5", 2926.220, 1248.820],
    ["met5", 0.800, 706.180],
    ["met5", 2926.220, 706.180],
    ["met5", 0.800, 34.340],
    ["met5", 2926.220, 34.340],
]
sources.VSS = [
    ["met5", 0.800, 1932.560],
    ["met5", 2926.220, 1932.560],
    ["met5", 0.800, 1905.360],
    ["met5", 2926.220, 1905.360],
    ["met5", 0.800, 1878.160],
    ["met5", 2926.220, 1878.160],
    ["met5", 0.800, 1850.960],
    ["met5", 2926.220, 1850.960],
    ["met5", 0.800, 1823.760],
    ["met5", 2926.220, 1823.760],
    ["met5", 0.800, 1796.560],
    ["met5", 2926.220, 1796.560],
    ["met5", 0.800, 1769.360],
    ["met5", 2926.220, 1769.360],
    ["met5", 0.800, 1742.160],
    ["met5", 2926.220, 1742.160],
    ["met5", 0.800, 1714.960],
    ["met5", 2926.220, 1714.960],
    ["met5", 0.800, 1687.760],
    ["met5", 2926.220, 1687.760],
    ["met5", 0.800, 1660.560],
    ["met5", 2926.220, 1660.560],
    ["met5", 0.800, 1633.360],
    ["met5", 2926.220, 1633.360],
    ["met5", 0.800, 1606.160],
    ["met5", 2926.220, 1606.160],
    ["met5", 0.800, 1578.960],
    ["met5", 2926.220, 1578.960],
    ["met5", 0.800, 1551.760],
    ["met5", 2926.220, 1551.760],
    ["met5", 0.800, 1524.560],
    ["met5", 2926.220, 1524.560],
    ["met5", 0.800, 1497.360],
    ["met5", 2926.220, 1497.360],
    ["met5", 0.800, 1470.160],
    ["met5", 2926.220, 1470.160],
    ["met5", 0.800, 1442.960],
    ["met5", 2926.220, 1442.960],
    ["met5", 0.800, 1415.760],
    ["met5", 2926.220, 1415.760],
    ["met5", 0.800, 1388.560],
    ["met5", 2926.220, 1388.560],
    ["met5", 0.800, 1361.360],
    ["met5", 2926.220, 1361.360],
    ["met5", 0.800, 1334.160],
    ["met5", 2926.220, 1334.160],
    ["met5", 0.800, 1306.960],
    ["met5", 2926.220, 1306.960],
    ["met5", 0.800, 1279.760],
    ["met5", 2926.220, 1279.760],
    ["met5", 0.800, 1225.360],
    ["met5", 2926.220, 1225.360],
    ["met5", 0.800, 1198.160],
    ["met5", 2926.220, 1198.160],
    ["met5", 0.800, 1170.960],
    ["met5", 2926.220, 1170.960],
    ["met5", 0.800, 1143.760],
    ["met5", 2926.220, 1143.760],
    ["met5", 0.800, 1116.560],
    ["met5", 2926.220, 1116.560],
    ["met5", 0.800, 1089.360],
    ["met5", 2926.220, 1089.360],
    ["met5", 0.800, 1062.160],
    ["met5", 2926.220, 1062.160],
    ["met5", 0.800, 1034.960],
    ["met5", 2926.220, 1034.960],
    ["met5", 0.800, 1007.760],
    ["met5", 2926.220, 1007.760],
    ["met5", 0.800, 980.560],
    ["met5", 2926.220, 980.560],
    ["met5", 0.800, 953.360],
    ["met5", 2926.220, 953.360],
    ["met5", 0.800, 926.160],
    ["met5", 2926.220, 926.160],
    ["met5", 0.800, 898.960],
    ["met5", 2926.220, 898.960],
    ["met5", 0.800, 871.760],
    ["met5", 2926.220, 871.760],
    ["met5", 0.800, 844.560],
    ["met5", 2926.220, 844.560],
    ["met5", 0.800, 817.360],
    ["met5", 2926.220, 817.360],
    ["met5", 0.800, 790.160],
    ["met5", 2926.220, 790.160],
    ["met5", 0.800, 762.960],
    ["met5", 2926.220, 762.960],
    ["met5", 0.800, 735.760],
    ["met5", 2926.220, 735.760],
    ["met5", 0.800, 681.360],
    ["met5", 2926.220, 681.360],
    ["met5", 0.800, 654.160],
    ["met5", 2926.220, 654.160],
    ["met5", 0.800, 626.960],
    ["met5", 2926.220, 626.960],
    ["met5", 0.800, 599.760],
    ["met5", 2926.220, 599.760],
    ["met5", 0.800, 572.560],
    ["met5", 2926.220, 572.560],
    ["met5", 0.800, 545.360],
    ["met5", 2926.220, 545.360],
    ["met5", 0.800, 518.160],
    ["met5", 2926.220, 518.160],
    ["met5", 0.800, 490.960],
    ["met5", 2926.220, 490.960],
    ["met5", 0.800, 463.760],
    ["met5", 2926.220, 463.760],
    ["met5", 0.800, 436.560],
    ["met5", 2926.220, 436.560],
    ["met5", 0.800, 409.360],
    ["met5", 2926.220, 409.360],
    ["met5", 0.800, 382.160],
    ["met5", 2926.220, 382.160],
    ["met5", 0.800, 354.960],
    ["met5", 2926.220, 354.960],
    ["met5", 0.800, 327.760],
    ["met5", 2926.220, 327.760],
    ["met5", 0.800, 300.560],
    ["met5", 2926.220, 300.560],
    ["met5", 0.800, 273.360],
    ["met5", 2926.220, 273.360],
    ["met5", 0.800, 246.160],
    ["met5", 2926.220, 246.160],
    ["met5", 0.800, 218.960],
    ["met5", 2926.220, 218.960],
    ["met5", 0.800, 191.760],
    ["met5", 2926.220, 191.760],
    ["met5", 0.800, 164.560],
    ["met5", 2926.220, 164.560],
    ["met5", 0.800, 137.360],
    ["met5", 2926.220, 137.360],
    ["met5", 0.800, 110.160],
    ["met5", 2926.220, 110.160],
    ["met5", 0.800, 82.960],
    ["met5", 2926.220, 82.960],
    ["met5", 0.800, 55.760],
    ["met5", 2926.220, 55.760],
    ["met5", 0.800, 1924.060],
    ["met5", 2926.220, 1924.060],
    ["met5", 0.800, 1245.420],
    ["met5", 2926.220, 1245.420],
    ["met5", 0.800, 709.580],
    ["met5", 2926.220, 709.580],
    ["met5", 0.800, 30.940],
    ["met5", 2926.220, 30.940],
]
