# the feed points of the outline's power grid, written by make supply-points
# (scripts/power_sources.tcl on the power grid stage's database)
[power]
sources.VDD = [["met5", 0.80, 1777.52], ["met5", 2336.00, 1777.52], ["met5", 0.80, 1750.32], ["met5", 2336.00, 1750.32], ["met5", 0.80, 1723.12], ["met5", 2336.00, 1723.12], ["met5", 0.80, 1695.92], ["met5", 2336.00, 1695.92], ["met5", 0.80, 1668.72], ["met5", 2336.00, 1668.72], ["met5", 0.80, 1641.52], ["met5", 2336.00, 1641.52], ["met5", 0.80, 1614.32], ["met5", 2336.00, 1614.32], ["met5", 0.80, 1587.12], ["met5", 2336.00, 1587.12], ["met5", 0.80, 1559.92], ["met5", 2336.00, 1559.92], ["met5", 0.80, 1532.72], ["met5", 2336.00, 1532.72], ["met5", 0.80, 1505.52], ["met5", 2336.00, 1505.52], ["met5", 0.80, 1478.32], ["met5", 2336.00, 1478.32], ["met5", 0.80, 1451.12], ["met5", 2336.00, 1451.12], ["met5", 0.80, 1423.92], ["met5", 2336.00, 1423.92], ["met5", 0.80, 1396.72], ["met5", 2336.00, 1396.72], ["met5", 0.80, 1369.52], ["met5", 2336.00, 1369.52], ["met5", 0.80, 1342.32], ["met5", 2336.00, 1342.32], ["met5", 0.80, 1315.12], ["met5", 2336.00, 1315.12], ["met5", 0.80, 1287.92], ["met5", 2336.00, 1287.92], ["met5", 0.80, 1260.72], ["met5", 2336.00, 1260.72], ["met5", 0.80, 1233.52], ["met5", 2336.00, 1233.52], ["met5", 0.80, 1206.32], ["met5", 2336.00, 1206.32], ["met5", 0.80, 1179.12], ["met5", 2336.00, 1179.12], ["met5", 0.80, 1151.92], ["met5", 2336.00, 1151.92], ["met5", 0.80, 1124.72], ["met5", 2336.00, 1124.72], ["met5", 0.80, 1097.52], ["met5", 2336.00, 1097.52], ["met5", 0.80, 1070.32], ["met5", 2336.00, 1070.32], ["met5", 0.80, 1043.12], ["met5", 2336.00, 1043.12], ["met5", 0.80, 1015.92], ["met5", 2336.00, 1015.92], ["met5", 0.80, 988.72], ["met5", 2336.00, 988.72], ["met5", 0.80, 961.52], ["met5", 2336.00, 961.52], ["met5", 0.80, 934.32], ["met5", 2336.00, 934.32], ["met5", 0.80, 907.12], ["met5", 2336.00, 907.12], ["met5", 0.80, 879.92], ["met5", 2336.00, 879.92], ["met5", 0.80, 852.72], ["met5", 2336.00, 852.72], ["met5", 0.80, 825.52], ["met5", 2336.00, 825.52], ["met5", 0.80, 798.32], ["met5", 2336.00, 798.32], ["met5", 0.80, 771.12], ["met5", 2336.00, 771.12], ["met5", 0.80, 743.92], ["met5", 2336.00, 743.92], ["met5", 0.80, 716.72], ["met5", 2336.00, 716.72], ["met5", 0.80, 689.52], ["met5", 2336.00, 689.52], ["met5", 0.80, 662.32], ["met5", 2336.00, 662.32], ["met5", 0.80, 635.12], ["met5", 2336.00, 635.12], ["met5", 0.80, 607.92], ["met5", 2336.00, 607.92], ["met5", 0.80, 580.72], ["met5", 2336.00, 580.72], ["met5", 0.80, 553.52], ["met5", 2336.00, 553.52], ["met5", 0.80, 526.32], ["met5", 2336.00, 526.32], ["met5", 0.80, 499.12], ["met5", 2336.00, 499.12], ["met5", 0.80, 471.92], ["met5", 2336.00, 471.92], ["met5", 0.80, 444.72], ["met5", 2336.00, 444.72], ["met5", 0.80, 417.52], ["met5", 2336.00, 417.52], ["met5", 0.80, 390.32], ["met5", 2336.00, 390.32], ["met5", 0.80, 363.12], ["met5", 2336.00, 363.12], ["met5", 0.80, 335.92], ["met5", 2336.00, 335.92], ["met5", 0.80, 308.72], ["met5", 2336.00, 308.72], ["met5", 0.80, 281.52], ["met5", 2336.00, 281.52], ["met5", 0.80, 254.32], ["met5", 2336.00, 254.32], ["met5", 0.80, 227.12], ["met5", 2336.00, 227.12], ["met5", 0.80, 199.92], ["met5", 2336.00, 199.92], ["met5", 0.80, 172.72], ["met5", 2336.00, 172.72], ["met5", 0.80, 145.52], ["met5", 2336.00, 145.52], ["met5", 0.80, 118.32], ["met5", 2336.00, 118.32], ["met5", 0.80, 91.12], ["met5", 2336.00, 91.12], ["met5", 0.80, 63.92], ["met5", 2336.00, 63.92], ["met5", 0.80, 36.72], ["met5", 2336.00, 36.72]]
sources.VSS = [["met5", 0.80, 1763.92], ["met5", 2336.00, 1763.92], ["met5", 0.80, 1736.72], ["met5", 2336.00, 1736.72], ["met5", 0.80, 1709.52], ["met5", 2336.00, 1709.52], ["met5", 0.80, 1682.32], ["met5", 2336.00, 1682.32], ["met5", 0.80, 1655.12], ["met5", 2336.00, 1655.12], ["met5", 0.80, 1627.92], ["met5", 2336.00, 1627.92], ["met5", 0.80, 1600.72], ["met5", 2336.00, 1600.72], ["met5", 0.80, 1573.52], ["met5", 2336.00, 1573.52], ["met5", 0.80, 1546.32], ["met5", 2336.00, 1546.32], ["met5", 0.80, 1519.12], ["met5", 2336.00, 1519.12], ["met5", 0.80, 1491.92], ["met5", 2336.00, 1491.92], ["met5", 0.80, 1464.72], ["met5", 2336.00, 1464.72], ["met5", 0.80, 1437.52], ["met5", 2336.00, 1437.52], ["met5", 0.80, 1410.32], ["met5", 2336.00, 1410.32], ["met5", 0.80, 1383.12], ["met5", 2336.00, 1383.12], ["met5", 0.80, 1355.92], ["met5", 2336.00, 1355.92], ["met5", 0.80, 1328.72], ["met5", 2336.00, 1328.72], ["met5", 0.80, 1301.52], ["met5", 2336.00, 1301.52], ["met5", 0.80, 1274.32], ["met5", 2336.00, 1274.32], ["met5", 0.80, 1247.12], ["met5", 2336.00, 1247.12], ["met5", 0.80, 1219.92], ["met5", 2336.00, 1219.92], ["met5", 0.80, 1192.72], ["met5", 2336.00, 1192.72], ["met5", 0.80, 1165.52], ["met5", 2336.00, 1165.52], ["met5", 0.80, 1138.32], ["met5", 2336.00, 1138.32], ["met5", 0.80, 1111.12], ["met5", 2336.00, 1111.12], ["met5", 0.80, 1083.92], ["met5", 2336.00, 1083.92], ["met5", 0.80, 1056.72], ["met5", 2336.00, 1056.72], ["met5", 0.80, 1029.52], ["met5", 2336.00, 1029.52], ["met5", 0.80, 1002.32], ["met5", 2336.00, 1002.32], ["met5", 0.80, 975.12], ["met5", 2336.00, 975.12], ["met5", 0.80, 947.92], ["met5", 2336.00, 947.92], ["met5", 0.80, 920.72], ["met5", 2336.00, 920.72], ["met5", 0.80, 893.52], ["met5", 2336.00, 893.52], ["met5", 0.80, 866.32], ["met5", 2336.00, 866.32], ["met5", 0.80, 839.12], ["met5", 2336.00, 839.12], ["met5", 0.80, 811.92], ["met5", 2336.00, 811.92], ["met5", 0.80, 784.72], ["met5", 2336.00, 784.72], ["met5", 0.80, 757.52], ["met5", 2336.00, 757.52], ["met5", 0.80, 730.32], ["met5", 2336.00, 730.32], ["met5", 0.80, 703.12], ["met5", 2336.00, 703.12], ["met5", 0.80, 675.92], ["met5", 2336.00, 675.92], ["met5", 0.80, 648.72], ["met5", 2336.00, 648.72], ["met5", 0.80, 621.52], ["met5", 2336.00, 621.52], ["met5", 0.80, 594.32], ["met5", 2336.00, 594.32], ["met5", 0.80, 567.12], ["met5", 2336.00, 567.12], ["met5", 0.80, 539.92], ["met5", 2336.00, 539.92], ["met5", 0.80, 512.72], ["met5", 2336.00, 512.72], ["met5", 0.80, 485.52], ["met5", 2336.00, 485.52], ["met5", 0.80, 458.32], ["met5", 2336.00, 458.32], ["met5", 0.80, 431.12], ["met5", 2336.00, 431.12], ["met5", 0.80, 403.92], ["met5", 2336.00, 403.92], ["met5", 0.80, 376.72], ["met5", 2336.00, 376.72], ["met5", 0.80, 349.52], ["met5", 2336.00, 349.52], ["met5", 0.80, 322.32], ["met5", 2336.00, 322.32], ["met5", 0.80, 295.12], ["met5", 2336.00, 295.12], ["met5", 0.80, 267.92], ["met5", 2336.00, 267.92], ["met5", 0.80, 240.72], ["met5", 2336.00, 240.72], ["met5", 0.80, 213.52], ["met5", 2336.00, 213.52], ["met5", 0.80, 186.32], ["met5", 2336.00, 186.32], ["met5", 0.80, 159.12], ["met5", 2336.00, 159.12], ["met5", 0.80, 131.92], ["met5", 2336.00, 131.92], ["met5", 0.80, 104.72], ["met5", 2336.00, 104.72], ["met5", 0.80, 77.52], ["met5", 2336.00, 77.52], ["met5", 0.80, 50.32], ["met5", 2336.00, 50.32], ["met5", 0.80, 23.12], ["met5", 2336.00, 23.12]]
