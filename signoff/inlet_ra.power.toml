# Feed points at both ends of every met5 strap, written by flow/2_2_pdn.tcl
[power]
sources.VDD = [
    ["met5", 0.800, 1483.760],
    ["met5", 2244.000, 1483.760],
    ["met5", 0.800, 1456.560],
    ["met5", 2244.000, 1456.560],
    ["met5", 0.800, 1429.360],
    ["met5", 2244.000, 1429.360],
    ["met5", 0.800, 1402.160],
    ["met5", 2244.000, 1402.160],
    ["met5", 0.800, 1374.960],
    ["met5", 2244.000, 1374.960],
    ["met5", 0.800, 1347.760],
    ["met5", 2244.000, 1347.760],
    ["met5", 0.800, 1320.560],
    ["met5", 2244.000, 1320.560],
    ["met5", 0.800, 1293.360],
    ["met5", 2244.000, 1293.360],
    ["met5", 0.800, 1266.160],
    ["met5", 2244.000, 1266.160],
    ["met5", 0.800, 1238.960],
    ["met5", 2244.000, 1238.960],
    ["met5", 0.800, 1211.760],
    ["met5", 2244.000, 1211.760],
    ["met5", 0.800, 1184.560],
    ["met5", 2244.000, 1184.560],
    ["met5", 0.800, 1157.360],
    ["met5", 2244.000, 1157.360],
    ["met5", 0.800, 1130.160],
    ["met5", 2244.000, 1130.160],
    ["met5", 0.800, 1102.960],
    ["met5", 2244.000, 1102.960],
    ["met5", 0.800, 1075.760],
    ["met5", 2244.000, 1075.760],
    ["met5", 0.800, 1048.560],
    ["met5", 2244.000, 1048.560],
    ["met5", 0.800, 1021.360],
    ["met5", 2244.000, 1021.360],
    ["met5", 0.800, 994.160],
    ["met5", 2244.000, 994.160],
    ["met5", 0.800, 966.960],
    ["met5", 2244.000, 966.960],
    ["met5", 0.800, 939.760],
    ["met5", 2244.000, 939.760],
    ["met5", 0.800, 912.560],
    ["met5", 2244.000, 912.560],
    ["met5", 0.800, 885.360],
    ["met5", 2244.000, 885.360],
    ["met5", 0.800, 858.160],
    ["met5", 2244.000, 858.160],
    ["met5", 0.800, 830.960],
    ["met5", 2244.000, 830.960],
    ["met5", 0.800, 803.760],
    ["met5", 2244.000, 803.760],
    ["met5", 0.800, 776.560],
    ["met5", 2244.000, 776.560],
    ["met5", 0.800, 749.360],
    ["met5", 2244.000, 749.360],
    ["met5", 0.800, 722.160],
    ["met5", 2244.000, 722.160],
    ["met5", 0.800, 694.960],
    ["met5", 2244.000, 694.960],
    ["met5", 0.800, 667.760],
    ["met5", 2244.000, 667.760],
    ["met5", 0.800, 640.560],
    ["met5", 2244.000, 640.560],
    ["met5", 0.800, 613.360],
    ["met5", 2244.000, 613.360],
    ["met5", 0.800, 586.160],
    ["met5", 2244.000, 586.160],
    ["met5", 0.800, 558.960],
    ["met5", 2244.000, 558.960],
    ["met5", 0.800, 531.760],
    ["met5", 2244.000, 531.760],
    ["met5", 0.800, 504.560],
    ["met5", 2244.000, 504.560],
    ["met5", 0.800, 477.360],
    ["met5", 2244.000, 477.360],
    ["met5", 0.800, 450.160],
    ["met5", 2244.000, 450.160],
    ["met5", 0.800, 422.960],
    ["met5", 2244.000, 422.960],
    ["met5", 0.800, 395.760],
    ["met5", 2244.000, 395.760],
    ["met5", 0.800, 368.560],
    ["met5", 2244.000, 368.560],
    ["met5", 0.800, 341.360],
    ["met5", 2244.000, 341.360],
    ["met5", 0.800, 314.160],
    ["met5", 2244.000, 314.160],
    ["met5", 0.800, 286.960],
    ["met5", 2244.000, 286.960],
    ["met5", 0.800, 259.760],
    ["met5", 2244.000, 259.760],
    ["met5", 0.800, 232.560],
    ["met5", 2244.000, 232.560],
    ["met5", 0.800, 205.360],
    ["met5", 2244.000, 205.360],
    ["met5", 0.800, 178.160],
    ["met5", 2244.000, 178.160],
    ["met5", 0.800, 150.960],
    ["met5", 2244.000, 150.960],
    ["met5", 0.800, 123.760],
    ["met5", 2244.000, 123.760],
    ["met5", 0.800, 96.560],
    ["met5", 2244.000, 96.560],
    ["met5", 0.800, 69.360],
    ["met5", 2244.000, 69.360],
    ["met5", 0.800, 42.160],
    ["met5", 2244.000, 42.160],
    ["met5", 0.800, 14.960],
    ["met5", 2244.000, 14.960],
    ["met5", 0.800, 1464.870],
    ["met5", 2244.000, 1464.870],
    ["met5", 0.800, 793.030],
    ["met5", 2244.000, 793.030],
    ["met5", 0.800, 705.870],
    ["met5", 2244.000, 705.870],
    ["met5", 0.800, 34.030],
    ["met5", 2244.000, 34.030],
]
sources.VSS = [
    ["met5", 0.800, 1442.960],
    ["met5", 2244.000, 1442.960],
    ["met5", 0.800, 1415.760],
    ["met5", 2244.000, 1415.760],
    ["met5", 0.800, 1388.560],
    ["met5", 2244.000, 1388.560],
    ["met5", 0.800, 1361.360],
    ["met5", 2244.000, 1361.360],
    ["met5", 0.800, 1334.160],
    ["met5", 2244.000, 1334.160],
    ["met5", 0.800, 1306.960],
    ["met5", 2244.000, 1306.960],
    ["met5", 0.800, 1279.760],
    ["met5", 2244.000, 1279.760],
    ["met5", 0.800, 1252.560],
    ["met5", 2244.000, 1252.560],
    ["met5", 0.800, 1225.360],
    ["met5", 2244.000, 1225.360],
    ["met5", 0.800, 1198.160],
    ["met5", 2244.000, 1198.160],
    ["met5", 0.800, 1170.960],
    ["met5", 2244.000, 1170.960],
    ["met5", 0.800, 1143.760],
    ["met5", 2244.000, 1143.760],
    ["met5", 0.800, 1116.560],
    ["met5", 2244.000, 1116.560],
    ["met5", 0.800, 1089.360],
    ["met5", 2244.000, 1089.360],
    ["met5", 0.800, 1062.160],
    ["met5", 2244.000, 1062.160],
    ["met5", 0.800, 1034.960],
    ["met5", 2244.000, 1034.960],
    ["met5", 0.800, 1007.760],
    ["met5", 2244.000, 1007.760],
    ["met5", 0.800, 980.560],
    ["met5", 2244.000, 980.560],
    ["met5", 0.800, 953.360],
    ["met5", 2244.000, 953.360],
    ["met5", 0.800, 926.160],
    ["met5", 2244.000, 926.160],
    ["met5", 0.800, 898.960],
    ["met5", 2244.000, 898.960],
    ["met5", 0.800, 871.760],
    ["met5", 2244.000, 871.760],
    ["met5", 0.800, 844.560],
    ["met5", 2244.000, 844.560],
    ["met5", 0.800, 817.360],
    ["met5", 2244.000, 817.360],
    ["met5", 0.800, 762.960],
    ["met5", 2244.000, 762.960],
    ["met5", 0.800, 735.760],
    ["met5", 2244.000, 735.760],
    ["met5", 0.800, 681.360],
    ["met5", 2244.000, 681.360],
    ["met5", 0.800, 654.160],
    ["met5", 2244.000, 654.160],
    ["met5", 0.800, 626.960],
    ["met5", 2244.000, 626.960],
    ["met5", 0.800, 599.760],
    ["met5", 2244.000, 599.760],
    ["met5", 0.800, 572.560],
    ["met5", 2244.000, 572.560],
    ["met5", 0.800, 545.360],
    ["met5", 2244.000, 545.360],
    ["met5", 0.800, 518.160],
    ["met5", 2244.000, 518.160],
    ["met5", 0.800, 490.960],
    ["met5", 2244.000, 490.960],
    ["met5", 0.800, 463.760],
    ["met5", 2244.000, 463.760],
    ["met5", 0.800, 436.560],
    ["met5", 2244.000, 436.560],
    ["met5", 0.800, 409.360],
    ["met5", 2244.000, 409.360],
    ["met5", 0.800, 382.160],
    ["met5", 2244.000, 382.160],
    ["met5", 0.800, 354.960],
    ["met5", 2244.000, 354.960],
    ["met5", 0.800, 327.760],
    ["met5", 2244.000, 327.760],
    ["met5", 0.800, 300.560],
    ["met5", 2244.000, 300.560],
    ["met5", 0.800, 273.360],
    ["met5", 2244.000, 273.360],
    ["met5", 0.800, 246.160],
    ["met5", 2244.000, 246.160],
    ["met5", 0.800, 218.960],
    ["met5", 2244.000, 218.960],
    ["met5", 0.800, 191.760],
    ["met5", 2244.000, 191.760],
    ["met5", 0.800, 164.560],
    ["met5", 2244.000, 164.560],
    ["met5", 0.800, 137.360],
    ["met5", 2244.000, 137.360],
    ["met5", 0.800, 110.160],
    ["met5", 2244.000, 110.160],
    ["met5", 0.800, 82.960],
    ["met5", 2244.000, 82.960],
    ["met5", 0.800, 55.760],
    ["met5", 2244.000, 55.760],
    ["met5", 0.800, 1468.270],
    ["met5", 2244.000, 1468.270],
    ["met5", 0.800, 789.630],
    ["met5", 2244.000, 789.630],
    ["met5", 0.800, 709.270],
    ["met5", 2244.000, 709.270],
    ["met5", 0.800, 30.630],
    ["met5", 2244.000, 30.630],
]
