# -----------------------------------------------------------------------------
# power_sources.toml : IR-drop feed points, generated
# -----------------------------------------------------------------------------

# Written by scripts/power_sources.tcl (make power_sources) from the routed
# layout. Edit the grid, never this file.

# Each met5 strap is fed at both ends, on the supply pins at the west and
# east die edges.
[power]
sources.VPWR = [
  ["met5",     0.80,    38.08], ["met5",  1893.02,    38.08],
  ["met5",     0.80,    65.28], ["met5",  1893.02,    65.28],
  ["met5",     0.80,    92.48], ["met5",  1893.02,    92.48],
  ["met5",     0.80,   119.68], ["met5",  1893.02,   119.68],
  ["met5",     0.80,   146.88], ["met5",  1893.02,   146.88],
  ["met5",     0.80,   174.08], ["met5",  1893.02,   174.08],
  ["met5",     0.80,   201.28], ["met5",  1893.02,   201.28],
  ["met5",     0.80,   228.48], ["met5",  1893.02,   228.48],
  ["met5",     0.80,   255.68], ["met5",  1893.02,   255.68],
  ["met5",     0.80,   282.88], ["met5",  1893.02,   282.88],
  ["met5",     0.80,   310.08], ["met5",  1893.02,   310.08],
  ["met5",     0.80,   337.28], ["met5",  1893.02,   337.28],
  ["met5",     0.80,   364.48], ["met5",  1893.02,   364.48],
  ["met5",     0.80,   391.68], ["met5",  1893.02,   391.68],
  ["met5",     0.80,   418.88], ["met5",  1893.02,   418.88],
  ["met5",     0.80,   446.08], ["met5",  1893.02,   446.08],
  ["met5",     0.80,   473.28], ["met5",  1893.02,   473.28],
  ["met5",     0.80,   500.48], ["met5",  1893.02,   500.48],
  ["met5",     0.80,   527.68], ["met5",  1893.02,   527.68],
  ["met5",     0.80,   554.88], ["met5",  1893.02,   554.88],
  ["met5",     0.80,   582.08], ["met5",  1893.02,   582.08],
  ["met5",     0.80,   609.28], ["met5",  1893.02,   609.28],
  ["met5",     0.80,   636.48], ["met5",  1893.02,   636.48],
  ["met5",     0.80,   663.68], ["met5",  1893.02,   663.68],
  ["met5",     0.80,   690.88], ["met5",  1893.02,   690.88],
  ["met5",     0.80,   718.08], ["met5",  1893.02,   718.08],
  ["met5",     0.80,   745.28], ["met5",  1893.02,   745.28],
  ["met5",     0.80,   772.48], ["met5",  1893.02,   772.48],
  ["met5",     0.80,   799.68], ["met5",  1893.02,   799.68],
  ["met5",     0.80,   826.88], ["met5",  1893.02,   826.88],
  ["met5",     0.80,   854.08], ["met5",  1893.02,   854.08],
  ["met5",     0.80,   881.28], ["met5",  1893.02,   881.28],
  ["met5",     0.80,   908.48], ["met5",  1893.02,   908.48],
  ["met5",     0.80,   935.68], ["met5",  1893.02,   935.68],
  ["met5",     0.80,   962.88], ["met5",  1893.02,   962.88],
  ["met5",     0.80,   990.08], ["met5",  1893.02,   990.08],
  ["met5",     0.80,  1017.28], ["met5",  1893.02,  1017.28],
  ["met5",     0.80,  1044.48], ["met5",  1893.02,  1044.48],
  ["met5",     0.80,  1071.68], ["met5",  1893.02,  1071.68],
  ["met5",     0.80,  1098.88], ["met5",  1893.02,  1098.88],
  ["met5",     0.80,  1126.08], ["met5",  1893.02,  1126.08],
  ["met5",     0.80,  1153.28], ["met5",  1893.02,  1153.28],
  ["met5",     0.80,  1180.48], ["met5",  1893.02,  1180.48],
  ["met5",     0.80,  1207.68], ["met5",  1893.02,  1207.68],
  ["met5",     0.80,  1234.88], ["met5",  1893.02,  1234.88],
]
sources.VGND = [
  ["met5",     0.80,    24.48], ["met5",  1893.02,    24.48],
  ["met5",     0.80,    51.68], ["met5",  1893.02,    51.68],
  ["met5",     0.80,    78.88], ["met5",  1893.02,    78.88],
  ["met5",     0.80,   106.08], ["met5",  1893.02,   106.08],
  ["met5",     0.80,   133.28], ["met5",  1893.02,   133.28],
  ["met5",     0.80,   160.48], ["met5",  1893.02,   160.48],
  ["met5",     0.80,   187.68], ["met5",  1893.02,   187.68],
  ["met5",     0.80,   214.88], ["met5",  1893.02,   214.88],
  ["met5",     0.80,   242.08], ["met5",  1893.02,   242.08],
  ["met5",     0.80,   269.28], ["met5",  1893.02,   269.28],
  ["met5",     0.80,   296.48], ["met5",  1893.02,   296.48],
  ["met5",     0.80,   323.68], ["met5",  1893.02,   323.68],
  ["met5",     0.80,   350.88], ["met5",  1893.02,   350.88],
  ["met5",     0.80,   378.08], ["met5",  1893.02,   378.08],
  ["met5",     0.80,   405.28], ["met5",  1893.02,   405.28],
  ["met5",     0.80,   432.48], ["met5",  1893.02,   432.48],
  ["met5",     0.80,   459.68], ["met5",  1893.02,   459.68],
  ["met5",     0.80,   486.88], ["met5",  1893.02,   486.88],
  ["met5",     0.80,   514.08], ["met5",  1893.02,   514.08],
  ["met5",     0.80,   541.28], ["met5",  1893.02,   541.28],
  ["met5",     0.80,   568.48], ["met5",  1893.02,   568.48],
  ["met5",     0.80,   595.68], ["met5",  1893.02,   595.68],
  ["met5",     0.80,   622.88], ["met5",  1893.02,   622.88],
  ["met5",     0.80,   650.08], ["met5",  1893.02,   650.08],
  ["met5",     0.80,   677.28], ["met5",  1893.02,   677.28],
  ["met5",     0.80,   704.48], ["met5",  1893.02,   704.48],
  ["met5",     0.80,   731.68], ["met5",  1893.02,   731.68],
  ["met5",     0.80,   758.88], ["met5",  1893.02,   758.88],
  ["met5",     0.80,   786.08], ["met5",  1893.02,   786.08],
  ["met5",     0.80,   813.28], ["met5",  1893.02,   813.28],
  ["met5",     0.80,   840.48], ["met5",  1893.02,   840.48],
  ["met5",     0.80,   867.68], ["met5",  1893.02,   867.68],
  ["met5",     0.80,   894.88], ["met5",  1893.02,   894.88],
  ["met5",     0.80,   922.08], ["met5",  1893.02,   922.08],
  ["met5",     0.80,   949.28], ["met5",  1893.02,   949.28],
  ["met5",     0.80,   976.48], ["met5",  1893.02,   976.48],
  ["met5",     0.80,  1003.68], ["met5",  1893.02,  1003.68],
  ["met5",     0.80,  1030.88], ["met5",  1893.02,  1030.88],
  ["met5",     0.80,  1058.08], ["met5",  1893.02,  1058.08],
  ["met5",     0.80,  1085.28], ["met5",  1893.02,  1085.28],
  ["met5",     0.80,  1112.48], ["met5",  1893.02,  1112.48],
  ["met5",     0.80,  1139.68], ["met5",  1893.02,  1139.68],
  ["met5",     0.80,  1166.88], ["met5",  1893.02,  1166.88],
  ["met5",     0.80,  1194.08], ["met5",  1893.02,  1194.08],
  ["met5",     0.80,  1221.28], ["met5",  1893.02,  1221.28],
  ["met5",     0.80,  1248.48], ["met5",  1893.02,  1248.48],
]
