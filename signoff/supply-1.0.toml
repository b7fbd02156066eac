# the feed points of the outline's power grid, written by make supply-points
# (scripts/power_sources.tcl on the power grid stage's database)
[power]
sources.VDD = [["met5", 0.80, 1811.52], ["met5", 2381.08, 1811.52], ["met5", 0.80, 1784.32], ["met5", 2381.08, 1784.32], ["met5", 0.80, 1757.12], ["met5", 2381.08, 1757.12], ["met5", 0.80, 1729.92], ["met5", 2381.08, 1729.92], ["met5", 0.80, 1702.72], ["met5", 2381.08, 1702.72], ["met5", 0.80, 1675.52], ["met5", 2381.08, 1675.52], ["met5", 0.80, 1648.32], ["met5", 2381.08, 1648.32], ["met5", 0.80, 1621.12], ["met5", 2381.08, 1621.12], ["met5", 0.80, 1593.92], ["met5", 2381.08, 1593.92], ["met5", 0.80, 1566.72], ["met5", 2381.08, 1566.72], ["met5", 0.80, 1539.52], ["met5", 2381.08, 1539.52], ["met5", 0.80, 1512.32], ["met5", 2381.08, 1512.32], ["met5", 0.80, 1485.12], ["met5", 2381.08, 1485.12], ["met5", 0.80, 1457.92], ["met5", 2381.08, 1457.92], ["met5", 0.80, 1430.72], ["met5", 2381.08, 1430.72], ["met5", 0.80, 1403.52], ["met5", 2381.08, 1403.52], ["met5", 0.80, 1376.32], ["met5", 2381.08, 1376.32], ["met5", 0.80, 1349.12], ["met5", 2381.08, 1349.12], ["met5", 0.80, 1321.92], ["met5", 2381.08, 1321.92], ["met5", 0.80, 1294.72], ["met5", 2381.08, 1294.72], ["met5", 0.80, 1267.52], ["met5", 2381.08, 1267.52], ["met5", 0.80, 1240.32], ["met5", 2381.08, 1240.32], ["met5", 0.80, 1213.12], ["met5", 2381.08, 1213.12], ["met5", 0.80, 1185.92], ["met5", 2381.08, 1185.92], ["met5", 0.80, 1158.72], ["met5", 2381.08, 1158.72], ["met5", 0.80, 1131.52], ["met5", 2381.08, 1131.52], ["met5", 0.80, 1104.32], ["met5", 2381.08, 1104.32], ["met5", 0.80, 1077.12], ["met5", 2381.08, 1077.12], ["met5", 0.80, 1049.92], ["met5", 2381.08, 1049.92], ["met5", 0.80, 1022.72], ["met5", 2381.08, 1022.72], ["met5", 0.80, 995.52], ["met5", 2381.08, 995.52], ["met5", 0.80, 968.32], ["met5", 2381.08, 968.32], ["met5", 0.80, 941.12], ["met5", 2381.08, 941.12], ["met5", 0.80, 913.92], ["met5", 2381.08, 913.92], ["met5", 0.80, 886.72], ["met5", 2381.08, 886.72], ["met5", 0.80, 859.52], ["met5", 2381.08, 859.52], ["met5", 0.80, 832.32], ["met5", 2381.08, 832.32], ["met5", 0.80, 805.12], ["met5", 2381.08, 805.12], ["met5", 0.80, 777.92], ["met5", 2381.08, 777.92], ["met5", 0.80, 750.72], ["met5", 2381.08, 750.72], ["met5", 0.80, 723.52], ["met5", 2381.08, 723.52], ["met5", 0.80, 696.32], ["met5", 2381.08, 696.32], ["met5", 0.80, 669.12], ["met5", 2381.08, 669.12], ["met5", 0.80, 641.92], ["met5", 2381.08, 641.92], ["met5", 0.80, 614.72], ["met5", 2381.08, 614.72], ["met5", 0.80, 587.52], ["met5", 2381.08, 587.52], ["met5", 0.80, 560.32], ["met5", 2381.08, 560.32], ["met5", 0.80, 533.12], ["met5", 2381.08, 533.12], ["met5", 0.80, 505.92], ["met5", 2381.08, 505.92], ["met5", 0.80, 478.72], ["met5", 2381.08, 478.72], ["met5", 0.80, 451.52], ["met5", 2381.08, 451.52], ["met5", 0.80, 424.32], ["met5", 2381.08, 424.32], ["met5", 0.80, 397.12], ["met5", 2381.08, 397.12], ["met5", 0.80, 369.92], ["met5", 2381.08, 369.92], ["met5", 0.80, 342.72], ["met5", 2381.08, 342.72], ["met5", 0.80, 315.52], ["met5", 2381.08, 315.52], ["met5", 0.80, 288.32], ["met5", 2381.08, 288.32], ["met5", 0.80, 261.12], ["met5", 2381.08, 261.12], ["met5", 0.80, 233.92], ["met5", 2381.08, 233.92], ["met5", 0.80, 206.72], ["met5", 2381.08, 206.72], ["met5", 0.80, 179.52], ["met5", 2381.08, 179.52], ["met5", 0.80, 152.32], ["met5", 2381.08, 152.32], ["met5", 0.80, 125.12], ["met5", 2381.08, 125.12], ["met5", 0.80, 97.92], ["met5", 2381.08, 97.92], ["met5", 0.80, 70.72], ["met5", 2381.08, 70.72], ["met5", 0.80, 43.52], ["met5", 2381.08, 43.52]]
sources.VSS = [["met5", 0.80, 1825.12], ["met5", 2381.08, 1825.12], ["met5", 0.80, 1797.92], ["met5", 2381.08, 1797.92], ["met5", 0.80, 1770.72], ["met5", 2381.08, 1770.72], ["met5", 0.80, 1743.52], ["met5", 2381.08, 1743.52], ["met5", 0.80, 1716.32], ["met5", 2381.08, 1716.32], ["met5", 0.80, 1689.12], ["met5", 2381.08, 1689.12], ["met5", 0.80, 1661.92], ["met5", 2381.08, 1661.92], ["met5", 0.80, 1634.72], ["met5", 2381.08, 1634.72], ["met5", 0.80, 1607.52], ["met5", 2381.08, 1607.52], ["met5", 0.80, 1580.32], ["met5", 2381.08, 1580.32], ["met5", 0.80, 1553.12], ["met5", 2381.08, 1553.12], ["met5", 0.80, 1525.92], ["met5", 2381.08, 1525.92], ["met5", 0.80, 1498.72], ["met5", 2381.08, 1498.72], ["met5", 0.80, 1471.52], ["met5", 2381.08, 1471.52], ["met5", 0.80, 1444.32], ["met5", 2381.08, 1444.32], ["met5", 0.80, 1417.12], ["met5", 2381.08, 1417.12], ["met5", 0.80, 1389.92], ["met5", 2381.08, 1389.92], ["met5", 0.80, 1362.72], ["met5", 2381.08, 1362.72], ["met5", 0.80, 1335.52], ["met5", 2381.08, 1335.52], ["met5", 0.80, 1308.32], ["met5", 2381.08, 1308.32], ["met5", 0.80, 1281.12], ["met5", 2381.08, 1281.12], ["met5", 0.80, 1253.92], ["met5", 2381.08, 1253.92], ["met5", 0.80, 1226.72], ["met5", 2381.08, 1226.72], ["met5", 0.80, 1199.52], ["met5", 2381.08, 1199.52], ["met5", 0.80, 1172.32], ["met5", 2381.08, 1172.32], ["met5", 0.80, 1145.12], ["met5", 2381.08, 1145.12], ["met5", 0.80, 1117.92], ["met5", 2381.08, 1117.92], ["met5", 0.80, 1090.72], ["met5", 2381.08, 1090.72], ["met5", 0.80, 1063.52], ["met5", 2381.08, 1063.52], ["met5", 0.80, 1036.32], ["met5", 2381.08, 1036.32], ["met5", 0.80, 1009.12], ["met5", 2381.08, 1009.12], ["met5", 0.80, 981.92], ["met5", 2381.08, 981.92], ["met5", 0.80, 954.72], ["met5", 2381.08, 954.72], ["met5", 0.80, 927.52], ["met5", 2381.08, 927.52], ["met5", 0.80, 900.32], ["met5", 2381.08, 900.32], ["met5", 0.80, 873.12], ["met5", 2381.08, 873.12], ["met5", 0.80, 845.92], ["met5", 2381.08, 845.92], ["met5", 0.80, 818.72], ["met5", 2381.08, 818.72], ["met5", 0.80, 791.52], ["met5", 2381.08, 791.52], ["met5", 0.80, 764.32], ["met5", 2381.08, 764.32], ["met5", 0.80, 737.12], ["met5", 2381.08, 737.12], ["met5", 0.80, 709.92], ["met5", 2381.08, 709.92], ["met5", 0.80, 682.72], ["met5", 2381.08, 682.72], ["met5", 0.80, 655.52], ["met5", 2381.08, 655.52], ["met5", 0.80, 628.32], ["met5", 2381.08, 628.32], ["met5", 0.80, 601.12], ["met5", 2381.08, 601.12], ["met5", 0.80, 573.92], ["met5", 2381.08, 573.92], ["met5", 0.80, 546.72], ["met5", 2381.08, 546.72], ["met5", 0.80, 519.52], ["met5", 2381.08, 519.52], ["met5", 0.80, 492.32], ["met5", 2381.08, 492.32], ["met5", 0.80, 465.12], ["met5", 2381.08, 465.12], ["met5", 0.80, 437.92], ["met5", 2381.08, 437.92], ["met5", 0.80, 410.72], ["met5", 2381.08, 410.72], ["met5", 0.80, 383.52], ["met5", 2381.08, 383.52], ["met5", 0.80, 356.32], ["met5", 2381.08, 356.32], ["met5", 0.80, 329.12], ["met5", 2381.08, 329.12], ["met5", 0.80, 301.92], ["met5", 2381.08, 301.92], ["met5", 0.80, 274.72], ["met5", 2381.08, 274.72], ["met5", 0.80, 247.52], ["met5", 2381.08, 247.52], ["met5", 0.80, 220.32], ["met5", 2381.08, 220.32], ["met5", 0.80, 193.12], ["met5", 2381.08, 193.12], ["met5", 0.80, 165.92], ["met5", 2381.08, 165.92], ["met5", 0.80, 138.72], ["met5", 2381.08, 138.72], ["met5", 0.80, 111.52], ["met5", 2381.08, 111.52], ["met5", 0.80, 84.32], ["met5", 2381.08, 84.32], ["met5", 0.80, 57.12], ["met5", 2381.08, 57.12], ["met5", 0.80, 29.92], ["met5", 2381.08, 29.92]]
