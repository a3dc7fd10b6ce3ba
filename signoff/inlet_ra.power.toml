# Feed points at both ends of every met5 strap, written by flow/2_2_pdn.tcl
[power]
sources.VDD = [
    ["met5", 0.800, 1429.360],
    ["met5", 2232.990, 1429.360],
    ["met5", 0.800, 1402.160],
    ["met5", 2232.990, 1402.160],
    ["met5", 0.800, 1374.960],
    ["met5", 2232.990, 1374.960],
    ["met5", 0.800, 1347.760],
    ["met5", 2232.990, 1347.760],
    ["met5", 0.800, 1320.560],
    ["met5", 2232.990, 1320.560],
    ["met5", 0.800, 1293.360],
    ["met5", 2232.990, 1293.360],
    ["met5", 0.800, 1266.160],
    ["met5", 2232.990, 1266.160],
    ["met5", 0.800, 1238.960],
    ["met5", 2232.990, 1238.960],
    ["met5", 0.800, 1211.760],
    ["met5", 2232.990, 1211.760],
    ["met5", 0.800, 1184.560],
    ["met5", 2232.990, 1184.560],
    ["met5", 0.800, 1157.360],
    ["met5", 2232.990, 1157.360],
    ["met5", 0.800, 1130.160],
    ["met5", 2232.990, 1130.160],
    ["met5", 0.800, 1102.960],
    ["met5", 2232.990, 1102.960],
    ["met5", 0.800, 1075.760],
    ["met5", 2232.990, 1075.760],
    ["met5", 0.800, 1048.560],
    ["met5", 2232.990, 1048.560],
    ["met5", 0.800, 1021.360],
    ["met5", 2232.990, 1021.360],
    ["met5", 0.800, 994.160],
    ["met5", 2232.990, 994.160],
    ["met5", 0.800, 966.960],
    ["met5", 2232.990, 966.960],
    ["met5", 0.800, 939.760],
    ["met5", 2232.990, 939.760],
    ["met5", 0.800, 912.560],
    ["met5", 2232.990, 912.560],
    ["met5", 0.800, 885.360],
    ["met5", 2232.990, 885.360],
    ["met5", 0.800, 858.160],
    ["met5", 2232.990, 858.160],
    ["met5", 0.800, 830.960],
    ["met5", 2232.990, 830.960],
    ["met5", 0.800, 803.760],
    ["met5", 2232.990, 803.760],
    ["met5", 0.800, 776.560],
    ["met5", 2232.990, 776.560],
    ["met5", 0.800, 749.360],
    ["met5", 2232.990, 749.360],
    ["met5", 0.800, 722.160],
    ["met5", 2232.990, 722.160],
    ["met5", 0.800, 694.960],
    ["met5", 2232.990, 694.960],
    ["met5", 0.800, 667.760],
    ["met5", 2232.990, 667.760],
    ["met5", 0.800, 640.560],
    ["met5", 2232.990, 640.560],
    ["met5", 0.800, 613.360],
    ["met5", 2232.990, 613.360],
    ["met5", 0.800, 586.160],
    ["met5", 2232.990, 586.160],
    ["met5", 0.800, 558.960],
    ["met5", 2232.990, 558.960],
    ["met5", 0.800, 531.760],
    ["met5", 2232.990, 531.760],
    ["met5", 0.800, 504.560],
    ["met5", 2232.990, 504.560],
    ["met5", 0.800, 477.360],
    ["met5", 2232.990, 477.360],
    ["met5", 0.800, 450.160],
    ["met5", 2232.990, 450.160],
    ["met5", 0.800, 422.960],
    ["met5", 2232.990, 422.960],
    ["met5", 0.800, 395.760],
    ["met5", 2232.990, 395.760],
    ["met5", 0.800, 368.560],
    ["met5", 2232.990, 368.560],
    ["met5", 0.800, 341.360],
    ["met5", 2232.990, 341.360],
    ["met5", 0.800, 314.160],
    ["met5", 2232.990, 314.160],
    ["met5", 0.800, 286.960],
    ["met5", 2232.990, 286.960],
    ["met5", 0.800, 259.760],
    ["met5", 2232.990, 259.760],
    ["met5", 0.800, 232.560],
    ["met5", 2232.990, 232.560],
    ["met5", 0.800, 205.360],
    ["met5", 2232.990, 205.360],
    ["met5", 0.800, 178.160],
    ["met5", 2232.990, 178.160],
    ["met5", 0.800, 150.960],
    ["met5", 2232.990, 150.960],
    ["met5", 0.800, 123.760],
    ["met5", 2232.990, 123.760],
    ["met5", 0.800, 96.560],
    ["met5", 2232.990, 96.560],
    ["met5", 0.800, 69.360],
    ["met5", 2232.990, 69.360],
    ["met5", 0.800, 42.160],
    ["met5", 2232.990, 42.160],
    ["met5", 0.800, 14.960],
    ["met5", 2232.990, 14.960],
    ["met5", 0.800, 1457.970],
    ["met5", 2232.990, 1457.970],
    ["met5", 0.800, 786.130],
    ["met5", 2232.990, 786.130],
    ["met5", 0.800, 705.870],
    ["met5", 2232.990, 705.870],
    ["met5", 0.800, 34.030],
    ["met5", 2232.990, 34.030],
]
sources.VSS = [
    ["met5", 0.800, 1470.160],
    ["met5", 2232.990, 1470.160],
    ["met5", 0.800, 1442.960],
    ["met5", 2232.990, 1442.960],
    ["met5", 0.800, 1415.760],
    ["met5", 2232.990, 1415.760],
    ["met5", 0.800, 1388.560],
    ["met5", 2232.990, 1388.560],
    ["met5", 0.800, 1361.360],
    ["met5", 2232.990, 1361.360],
    ["met5", 0.800, 1334.160],
    ["met5", 2232.990, 1334.160],
    ["met5", 0.800, 1306.960],
    ["met5", 2232.990, 1306.960],
    ["met5", 0.800, 1279.760],
    ["met5", 2232.990, 1279.760],
    ["met5", 0.800, 1252.560],
    ["met5", 2232.990, 1252.560],
    ["met5", 0.800, 1225.360],
    ["met5", 2232.990, 1225.360],
    ["met5", 0.800, 1198.160],
    ["met5", 2232.990, 1198.160],
    ["met5", 0.800, 1170.960],
    ["met5", 2232.990, 1170.960],
    ["met5", 0.800, 1143.760],
    ["met5", 2232.990, 1143.760],
    ["met5", 0.800, 1116.560],
    ["met5", 2232.990, 1116.560],
    ["met5", 0.800, 1089.360],
    ["met5", 2232.990, 1089.360],
    ["met5", 0.800, 1062.160],
    ["met5", 2232.990, 1062.160],
    ["met5", 0.800, 1034.960],
    ["met5", 2232.990, 1034.960],
    ["met5", 0.800, 1007.760],
    ["met5", 2232.990, 1007.760],
    ["met5", 0.800, 980.560],
    ["met5", 2232.990, 980.560],
    ["met5", 0.800, 953.360],
    ["met5", 2232.990, 953.360],
    ["met5", 0.800, 926.160],
    ["met5", 2232.990, 926.160],
    ["met5", 0.800, 898.960],
    ["met5", 2232.990, 898.960],
    ["met5", 0.800, 871.760],
    ["met5", 2232.990, 871.760],
    ["met5", 0.800, 844.560],
    ["met5", 2232.990, 844.560],
    ["met5", 0.800, 817.360],
    ["met5", 2232.990, 817.360],
    ["met5", 0.800, 762.960],
    ["met5", 2232.990, 762.960],
    ["met5", 0.800, 735.760],
    ["met5", 2232.990, 735.760],
    ["met5", 0.800, 681.360],
    ["met5", 2232.990, 681.360],
    ["met5", 0.800, 654.160],
    ["met5", 2232.990, 654.160],
    ["met5", 0.800, 626.960],
    ["met5", 2232.990, 626.960],
    ["met5", 0.800, 599.760],
    ["met5", 2232.990, 599.760],
    ["met5", 0.800, 572.560],
    ["met5", 2232.990, 572.560],
    ["met5", 0.800, 545.360],
    ["met5", 2232.990, 545.360],
    ["met5", 0.800, 518.160],
    ["met5", 2232.990, 518.160],
    ["met5", 0.800, 490.960],
    ["met5", 2232.990, 490.960],
    ["met5", 0.800, 463.760],
    ["met5", 2232.990, 463.760],
    ["met5", 0.800, 436.560],
    ["met5", 2232.990, 436.560],
    ["met5", 0.800, 409.360],
    ["met5", 2232.990, 409.360],
    ["met5", 0.800, 382.160],
    ["met5", 2232.990, 382.160],
    ["met5", 0.800, 354.960],
    ["met5", 2232.990, 354.960],
    ["met5", 0.800, 327.760],
    ["met5", 2232.990, 327.760],
    ["met5", 0.800, 300.560],
    ["met5", 2232.990, 300.560],
    ["met5", 0.800, 273.360],
    ["met5", 2232.990, 273.360],
    ["met5", 0.800, 246.160],
    ["met5", 2232.990, 246.160],
    ["met5", 0.800, 218.960],
    ["met5", 2232.990, 218.960],
    ["met5", 0.800, 191.760],
    ["met5", 2232.990, 191.760],
    ["met5", 0.800, 164.560],
    ["met5", 2232.990, 164.560],
    ["met5", 0.800, 137.360],
    ["met5", 2232.990, 137.360],
    ["met5", 0.800, 110.160],
    ["met5", 2232.990, 110.160],
    ["met5", 0.800, 82.960],
    ["met5", 2232.990, 82.960],
    ["met5", 0.800, 55.760],
    ["met5", 2232.990, 55.760],
    ["met5", 0.800, 1461.370],
    ["met5", 2232.990, 1461.370],
    ["met5", 0.800, 782.730],
    ["met5", 2232.990, 782.730],
    ["met5", 0.800, 709.270],
    ["met5", 2232.990, 709.270],
    ["met5", 0.800, 30.630],
    ["met5", 2232.990, 30.630],
]
