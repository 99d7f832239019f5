# -----------------------------------------------------------------------------
# power_sources.toml : IR-drop feed points, generated
# -----------------------------------------------------------------------------

# Written by scripts/power_sources.tcl (make power_sources) from the routed
# layout. Edit the grid, never this file.

# Each met5 strap is fed at both ends, on the supply pins at the west and
# east die edges.
[power]
sources.VPWR = [
  ["met5",     0.80,    38.08], ["met5",  1252.24,    38.08],
  ["met5",     0.80,    65.28], ["met5",  1252.24,    65.28],
  ["met5",     0.80,    92.48], ["met5",  1252.24,    92.48],
  ["met5",     0.80,   119.68], ["met5",  1252.24,   119.68],
  ["met5",     0.80,   146.88], ["met5",  1252.24,   146.88],
  ["met5",     0.80,   174.08], ["met5",  1252.24,   174.08],
  ["met5",     0.80,   201.28], ["met5",  1252.24,   201.28],
  ["met5",     0.80,   228.48], ["met5",  1252.24,   228.48],
  ["met5",     0.80,   255.68], ["met5",  1252.24,   255.68],
  ["met5",     0.80,   282.88], ["met5",  1252.24,   282.88],
  ["met5",     0.80,   310.08], ["met5",  1252.24,   310.08],
  ["met5",     0.80,   337.28], ["met5",  1252.24,   337.28],
  ["met5",     0.80,   364.48], ["met5",  1252.24,   364.48],
  ["met5",     0.80,   391.68], ["met5",  1252.24,   391.68],
  ["met5",     0.80,   418.88], ["met5",  1252.24,   418.88],
  ["met5",     0.80,   446.08], ["met5",  1252.24,   446.08],
  ["met5",     0.80,   473.28], ["met5",  1252.24,   473.28],
  ["met5",     0.80,   500.48], ["met5",  1252.24,   500.48],
  ["met5",     0.80,   527.68], ["met5",  1252.24,   527.68],
  ["met5",     0.80,   554.88], ["met5",  1252.24,   554.88],
  ["met5",     0.80,   582.08], ["met5",  1252.24,   582.08],
  ["met5",     0.80,   609.28], ["met5",  1252.24,   609.28],
  ["met5",     0.80,   636.48], ["met5",  1252.24,   636.48],
  ["met5",     0.80,   663.68], ["met5",  1252.24,   663.68],
  ["met5",     0.80,   690.88], ["met5",  1252.24,   690.88],
  ["met5",     0.80,   718.08], ["met5",  1252.24,   718.08],
  ["met5",     0.80,   745.28], ["met5",  1252.24,   745.28],
  ["met5",     0.80,   772.48], ["met5",  1252.24,   772.48],
  ["met5",     0.80,   799.68], ["met5",  1252.24,   799.68],
  ["met5",     0.80,   826.88], ["met5",  1252.24,   826.88],
  ["met5",     0.80,   854.08], ["met5",  1252.24,   854.08],
  ["met5",     0.80,   881.28], ["met5",  1252.24,   881.28],
  ["met5",     0.80,   908.48], ["met5",  1252.24,   908.48],
  ["met5",     0.80,   935.68], ["met5",  1252.24,   935.68],
  ["met5",     0.80,   962.88], ["met5",  1252.24,   962.88],
  ["met5",     0.80,   990.08], ["met5",  1252.24,   990.08],
  ["met5",     0.80,  1017.28], ["met5",  1252.24,  1017.28],
  ["met5",     0.80,  1044.48], ["met5",  1252.24,  1044.48],
  ["met5",     0.80,  1071.68], ["met5",  1252.24,  1071.68],
  ["met5",     0.80,  1098.88], ["met5",  1252.24,  1098.88],
  ["met5",     0.80,  1126.08], ["met5",  1252.24,  1126.08],
  ["met5",     0.80,  1153.28], ["met5",  1252.24,  1153.28],
  ["met5",     0.80,  1180.48], ["met5",  1252.24,  1180.48],
  ["met5",     0.80,  1207.68], ["met5",  1252.24,  1207.68],
  ["met5",     0.80,  1234.88], ["met5",  1252.24,  1234.88],
  ["met5",     0.80,  1262.08], ["met5",  1252.24,  1262.08],
  ["met5",     0.80,  1289.28], ["met5",  1252.24,  1289.28],
  ["met5",     0.80,  1316.48], ["met5",  1252.24,  1316.48],
  ["met5",     0.80,  1343.68], ["met5",  1252.24,  1343.68],
  ["met5",     0.80,  1370.88], ["met5",  1252.24,  1370.88],
  ["met5",     0.80,  1398.08], ["met5",  1252.24,  1398.08],
  ["met5",     0.80,  1425.28], ["met5",  1252.24,  1425.28],
  ["met5",     0.80,  1452.48], ["met5",  1252.24,  1452.48],
  ["met5",     0.80,  1479.68], ["met5",  1252.24,  1479.68],
  ["met5",     0.80,  1506.88], ["met5",  1252.24,  1506.88],
  ["met5",     0.80,  1534.08], ["met5",  1252.24,  1534.08],
  ["met5",     0.80,  1561.28], ["met5",  1252.24,  1561.28],
  ["met5",     0.80,  1588.48], ["met5",  1252.24,  1588.48],
  ["met5",     0.80,  1615.68], ["met5",  1252.24,  1615.68],
  ["met5",     0.80,  1642.88], ["met5",  1252.24,  1642.88],
  ["met5",     0.80,  1670.08], ["met5",  1252.24,  1670.08],
  ["met5",     0.80,  1697.28], ["met5",  1252.24,  1697.28],
  ["met5",     0.80,  1724.48], ["met5",  1252.24,  1724.48],
  ["met5",     0.80,  1751.68], ["met5",  1252.24,  1751.68],
  ["met5",     0.80,  1778.88], ["met5",  1252.24,  1778.88],
  ["met5",     0.80,  1806.08], ["met5",  1252.24,  1806.08],
  ["met5",     0.80,  1833.28], ["met5",  1252.24,  1833.28],
  ["met5",     0.80,  1860.48], ["met5",  1252.24,  1860.48],
]
sources.VGND = [
  ["met5",     0.80,    24.48], ["met5",  1252.24,    24.48],
  ["met5",     0.80,    51.68], ["met5",  1252.24,    51.68],
  ["met5",     0.80,    78.88], ["met5",  1252.24,    78.88],
  ["met5",     0.80,   106.08], ["met5",  1252.24,   106.08],
  ["met5",     0.80,   133.28], ["met5",  1252.24,   133.28],
  ["met5",     0.80,   160.48], ["met5",  1252.24,   160.48],
  ["met5",     0.80,   187.68], ["met5",  1252.24,   187.68],
  ["met5",     0.80,   214.88], ["met5",  1252.24,   214.88],
  ["met5",     0.80,   242.08], ["met5",  1252.24,   242.08],
  ["met5",     0.80,   269.28], ["met5",  1252.24,   269.28],
  ["met5",     0.80,   296.48], ["met5",  1252.24,   296.48],
  ["met5",     0.80,   323.68], ["met5",  1252.24,   323.68],
  ["met5",     0.80,   350.88], ["met5",  1252.24,   350.88],
  ["met5",     0.80,   378.08], ["met5",  1252.24,   378.08],
  ["met5",     0.80,   405.28], ["met5",  1252.24,   405.28],
  ["met5",     0.80,   432.48], ["met5",  1252.24,   432.48],
  ["met5",     0.80,   459.68], ["met5",  1252.24,   459.68],
  ["met5",     0.80,   486.88], ["met5",  1252.24,   486.88],
  ["met5",     0.80,   514.08], ["met5",  1252.24,   514.08],
  ["met5",     0.80,   541.28], ["met5",  1252.24,   541.28],
  ["met5",     0.80,   568.48], ["met5",  1252.24,   568.48],
  ["met5",     0.80,   595.68], ["met5",  1252.24,   595.68],
  ["met5",     0.80,   622.88], ["met5",  1252.24,   622.88],
  ["met5",     0.80,   650.08], ["met5",  1252.24,   650.08],
  ["met5",     0.80,   677.28], ["met5",  1252.24,   677.28],
  ["met5",     0.80,   704.48], ["met5",  1252.24,   704.48],
  ["met5",     0.80,   731.68], ["met5",  1252.24,   731.68],
  ["met5",     0.80,   758.88], ["met5",  1252.24,   758.88],
  ["met5",     0.80,   786.08], ["met5",  1252.24,   786.08],
  ["met5",     0.80,   813.28], ["met5",  1252.24,   813.28],
  ["met5",     0.80,   840.48], ["met5",  1252.24,   840.48],
  ["met5",     0.80,   867.68], ["met5",  1252.24,   867.68],
  ["met5",     0.80,   894.88], ["met5",  1252.24,   894.88],
  ["met5",     0.80,   922.08], ["met5",  1252.24,   922.08],
  ["met5",     0.80,   949.28], ["met5",  1252.24,   949.28],
  ["met5",     0.80,   976.48], ["met5",  1252.24,   976.48],
  ["met5",     0.80,  1003.68], ["met5",  1252.24,  1003.68],
  ["met5",     0.80,  1030.88], ["met5",  1252.24,  1030.88],
  ["met5",     0.80,  1058.08], ["met5",  1252.24,  1058.08],
  ["met5",     0.80,  1085.28], ["met5",  1252.24,  1085.28],
  ["met5",     0.80,  1112.48], ["met5",  1252.24,  1112.48],
  ["met5",     0.80,  1139.68], ["met5",  1252.24,  1139.68],
  ["met5",     0.80,  1166.88], ["met5",  1252.24,  1166.88],
  ["met5",     0.80,  1194.08], ["met5",  1252.24,  1194.08],
  ["met5",     0.80,  1221.28], ["met5",  1252.24,  1221.28],
  ["met5",     0.80,  1248.48], ["met5",  1252.24,  1248.48],
  ["met5",     0.80,  1275.68], ["met5",  1252.24,  1275.68],
  ["met5",     0.80,  1302.88], ["met5",  1252.24,  1302.88],
  ["met5",     0.80,  1330.08], ["met5",  1252.24,  1330.08],
  ["met5",     0.80,  1357.28], ["met5",  1252.24,  1357.28],
  ["met5",     0.80,  1384.48], ["met5",  1252.24,  1384.48],
  ["met5",     0.80,  1411.68], ["met5",  1252.24,  1411.68],
  ["met5",     0.80,  1438.88], ["met5",  1252.24,  1438.88],
  ["met5",     0.80,  1466.08], ["met5",  1252.24,  1466.08],
  ["met5",     0.80,  1493.28], ["met5",  1252.24,  1493.28],
  ["met5",     0.80,  1520.48], ["met5",  1252.24,  1520.48],
  ["met5",     0.80,  1547.68], ["met5",  1252.24,  1547.68],
  ["met5",     0.80,  1574.88], ["met5",  1252.24,  1574.88],
  ["met5",     0.80,  1602.08], ["met5",  1252.24,  1602.08],
  ["met5",     0.80,  1629.28], ["met5",  1252.24,  1629.28],
  ["met5",     0.80,  1656.48], ["met5",  1252.24,  1656.48],
  ["met5",     0.80,  1683.68], ["met5",  1252.24,  1683.68],
  ["met5",     0.80,  1710.88], ["met5",  1252.24,  1710.88],
  ["met5",     0.80,  1738.08], ["met5",  1252.24,  1738.08],
  ["met5",     0.80,  1765.28], ["met5",  1252.24,  1765.28],
  ["met5",     0.80,  1792.48], ["met5",  1252.24,  1792.48],
  ["met5",     0.80,  1819.68], ["met5",  1252.24,  1819.68],
  ["met5",     0.80,  1846.88], ["met5",  1252.24,  1846.88],
]
