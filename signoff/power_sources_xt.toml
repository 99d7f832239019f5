# -----------------------------------------------------------------------------
# power_sources.toml : IR-drop feed points, generated
# -----------------------------------------------------------------------------

# Written by scripts/power_sources.tcl (make power_sources) from the routed
# layout. Edit the grid, never this file.

# Each met5 strap is fed at both ends, on the supply pins at the west and
# east die edges.
[power]
sources.VPWR = [
  ["met5",     0.80,    38.08], ["met5",  1872.78,    38.08],
  ["met5",     0.80,    65.28], ["met5",  1872.78,    65.28],
  ["met5",     0.80,    92.48], ["met5",  1872.78,    92.48],
  ["met5",     0.80,   119.68], ["met5",  1872.78,   119.68],
  ["met5",     0.80,   146.88], ["met5",  1872.78,   146.88],
  ["met5",     0.80,   174.08], ["met5",  1872.78,   174.08],
  ["met5",     0.80,   201.28], ["met5",  1872.78,   201.28],
  ["met5",     0.80,   228.48], ["met5",  1872.78,   228.48],
  ["met5",     0.80,   255.68], ["met5",  1872.78,   255.68],
  ["met5",     0.80,   282.88], ["met5",  1872.78,   282.88],
  ["met5",     0.80,   310.08], ["met5",  1872.78,   310.08],
  ["met5",     0.80,   337.28], ["met5",  1872.78,   337.28],
  ["met5",     0.80,   364.48], ["met5",  1872.78,   364.48],
  ["met5",     0.80,   391.68], ["met5",  1872.78,   391.68],
  ["met5",     0.80,   418.88], ["met5",  1872.78,   418.88],
  ["met5",     0.80,   446.08], ["met5",  1872.78,   446.08],
  ["met5",     0.80,   473.28], ["met5",  1872.78,   473.28],
  ["met5",     0.80,   500.48], ["met5",  1872.78,   500.48],
  ["met5",     0.80,   527.68], ["met5",  1872.78,   527.68],
  ["met5",     0.80,   554.88], ["met5",  1872.78,   554.88],
  ["met5",     0.80,   582.08], ["met5",  1872.78,   582.08],
  ["met5",     0.80,   609.28], ["met5",  1872.78,   609.28],
  ["met5",     0.80,   636.48], ["met5",  1872.78,   636.48],
  ["met5",     0.80,   663.68], ["met5",  1872.78,   663.68],
  ["met5",     0.80,   690.88], ["met5",  1872.78,   690.88],
  ["met5",     0.80,   718.08], ["met5",  1872.78,   718.08],
  ["met5",     0.80,   745.28], ["met5",  1872.78,   745.28],
  ["met5",     0.80,   772.48], ["met5",  1872.78,   772.48],
  ["met5",     0.80,   799.68], ["met5",  1872.78,   799.68],
  ["met5",     0.80,   826.88], ["met5",  1872.78,   826.88],
  ["met5",     0.80,   854.08], ["met5",  1872.78,   854.08],
  ["met5",     0.80,   881.28], ["met5",  1872.78,   881.28],
  ["met5",     0.80,   908.48], ["met5",  1872.78,   908.48],
  ["met5",     0.80,   935.68], ["met5",  1872.78,   935.68],
  ["met5",     0.80,   962.88], ["met5",  1872.78,   962.88],
  ["met5",     0.80,   990.08], ["met5",  1872.78,   990.08],
  ["met5",     0.80,  1017.28], ["met5",  1872.78,  1017.28],
  ["met5",     0.80,  1044.48], ["met5",  1872.78,  1044.48],
  ["met5",     0.80,  1071.68], ["met5",  1872.78,  1071.68],
  ["met5",     0.80,  1098.88], ["met5",  1872.78,  1098.88],
  ["met5",     0.80,  1126.08], ["met5",  1872.78,  1126.08],
  ["met5",     0.80,  1153.28], ["met5",  1872.78,  1153.28],
  ["met5",     0.80,  1180.48], ["met5",  1872.78,  1180.48],
  ["met5",     0.80,  1207.68], ["met5",  1872.78,  1207.68],
  ["met5",     0.80,  1234.88], ["met5",  1872.78,  1234.88],
]
sources.VGND = [
  ["met5",     0.80,    24.48], ["met5",  1872.78,    24.48],
  ["met5",     0.80,    51.68], ["met5",  1872.78,    51.68],
  ["met5",     0.80,    78.88], ["met5",  1872.78,    78.88],
  ["met5",     0.80,   106.08], ["met5",  1872.78,   106.08],
  ["met5",     0.80,   133.28], ["met5",  1872.78,   133.28],
  ["met5",     0.80,   160.48], ["met5",  1872.78,   160.48],
  ["met5",     0.80,   187.68], ["met5",  1872.78,   187.68],
  ["met5",     0.80,   214.88], ["met5",  1872.78,   214.88],
  ["met5",     0.80,   242.08], ["met5",  1872.78,   242.08],
  ["met5",     0.80,   269.28], ["met5",  1872.78,   269.28],
  ["met5",     0.80,   296.48], ["met5",  1872.78,   296.48],
  ["met5",     0.80,   323.68], ["met5",  1872.78,   323.68],
  ["met5",     0.80,   350.88], ["met5",  1872.78,   350.88],
  ["met5",     0.80,   378.08], ["met5",  1872.78,   378.08],
  ["met5",     0.80,   405.28], ["met5",  1872.78,   405.28],
  ["met5",     0.80,   432.48], ["met5",  1872.78,   432.48],
  ["met5",     0.80,   459.68], ["met5",  1872.78,   459.68],
  ["met5",     0.80,   486.88], ["met5",  1872.78,   486.88],
  ["met5",     0.80,   514.08], ["met5",  1872.78,   514.08],
  ["met5",     0.80,   541.28], ["met5",  1872.78,   541.28],
  ["met5",     0.80,   568.48], ["met5",  1872.78,   568.48],
  ["met5",     0.80,   595.68], ["met5",  1872.78,   595.68],
  ["met5",     0.80,   622.88], ["met5",  1872.78,   622.88],
  ["met5",     0.80,   650.08], ["met5",  1872.78,   650.08],
  ["met5",     0.80,   677.28], ["met5",  1872.78,   677.28],
  ["met5",     0.80,   704.48], ["met5",  1872.78,   704.48],
  ["met5",     0.80,   731.68], ["met5",  1872.78,   731.68],
  ["met5",     0.80,   758.88], ["met5",  1872.78,   758.88],
  ["met5",     0.80,   786.08], ["met5",  1872.78,   786.08],
  ["met5",     0.80,   813.28], ["met5",  1872.78,   813.28],
  ["met5",     0.80,   840.48], ["met5",  1872.78,   840.48],
  ["met5",     0.80,   867.68], ["met5",  1872.78,   867.68],
  ["met5",     0.80,   894.88], ["met5",  1872.78,   894.88],
  ["met5",     0.80,   922.08], ["met5",  1872.78,   922.08],
  ["met5",     0.80,   949.28], ["met5",  1872.78,   949.28],
  ["met5",     0.80,   976.48], ["met5",  1872.78,   976.48],
  ["met5",     0.80,  1003.68], ["met5",  1872.78,  1003.68],
  ["met5",     0.80,  1030.88], ["met5",  1872.78,  1030.88],
  ["met5",     0.80,  1058.08], ["met5",  1872.78,  1058.08],
  ["met5",     0.80,  1085.28], ["met5",  1872.78,  1085.28],
  ["met5",     0.80,  1112.48], ["met5",  1872.78,  1112.48],
  ["met5",     0.80,  1139.68], ["met5",  1872.78,  1139.68],
  ["met5",     0.80,  1166.88], ["met5",  1872.78,  1166.88],
  ["met5",     0.80,  1194.08], ["met5",  1872.78,  1194.08],
  ["met5",     0.80,  1221.28], ["met5",  1872.78,  1221.28],
]
