# Feed points at both ends of every met5 strap, written by flow/2_2_pdn.tcl
[power]
sources.VDD = [
    ["met5", 0.800, 1891.760],
    ["met5", 2921.590, 1891.760],
    ["met5", 0.800, 1864.560],
    ["met5", 2921.590, 1864.560],
    ["met5", 0.800, 1837.360],
    ["met5", 2921.590, 1837.360],
    ["met5", 0.800, 1810.160],
    ["met5", 2921.590, 1810.160],
    ["met5", 0.800, 1782.960],
    ["met5", 2921.590, 1782.960],
    ["met5", 0.800, 1755.760],
    ["met5", 2921.590, 1755.760],
    ["met5", 0.800, 1728.560],
    ["met5", 2921.590, 1728.560],
    ["met5", 0.800, 1701.360],
    ["met5", 2921.590, 1701.360],
    ["met5", 0.800, 1674.160],
    ["met5", 2921.590, 1674.160],
    ["met5", 0.800, 1646.960],
    ["met5", 2921.590, 1646.960],
    ["met5", 0.800, 1619.760],
    ["met5", 2921.590, 1619.760],
    ["met5", 0.800, 1592.560],
    ["met5", 2921.590, 1592.560],
    ["met5", 0.800, 1565.360],
    ["met5", 2921.590, 1565.360],
    ["met5", 0.800, 1538.160],
    ["met5", 2921.590, 1538.160],
    ["met5", 0.800, 1510.960],
    ["met5", 2921.590, 1510.960],
    ["met5", 0.800, 1483.760],
    ["met5", 2921.590, 1483.760],
    ["met5", 0.800, 1456.560],
    ["met5", 2921.590, 1456.560],
    ["met5", 0.800, 1429.360],
    ["met5", 2921.590, 1429.360],
    ["met5", 0.800, 1402.160],
    ["met5", 2921.590, 1402.160],
    ["met5", 0.800, 1374.960],
    ["met5", 2921.590, 1374.960],
    ["met5", 0.800, 1347.760],
    ["met5", 2921.590, 1347.760],
    ["met5", 0.800, 1320.560],
    ["met5", 2921.590, 1320.560],
    ["met5", 0.800, 1293.360],
    ["met5", 2921.590, 1293.360],
    ["met5", 0.800, 1266.160],
    ["met5", 2921.590, 1266.160],
    ["met5", 0.800, 1211.760],
    ["met5", 2921.590, 1211.760],
    ["met5", 0.800, 1184.560],
    ["met5", 2921.590, 1184.560],
    ["met5", 0.800, 1157.360],
    ["met5", 2921.590, 1157.360],
    ["met5", 0.800, 1130.160],
    ["met5", 2921.590, 1130.160],
    ["met5", 0.800, 1102.960],
    ["met5", 2921.590, 1102.960],
    ["met5", 0.800, 1075.760],
    ["met5", 2921.590, 1075.760],
    ["met5", 0.800, 1048.560],
    ["met5", 2921.590, 1048.560],
    ["met5", 0.800, 1021.360],
    ["met5", 2921.590, 1021.360],
    ["met5", 0.800, 994.160],
    ["met5", 2921.590, 994.160],
    ["met5", 0.800, 966.960],
    ["met5", 2921.590, 966.960],
    ["met5", 0.800, 939.760],
    ["met5", 2921.590, 939.760],
    ["met5", 0.800, 912.560],
    ["met5", 2921.590, 912.560],
    ["met5", 0.800, 885.360],
    ["met5", 2921.590, 885.360],
    ["met5", 0.800, 858.160],
    ["met5", 2921.590, 858.160],
    ["met5", 0.800, 830.960],
    ["met5", 2921.590, 830.960],
    ["met5", 0.800, 803.760],
    ["met5", 2921.590, 803.760],
    ["met5", 0.800, 776.560],
    ["met5", 2921.590, 776.560],
    ["met5", 0.800, 749.360],
    ["met5", 2921.590, 749.360],
    ["met5", 0.800, 722.160],
    ["met5", 2921.590, 722.160],
    ["met5", 0.800, 694.960],
    ["met5", 2921.590, 694.960],
    ["met5", 0.800, 667.760],
    ["met5", 2921.590, 667.760],
    ["met5", 0.800, 640.560],
    ["met5", 2921.590, 640.560],
    ["met5", 0.800, 613.360],
    ["met5", 2921.590, 613.360],
    ["met5", 0.800, 586.160],
    ["met5", 2921.590, 586.160],
    ["met5", 0.800, 558.960],
    ["met5", 2921.590, 558.960],
    ["met5", 0.800, 531.760],
    ["met5", 2921.590, 531.760],
    ["met5", 0.800, 504.560],
    ["met5", 2921.590, 504.560],
    ["met5", 0.800, 477.360],
    ["met5", 2921.590, 477.360],
    ["met5", 0.800, 450.160],
    ["met5", 2921.590, 450.160],
    ["met5", 0.800, 422.960],
    ["met5", 2921.590, 422.960],
    ["met5", 0.800, 395.760],
    ["met5", 2921.590, 395.760],
    ["met5", 0.800, 368.560],
    ["met5", 2921.590, 368.560],
    ["met5", 0.800, 341.360],
    ["met5", 2921.590, 341.360],
    ["met5", 0.800, 314.160],
    ["met5", 2921.590, 314.160],
    ["met5", 0.800, 286.960],
    ["met5", 2921.590, 286.960],
    ["met5", 0.800, 259.760],
    ["met5", 2921.590, 259.760],
    ["met5", 0.800, 232.560],
    ["met5", 2921.590, 232.560],
    ["met5", 0.800, 205.360],
    ["met5", 2921.590, 205.360],
    ["met5", 0.800, 178.160],
    ["met5", 2921.590, 178.160],
    ["met5", 0.800, 150.960],
    ["met5", 2921.590, 150.960],
    ["met5", 0.800, 123.760],
    ["met5", 2921.590, 123.760],
    ["met5", 0.800, 96.560],
    ["met5", 2921.590, 96.560],
    ["met5", 0.800, 69.360],
    ["met5", 2921.590, 69.360],
    ["met5", 0.800, 42.160],
    ["met5", 2921.590, 42.160],
    ["met5", 0.800, 14.960],
    ["met5", 2921.590, 14.960],
    ["met5", 0.800, 1913.370],
    ["met5", 2921.590, 1913.370],
    ["met5", 0.800, 1241.530],
    ["met5", 2921.590, 1241.530],
    ["met5", 0.800, 705.870],
    ["met5", 2921.590, 705.870],
    ["met5", 0.800, 34.030],
    ["met5", 2921.590, 34.030],
]
sources.VSS = [
    ["met5", 0.800, 1932.560],
    ["met5", 2921.590, 1932.560],
    ["met5", 0.800, 1905.360],
    ["met5", 2921.590, 1905.360],
    ["met5", 0.800, 1878.160],
    ["met5", 2921.590, 1878.160],
    ["met5", 0.800, 1850.960],
    ["met5", 2921.590, 1850.960],
    ["met5", 0.800, 1823.760],
    ["met5", 2921.590, 1823.760],
    ["met5", 0.800, 1796.560],
    ["met5", 2921.590, 1796.560],
    ["met5", 0.800, 1769.360],
    ["met5", 2921.590, 1769.360],
    ["met5", 0.800, 1742.160],
    ["met5", 2921.590, 1742.160],
    ["met5", 0.800, 1714.960],
    ["met5", 2921.590, 1714.960],
    ["met5", 0.800, 1687.760],
    ["met5", 2921.590, 1687.760],
    ["met5", 0.800, 1660.560],
    ["met5", 2921.590, 1660.560],
    ["met5", 0.800, 1633.360],
    ["met5", 2921.590, 1633.360],
    ["met5", 0.800, 1606.160],
    ["met5", 2921.590, 1606.160],
    ["met5", 0.800, 1578.960],
    ["met5", 2921.590, 1578.960],
    ["met5", 0.800, 1551.760],
    ["met5", 2921.590, 1551.760],
    ["met5", 0.800, 1524.560],
    ["met5", 2921.590, 1524.560],
    ["met5", 0.800, 1497.360],
    ["met5", 2921.590, 1497.360],
    ["met5", 0.800, 1470.160],
    ["met5", 2921.590, 1470.160],
    ["met5", 0.800, 1442.960],
    ["met5", 2921.590, 1442.960],
    ["met5", 0.800, 1415.760],
    ["met5", 2921.590, 1415.760],
    ["met5", 0.800, 1388.560],
    ["met5", 2921.590, 1388.560],
    ["met5", 0.800, 1361.360],
    ["met5", 2921.590, 1361.360],
    ["met5", 0.800, 1334.160],
    ["met5", 2921.590, 1334.160],
    ["met5", 0.800, 1306.960],
    ["met5", 2921.590, 1306.960],
    ["met5", 0.800, 1279.760],
    ["met5", 2921.590, 1279.760],
    ["met5", 0.800, 1252.560],
    ["met5", 2921.590, 1252.560],
    ["met5", 0.800, 1225.360],
    ["met5", 2921.590, 1225.360],
    ["met5", 0.800, 1198.160],
    ["met5", 2921.590, 1198.160],
    ["met5", 0.800, 1170.960],
    ["met5", 2921.590, 1170.960],
    ["met5", 0.800, 1143.760],
    ["met5", 2921.590, 1143.760],
    ["met5", 0.800, 1116.560],
    ["met5", 2921.590, 1116.560],
    ["met5", 0.800, 1089.360],
    ["met5", 2921.590, 1089.360],
    ["met5", 0.800, 1062.160],
    ["met5", 2921.590, 1062.160],
    ["met5", 0.800, 1034.960],
    ["met5", 2921.590, 1034.960],
    ["met5", 0.800, 1007.760],
    ["met5", 2921.590, 1007.760],
    ["met5", 0.800, 980.560],
    ["met5", 2921.590, 980.560],
    ["met5", 0.800, 953.360],
    ["met5", 2921.590, 953.360],
    ["met5", 0.800, 926.160],
    ["met5", 2921.590, 926.160],
    ["met5", 0.800, 898.960],
    ["met5", 2921.590, 898.960],
    ["met5", 0.800, 871.760],
    ["met5", 2921.590, 871.760],
    ["met5", 0.800, 844.560],
    ["met5", 2921.590, 844.560],
    ["met5", 0.800, 817.360],
    ["met5", 2921.590, 817.360],
    ["met5", 0.800, 790.160],
    ["met5", 2921.590, 790.160],
    ["met5", 0.800, 762.960],
    ["met5", 2921.590, 762.960],
    ["met5", 0.800, 735.760],
    ["met5", 2921.590, 735.760],
    ["met5", 0.800, 681.360],
    ["met5", 2921.590, 681.360],
    ["met5", 0.800, 654.160],
    ["met5", 2921.590, 654.160],
    ["met5", 0.800, 626.960],
    ["met5", 2921.590, 626.960],
    ["met5", 0.800, 599.760],
    ["met5", 2921.590, 599.760],
    ["met5", 0.800, 572.560],
    ["met5", 2921.590, 572.560],
    ["met5", 0.800, 545.360],
    ["met5", 2921.590, 545.360],
    ["met5", 0.800, 518.160],
    ["met5", 2921.590, 518.160],
    ["met5", 0.800, 490.960],
    ["met5", 2921.590, 490.960],
    ["met5", 0.800, 463.760],
    ["met5", 2921.590, 463.760],
    ["met5", 0.800, 436.560],
    ["met5", 2921.590, 436.560],
    ["met5", 0.800, 409.360],
    ["met5", 2921.590, 409.360],
    ["met5", 0.800, 382.160],
    ["met5", 2921.590, 382.160],
    ["met5", 0.800, 354.960],
    ["met5", 2921.590, 354.960],
    ["met5", 0.800, 327.760],
    ["met5", 2921.590, 327.760],
    ["met5", 0.800, 300.560],
    ["met5", 2921.590, 300.560],
    ["met5", 0.800, 273.360],
    ["met5", 2921.590, 273.360],
    ["met5", 0.800, 246.160],
    ["met5", 2921.590, 246.160],
    ["met5", 0.800, 218.960],
    ["met5", 2921.590, 218.960],
    ["met5", 0.800, 191.760],
    ["met5", 2921.590, 191.760],
    ["met5", 0.800, 164.560],
    ["met5", 2921.590, 164.560],
    ["met5", 0.800, 137.360],
    ["met5", 2921.590, 137.360],
    ["met5", 0.800, 110.160],
    ["met5", 2921.590, 110.160],
    ["met5", 0.800, 82.960],
    ["met5", 2921.590, 82.960],
    ["met5", 0.800, 55.760],
    ["met5", 2921.590, 55.760],
    ["met5", 0.800, 1916.770],
    ["met5", 2921.590, 1916.770],
    ["met5", 0.800, 1238.130],
    ["met5", 2921.590, 1238.130],
    ["met5", 0.800, 709.270],
    ["met5", 2921.590, 709.270],
    ["met5", 0.800, 30.630],
    ["met5", 2921.590, 30.630],
]
