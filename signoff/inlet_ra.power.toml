# Feed points at both ends of every met5 strap, written by flow/2_2_pdn.tcl
[power]
sources.VDD = [
    ["met5", 0.800, 1891.760],
    ["met5", 2926.230, 1891.760],
    ["met5", 0.800, 1864.560],
    ["met5", 2926.230, 1864.560],
    ["met5", 0.800, 1837.360],
    ["met5", 2926.230, 1837.360],
    ["met5", 0.800, 1810.160],
    ["met5", 2926.230, 1810.160],
    ["met5", 0.800, 1782.960],
    ["met5", 2926.230, 1782.960],
    ["met5", 0.800, 1755.760],
    ["met5", 2926.230, 1755.760],
    ["met5", 0.800, 1728.560],
    ["met5", 2926.230, 1728.560],
    ["met5", 0.800, 1701.360],
    ["met5", 2926.230, 1701.360],
    ["met5", 0.800, 1674.160],
    ["met5", 2926.230, 1674.160],
    ["met5", 0.800, 1646.960],
    ["met5", 2926.230, 1646.960],
    ["met5", 0.800, 1619.760],
    ["met5", 2926.230, 1619.760],
    ["met5", 0.800, 1592.560],
    ["met5", 2926.230, 1592.560],
    ["met5", 0.800, 1565.360],
    ["met5", 2926.230, 1565.360],
    ["met5", 0.800, 1538.160],
    ["met5", 2926.230, 1538.160],
    ["met5", 0.800, 1510.960],
    ["met5", 2926.230, 1510.960],
    ["met5", 0.800, 1483.760],
    ["met5", 2926.230, 1483.760],
    ["met5", 0.800, 1456.560],
    ["met5", 2926.230, 1456.560],
    ["met5", 0.800, 1429.360],
    ["met5", 2926.230, 1429.360],
    ["met5", 0.800, 1402.160],
    ["met5", 2926.230, 1402.160],
    ["met5", 0.800, 1374.960],
    ["met5", 2926.230, 1374.960],
    ["met5", 0.800, 1347.760],
    ["met5", 2926.230, 1347.760],
    ["met5", 0.800, 1320.560],
    ["met5", 2926.230, 1320.560],
    ["met5", 0.800, 1293.360],
    ["met5", 2926.230, 1293.360],
    ["met5", 0.800, 1266.160],
    ["met5", 2926.230, 1266.160],
    ["met5", 0.800, 1238.960],
    ["met5", 2926.230, 1238.960],
    ["met5", 0.800, 1211.760],
    ["met5", 2926.230, 1211.760],
    ["met5", 0.800, 1184.560],
    ["met5", 2926.230, 1184.560],
    ["met5", 0.800, 1157.360],
    ["met5", 2926.230, 1157.360],
    ["met5", 0.800, 1130.160],
    ["met5", 2926.230, 1130.160],
    ["met5", 0.800, 1102.960],
    ["met5", 2926.230, 1102.960],
    ["met5", 0.800, 1075.760],
    ["met5", 2926.230, 1075.760],
    ["met5", 0.800, 1048.560],
    ["met5", 2926.230, 1048.560],
    ["met5", 0.800, 1021.360],
    ["met5", 2926.230, 1021.360],
    ["met5", 0.800, 994.160],
    ["met5", 2926.230, 994.160],
    ["met5", 0.800, 966.960],
    ["met5", 2926.230, 966.960],
    ["met5", 0.800, 939.760],
    ["met5", 2926.230, 939.760],
    ["met5", 0.800, 912.560],
    ["met5", 2926.230, 912.560],
    ["met5", 0.800, 885.360],
    ["met5", 2926.230, 885.360],
    ["met5", 0.800, 858.160],
    ["met5", 2926.230, 858.160],
    ["met5", 0.800, 830.960],
    ["met5", 2926.230, 830.960],
    ["met5", 0.800, 803.760],
    ["met5", 2926.230, 803.760],
    ["met5", 0.800, 776.560],
    ["met5", 2926.230, 776.560],
    ["met5", 0.800, 749.360],
    ["met5", 2926.230, 749.360],
    ["met5", 0.800, 722.160],
    ["met5", 2926.230, 722.160],
    ["met5", 0.800, 694.960],
    ["met5", 2926.230, 694.960],
    ["met5", 0.800, 667.760],
    ["met5", 2926.230, 667.760],
    ["met5", 0.800, 640.560],
    ["met5", 2926.230, 640.560],
    ["met5", 0.800, 613.360],
    ["met5", 2926.230, 613.360],
    ["met5", 0.800, 586.160],
    ["met5", 2926.230, 586.160],
    ["met5", 0.800, 558.960],
    ["met5", 2926.230, 558.960],
    ["met5", 0.800, 531.760],
    ["met5", 2926.230, 531.760],
    ["met5", 0.800, 504.560],
    ["met5", 2926.230, 504.560],
    ["met5", 0.800, 477.360],
    ["met5", 2926.230, 477.360],
    ["met5", 0.800, 450.160],
    ["met5", 2926.230, 450.160],
    ["met5", 0.800, 422.960],
    ["met5", 2926.230, 422.960],
    ["met5", 0.800, 395.760],
    ["met5", 2926.230, 395.760],
    ["met5", 0.800, 368.560],
    ["met5", 2926.230, 368.560],
    ["met5", 0.800, 341.360],
    ["met5", 2926.230, 341.360],
    ["met5", 0.800, 314.160],
    ["met5", 2926.230, 314.160],
    ["met5", 0.800, 286.960],
    ["met5", 2926.230, 286.960],
    ["met5", 0.800, 259.760],
    ["met5", 2926.230, 259.760],
    ["met5", 0.800, 232.560],
    ["met5", 2926.230, 232.560],
    ["met5", 0.800, 205.360],
    ["met5", 2926.230, 205.360],
    ["met5", 0.800, 178.160],
    ["met5", 2926.230, 178.160],
    ["met5", 0.800, 150.960],
    ["met5", 2926.230, 150.960],
    ["met5", 0.800, 123.760],
    ["met5", 2926.230, 123.760],
    ["met5", 0.800, 96.560],
    ["met5", 2926.230, 96.560],
    ["met5", 0.800, 69.360],
    ["met5", 2926.230, 69.360],
    ["met5", 0.800, 42.160],
    ["met5", 2926.230, 42.160],
    ["met5", 0.800, 14.960],
    ["met5", 2926.230, 14.960],
    ["met5", 0.800, 1920.660],
    ["met5", 2926.230, 1920.660],
    ["met5", 0.800, 1248.820],
    ["met5", 2926.230, 1248.820],
    ["met5", 0.800, 706.180],
    ["met5", 2926.230, 706.180],
    ["met5", 0.800, 34.340],
    ["met5", 2926.230, 34.340],
]
sources.VSS = [
    ["met5", 0.800, 1932.560],
    ["met5", 2926.230, 1932.560],
    ["met5", 0.800, 1905.360],
    ["met5", 2926.230, 1905.360],
    ["met5", 0.800, 1878.160],
    ["met5", 2926.230, 1878.160],
    ["met5", 0.800, 1850.960],
    ["met5", 2926.230, 1850.960],
    ["met5", 0.800, 1823.760],
    ["met5", 2926.230, 1823.760],
    ["met5", 0.800, 1796.560],
    ["met5", 2926.230, 1796.560],
    ["met5", 0.800, 1769.360],
    ["met5", 2926.230, 1769.360],
    ["met5", 0.800, 1742.160],
    ["met5", 2926.230, 1742.160],
    ["met5", 0.800, 1714.960],
    ["met5", 2926.230, 1714.960],
    ["met5", 0.800, 1687.760],
    ["met5", 2926.230, 1687.760],
    ["met5", 0.800, 1660.560],
    ["met5", 2926.230, 1660.560],
    ["met5", 0.800, 1633.360],
    ["met5", 2926.230, 1633.360],
    ["met5", 0.800, 1606.160],
    ["met5", 2926.230, 1606.160],
    ["met5", 0.800, 1578.960],
    ["met5", 2926.230, 1578.960],
    ["met5", 0.800, 1551.760],
    ["met5", 2926.230, 1551.760],
    ["met5", 0.800, 1524.560],
    ["met5", 2926.230, 1524.560],
    ["met5", 0.800, 1497.360],
    ["met5", 2926.230, 1497.360],
    ["met5", 0.800, 1470.160],
    ["met5", 2926.230, 1470.160],
    ["met5", 0.800, 1442.960],
    ["met5", 2926.230, 1442.960],
    ["met5", 0.800, 1415.760],
    ["met5", 2926.230, 1415.760],
    ["met5", 0.800, 1388.560],
    ["met5", 2926.230, 1388.560],
    ["met5", 0.800, 1361.360],
    ["met5", 2926.230, 1361.360],
    ["met5", 0.800, 1334.160],
    ["met5", 2926.230, 1334.160],
    ["met5", 0.800, 1306.960],
    ["met5", 2926.230, 1306.960],
    ["met5", 0.800, 1279.760],
    ["met5", 2926.230, 1279.760],
    ["met5", 0.800, 1225.360],
    ["met5", 2926.230, 1225.360],
    ["met5", 0.800, 1198.160],
    ["met5", 2926.230, 1198.160],
    ["met5", 0.800, 1170.960],
    ["met5", 2926.230, 1170.960],
    ["met5", 0.800, 1143.760],
    ["met5", 2926.230, 1143.760],
    ["met5", 0.800, 1116.560],
    ["met5", 2926.230, 1116.560],
    ["met5", 0.800, 1089.360],
    ["met5", 2926.230, 1089.360],
    ["met5", 0.800, 1062.160],
    ["met5", 2926.230, 1062.160],
    ["met5", 0.800, 1034.960],
    ["met5", 2926.230, 1034.960],
    ["met5", 0.800, 1007.760],
    ["met5", 2926.230, 1007.760],
    ["met5", 0.800, 980.560],
    ["met5", 2926.230, 980.560],
    ["met5", 0.800, 953.360],
    ["met5", 2926.230, 953.360],
    ["met5", 0.800, 926.160],
    ["met5", 2926.230, 926.160],
    ["met5", 0.800, 898.960],
    ["met5", 2926.230, 898.960],
    ["met5", 0.800, 871.760],
    ["met5", 2926.230, 871.760],
    ["met5", 0.800, 844.560],
    ["met5", 2926.230, 844.560],
    ["met5", 0.800, 817.360],
    ["met5", 2926.230, 817.360],
    ["met5", 0.800, 790.160],
    ["met5", 2926.230, 790.160],
    ["met5", 0.800, 762.960],
    ["met5", 2926.230, 762.960],
    ["met5", 0.800, 735.760],
    ["met5", 2926.230, 735.760],
    ["met5", 0.800, 681.360],
    ["met5", 2926.230, 681.360],
    ["met5", 0.800, 654.160],
    ["met5", 2926.230, 654.160],
    ["met5", 0.800, 626.960],
    ["met5", 2926.230, 626.960],
    ["met5", 0.800, 599.760],
    ["met5", 2926.230, 599.760],
    ["met5", 0.800, 572.560],
    ["met5", 2926.230, 572.560],
    ["met5", 0.800, 545.360],
    ["met5", 2926.230, 545.360],
    ["met5", 0.800, 518.160],
    ["met5", 2926.230, 518.160],
    ["met5", 0.800, 490.960],
    ["met5", 2926.230, 490.960],
    ["met5", 0.800, 463.760],
    ["met5", 2926.230, 463.760],
    ["met5", 0.800, 436.560],
    ["met5", 2926.230, 436.560],
    ["met5", 0.800, 409.360],
    ["met5", 2926.230, 409.360],
    ["met5", 0.800, 382.160],
    ["met5", 2926.230, 382.160],
    ["met5", 0.800, 354.960],
    ["met5", 2926.230, 354.960],
    ["met5", 0.800, 327.760],
    ["met5", 2926.230, 327.760],
    ["met5", 0.800, 300.560],
    ["met5", 2926.230, 300.560],
    ["met5", 0.800, 273.360],
    ["met5", 2926.230, 273.360],
    ["met5", 0.800, 246.160],
    ["met5", 2926.230, 246.160],
    ["met5", 0.800, 218.960],
    ["met5", 2926.230, 218.960],
    ["met5", 0.800, 191.760],
    ["met5", 2926.230, 191.760],
    ["met5", 0.800, 164.560],
    ["met5", 2926.230, 164.560],
    ["met5", 0.800, 137.360],
    ["met5", 2926.230, 137.360],
    ["met5", 0.800, 110.160],
    ["met5", 2926.230, 110.160],
    ["met5", 0.800, 82.960],
    ["met5", 2926.230, 82.960],
    ["met5", 0.800, 55.760],
    ["met5", 2926.230, 55.760],
    ["met5", 0.800, 1924.060],
    ["met5", 2926.230, 1924.060],
    ["met5", 0.800, 1245.420],
    ["met5", 2926.230, 1245.420],
    ["met5", 0.800, 709.580],
    ["met5", 2926.230, 709.580],
    ["met5", 0.800, 30.940],
    ["met5", 2926.230, 30.940],
]
