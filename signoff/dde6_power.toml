# Power feed points, written by scripts/power_sources.py: where the chip's TopMetal2 straps
# (pitch 151.2 um, VDD from 37.8 um, VSS half a pitch above) cross the TopMetal1 pins

[power]
sources.VDD = [["TopMetal1", 71.56, 37.8], ["TopMetal1", 71.56, 189.0], ["TopMetal1", 71.56, 340.2], ["TopMetal1", 71.56, 491.4], ["TopMetal1", 71.56, 642.6], ["TopMetal1", 71.56, 793.8], ["TopMetal1", 71.56, 945.0], ["TopMetal1", 71.56, 1096.2], ["TopMetal1", 71.56, 1247.4], ["TopMetal1", 71.56, 1398.6], ["TopMetal1", 147.16, 37.8], ["TopMetal1", 147.16, 189.0], ["TopMetal1", 147.16, 340.2], ["TopMetal1", 147.16, 491.4], ["TopMetal1", 147.16, 642.6], ["TopMetal1", 147.16, 793.8], ["TopMetal1", 147.16, 945.0], ["TopMetal1", 147.16, 1096.2], ["TopMetal1", 147.16, 1247.4], ["TopMetal1", 147.16, 1398.6], ["TopMetal1", 222.76, 37.8], ["TopMetal1", 222.76, 189.0], ["TopMetal1", 222.76, 340.2], ["TopMetal1", 222.76, 491.4], ["TopMetal1", 222.76, 642.6], ["TopMetal1", 222.76, 793.8], ["TopMetal1", 222.76, 945.0], ["TopMetal1", 222.76, 1096.2], ["TopMetal1", 222.76, 1247.4], ["TopMetal1", 222.76, 1398.6], ["TopMetal1", 298.36, 37.8], ["TopMetal1", 298.36, 189.0], ["TopMetal1", 298.36, 340.2], ["TopMetal1", 298.36, 491.4], ["TopMetal1", 298.36, 642.6], ["TopMetal1", 298.36, 793.8], ["TopMetal1", 298.36, 945.0], ["TopMetal1", 298.36, 1096.2], ["TopMetal1", 298.36, 1247.4], ["TopMetal1", 298.36, 1398.6], ["TopMetal1", 373.96, 37.8], ["TopMetal1", 373.96, 189.0], ["TopMetal1", 373.96, 340.2], ["TopMetal1", 373.96, 491.4], ["TopMetal1", 373.96, 642.6], ["TopMetal1", 373.96, 793.8], ["TopMetal1", 373.96, 945.0], ["TopMetal1", 373.96, 1096.2], ["TopMetal1", 373.96, 1247.4], ["TopMetal1", 373.96, 1398.6], ["TopMetal1", 449.56, 37.8], ["TopMetal1", 449.56, 189.0], ["TopMetal1", 449.56, 340.2], ["TopMetal1", 449.56, 491.4], ["TopMetal1", 449.56, 642.6], ["TopMetal1", 449.56, 793.8], ["TopMetal1", 449.56, 945.0], ["TopMetal1", 449.56, 1096.2], ["TopMetal1", 449.56, 1247.4], ["TopMetal1", 449.56, 1398.6], ["TopMetal1", 525.16, 37.8], ["TopMetal1", 525.16, 189.0], ["TopMetal1", 525.16, 340.2], ["TopMetal1", 525.16, 491.4], ["TopMetal1", 525.16, 642.6], ["TopMetal1", 525.16, 793.8], ["TopMetal1", 525.16, 945.0], ["TopMetal1", 525.16, 1096.2], ["TopMetal1", 525.16, 1247.4], ["TopMetal1", 525.16, 1398.6], ["TopMetal1", 600.76, 37.8], ["TopMetal1", 600.76, 189.0], ["TopMetal1", 600.76, 340.2], ["TopMetal1", 600.76, 491.4], ["TopMetal1", 600.76, 642.6], ["TopMetal1", 600.76, 793.8], ["TopMetal1", 600.76, 945.0], ["TopMetal1", 600.76, 1096.2], ["TopMetal1", 600.76, 1247.4], ["TopMetal1", 600.76, 1398.6], ["TopMetal1", 676.36, 37.8], ["TopMetal1", 676.36, 189.0], ["TopMetal1", 676.36, 340.2], ["TopMetal1", 676.36, 491.4], ["TopMetal1", 676.36, 642.6], ["TopMetal1", 676.36, 793.8], ["TopMetal1", 676.36, 945.0], ["TopMetal1", 676.36, 1096.2], ["TopMetal1", 676.36, 1247.4], ["TopMetal1", 676.36, 1398.6], ["TopMetal1", 751.96, 37.8], ["TopMetal1", 751.96, 189.0], ["TopMetal1", 751.96, 340.2], ["TopMetal1", 751.96, 491.4], ["TopMetal1", 751.96, 642.6], ["TopMetal1", 751.96, 793.8], ["TopMetal1", 751.96, 945.0], ["TopMetal1", 751.96, 1096.2], ["TopMetal1", 751.96, 1247.4], ["TopMetal1", 751.96, 1398.6], ["TopMetal1", 827.56, 37.8], ["TopMetal1", 827.56, 189.0], ["TopMetal1", 827.56, 340.2], ["TopMetal1", 827.56, 491.4], ["TopMetal1", 827.56, 642.6], ["TopMetal1", 827.56, 793.8], ["TopMetal1", 827.56, 945.0], ["TopMetal1", 827.56, 1096.2], ["TopMetal1", 827.56, 1247.4], ["TopMetal1", 827.56, 1398.6], ["TopMetal1", 903.16, 37.8], ["TopMetal1", 903.16, 189.0], ["TopMetal1", 903.16, 340.2], ["TopMetal1", 903.16, 491.4], ["TopMetal1", 903.16, 642.6], ["TopMetal1", 903.16, 793.8], ["TopMetal1", 903.16, 945.0], ["TopMetal1", 903.16, 1096.2], ["TopMetal1", 903.16, 1247.4], ["TopMetal1", 903.16, 1398.6], ["TopMetal1", 978.76, 37.8], ["TopMetal1", 978.76, 189.0], ["TopMetal1", 978.76, 340.2], ["TopMetal1", 978.76, 491.4], ["TopMetal1", 978.76, 642.6], ["TopMetal1", 978.76, 793.8], ["TopMetal1", 978.76, 945.0], ["TopMetal1", 978.76, 1096.2], ["TopMetal1", 978.76, 1247.4], ["TopMetal1", 978.76, 1398.6], ["TopMetal1", 1054.36, 37.8], ["TopMetal1", 1054.36, 189.0], ["TopMetal1", 1054.36, 340.2], ["TopMetal1", 1054.36, 491.4], ["TopMetal1", 1054.36, 642.6], ["TopMetal1", 1054.36, 793.8], ["TopMetal1", 1054.36, 945.0], ["TopMetal1", 1054.36, 1096.2], ["TopMetal1", 1054.36, 1247.4], ["TopMetal1", 1054.36, 1398.6], ["TopMetal1", 1129.96, 37.8], ["TopMetal1", 1129.96, 189.0], ["TopMetal1", 1129.96, 340.2], ["TopMetal1", 1129.96, 491.4], ["TopMetal1", 1129.96, 642.6], ["TopMetal1", 1129.96, 793.8], ["TopMetal1", 1129.96, 945.0], ["TopMetal1", 1129.96, 1096.2], ["TopMetal1", 1129.96, 1247.4], ["TopMetal1", 1129.96, 1398.6], ["TopMetal1", 1205.56, 37.8], ["TopMetal1", 1205.56, 189.0], ["TopMetal1", 1205.56, 340.2], ["TopMetal1", 1205.56, 491.4], ["TopMetal1", 1205.56, 642.6], ["TopMetal1", 1205.56, 793.8], ["TopMetal1", 1205.56, 945.0], ["TopMetal1", 1205.56, 1096.2], ["TopMetal1", 1205.56, 1247.4], ["TopMetal1", 1205.56, 1398.6], ["TopMetal1", 1281.16, 37.8], ["TopMetal1", 1281.16, 189.0], ["TopMetal1", 1281.16, 340.2], ["TopMetal1", 1281.16, 491.4], ["TopMetal1", 1281.16, 642.6], ["TopMetal1", 1281.16, 793.8], ["TopMetal1", 1281.16, 945.0], ["TopMetal1", 1281.16, 1096.2], ["TopMetal1", 1281.16, 1247.4], ["TopMetal1", 1281.16, 1398.6], ["TopMetal1", 1356.76, 37.8], ["TopMetal1", 1356.76, 189.0], ["TopMetal1", 1356.76, 340.2], ["TopMetal1", 1356.76, 491.4], ["TopMetal1", 1356.76, 642.6], ["TopMetal1", 1356.76, 793.8], ["TopMetal1", 1356.76, 945.0], ["TopMetal1", 1356.76, 1096.2], ["TopMetal1", 1356.76, 1247.4], ["TopMetal1", 1356.76, 1398.6], ["TopMetal1", 1432.36, 37.8], ["TopMetal1", 1432.36, 189.0], ["TopMetal1", 1432.36, 340.2], ["TopMetal1", 1432.36, 491.4], ["TopMetal1", 1432.36, 642.6], ["TopMetal1", 1432.36, 793.8], ["TopMetal1", 1432.36, 945.0], ["TopMetal1", 1432.36, 1096.2], ["TopMetal1", 1432.36, 1247.4], ["TopMetal1", 1432.36, 1398.6], ["TopMetal1", 1507.96, 37.8], ["TopMetal1", 1507.96, 189.0], ["TopMetal1", 1507.96, 340.2], ["TopMetal1", 1507.96, 491.4], ["TopMetal1", 1507.96, 642.6], ["TopMetal1", 1507.96, 793.8], ["TopMetal1", 1507.96, 945.0], ["TopMetal1", 1507.96, 1096.2], ["TopMetal1", 1507.96, 1247.4], ["TopMetal1", 1507.96, 1398.6], ["TopMetal1", 1583.56, 37.8], ["TopMetal1", 1583.56, 189.0], ["TopMetal1", 1583.56, 340.2], ["TopMetal1", 1583.56, 491.4], ["TopMetal1", 1583.56, 642.6], ["TopMetal1", 1583.56, 793.8], ["TopMetal1", 1583.56, 945.0], ["TopMetal1", 1583.56, 1096.2], ["TopMetal1", 1583.56, 1247.4], ["TopMetal1", 1583.56, 1398.6], ["TopMetal1", 1659.16, 37.8], ["TopMetal1", 1659.16, 189.0], ["TopMetal1", 1659.16, 340.2], ["TopMetal1", 1659.16, 491.4], ["TopMetal1", 1659.16, 642.6], ["TopMetal1", 1659.16, 793.8], ["TopMetal1", 1659.16, 945.0], ["TopMetal1", 1659.16, 1096.2], ["TopMetal1", 1659.16, 1247.4], ["TopMetal1", 1659.16, 1398.6], ["TopMetal1", 1734.76, 37.8], ["TopMetal1", 1734.76, 189.0], ["TopMetal1", 1734.76, 340.2], ["TopMetal1", 1734.76, 491.4], ["TopMetal1", 1734.76, 642.6], ["TopMetal1", 1734.76, 793.8], ["TopMetal1", 1734.76, 945.0], ["TopMetal1", 1734.76, 1096.2], ["TopMetal1", 1734.76, 1247.4], ["TopMetal1", 1734.76, 1398.6], ["TopMetal1", 1810.36, 37.8], ["TopMetal1", 1810.36, 189.0], ["TopMetal1", 1810.36, 340.2], ["TopMetal1", 1810.36, 491.4], ["TopMetal1", 1810.36, 642.6], ["TopMetal1", 1810.36, 793.8], ["TopMetal1", 1810.36, 945.0], ["TopMetal1", 1810.36, 1096.2], ["TopMetal1", 1810.36, 1247.4], ["TopMetal1", 1810.36, 1398.6], ["TopMetal1", 1885.96, 37.8], ["TopMetal1", 1885.96, 189.0], ["TopMetal1", 1885.96, 340.2], ["TopMetal1", 1885.96, 491.4], ["TopMetal1", 1885.96, 642.6], ["TopMetal1", 1885.96, 793.8], ["TopMetal1", 1885.96, 945.0], ["TopMetal1", 1885.96, 1096.2], ["TopMetal1", 1885.96, 1247.4], ["TopMetal1", 1885.96, 1398.6], ["TopMetal1", 1961.56, 37.8], ["TopMetal1", 1961.56, 189.0], ["TopMetal1", 1961.56, 340.2], ["TopMetal1", 1961.56, 491.4], ["TopMetal1", 1961.56, 642.6], ["TopMetal1", 1961.56, 793.8], ["TopMetal1", 1961.56, 945.0], ["TopMetal1", 1961.56, 1096.2], ["TopMetal1", 1961.56, 1247.4], ["TopMetal1", 1961.56, 1398.6], ["TopMetal1", 2037.16, 37.8], ["TopMetal1", 2037.16, 189.0], ["TopMetal1", 2037.16, 340.2], ["TopMetal1", 2037.16, 491.4], ["TopMetal1", 2037.16, 642.6], ["TopMetal1", 2037.16, 793.8], ["TopMetal1", 2037.16, 945.0], ["TopMetal1", 2037.16, 1096.2], ["TopMetal1", 2037.16, 1247.4], ["TopMetal1", 2037.16, 1398.6], ["TopMetal1", 2112.76, 37.8], ["TopMetal1", 2112.76, 189.0], ["TopMetal1", 2112.76, 340.2], ["TopMetal1", 2112.76, 491.4], ["TopMetal1", 2112.76, 642.6], ["TopMetal1", 2112.76, 793.8], ["TopMetal1", 2112.76, 945.0], ["TopMetal1", 2112.76, 1096.2], ["TopMetal1", 2112.76, 1247.4], ["TopMetal1", 2112.76, 1398.6], ["TopMetal1", 2188.36, 37.8], ["TopMetal1", 2188.36, 189.0], ["TopMetal1", 2188.36, 340.2], ["TopMetal1", 2188.36, 491.4], ["TopMetal1", 2188.36, 642.6], ["TopMetal1", 2188.36, 793.8], ["TopMetal1", 2188.36, 945.0], ["TopMetal1", 2188.36, 1096.2], ["TopMetal1", 2188.36, 1247.4], ["TopMetal1", 2188.36, 1398.6], ["TopMetal1", 2263.96, 37.8], ["TopMetal1", 2263.96, 189.0], ["TopMetal1", 2263.96, 340.2], ["TopMetal1", 2263.96, 491.4], ["TopMetal1", 2263.96, 642.6], ["TopMetal1", 2263.96, 793.8], ["TopMetal1", 2263.96, 945.0], ["TopMetal1", 2263.96, 1096.2], ["TopMetal1", 2263.96, 1247.4], ["TopMetal1", 2263.96, 1398.6]]
sources.VSS = [["TopMetal1", 33.76, 113.4], ["TopMetal1", 33.76, 264.6], ["TopMetal1", 33.76, 415.8], ["TopMetal1", 33.76, 567.0], ["TopMetal1", 33.76, 718.2], ["TopMetal1", 33.76, 869.4], ["TopMetal1", 33.76, 1020.6], ["TopMetal1", 33.76, 1171.8], ["TopMetal1", 33.76, 1323.0], ["TopMetal1", 33.76, 1474.2], ["TopMetal1", 109.36, 113.4], ["TopMetal1", 109.36, 264.6], ["TopMetal1", 109.36, 415.8], ["TopMetal1", 109.36, 567.0], ["TopMetal1", 109.36, 718.2], ["TopMetal1", 109.36, 869.4], ["TopMetal1", 109.36, 1020.6], ["TopMetal1", 109.36, 1171.8], ["TopMetal1", 109.36, 1323.0], ["TopMetal1", 109.36, 1474.2], ["TopMetal1", 184.96, 113.4], ["TopMetal1", 184.96, 264.6], ["TopMetal1", 184.96, 415.8], ["TopMetal1", 184.96, 567.0], ["TopMetal1", 184.96, 718.2], ["TopMetal1", 184.96, 869.4], ["TopMetal1", 184.96, 1020.6], ["TopMetal1", 184.96, 1171.8], ["TopMetal1", 184.96, 1323.0], ["TopMetal1", 184.96, 1474.2], ["TopMetal1", 260.56, 113.4], ["TopMetal1", 260.56, 264.6], ["TopMetal1", 260.56, 415.8], ["TopMetal1", 260.56, 567.0], ["TopMetal1", 260.56, 718.2], ["TopMetal1", 260.56, 869.4], ["TopMetal1", 260.56, 1020.6], ["TopMetal1", 260.56, 1171.8], ["TopMetal1", 260.56, 1323.0], ["TopMetal1", 260.56, 1474.2], ["TopMetal1", 336.16, 113.4], ["TopMetal1", 336.16, 264.6], ["TopMetal1", 336.16, 415.8], ["TopMetal1", 336.16, 567.0], ["TopMetal1", 336.16, 718.2], ["TopMetal1", 336.16, 869.4], ["TopMetal1", 336.16, 1020.6], ["TopMetal1", 336.16, 1171.8], ["TopMetal1", 336.16, 1323.0], ["TopMetal1", 336.16, 1474.2], ["TopMetal1", 411.76, 113.4], ["TopMetal1", 411.76, 264.6], ["TopMetal1", 411.76, 415.8], ["TopMetal1", 411.76, 567.0], ["TopMetal1", 411.76, 718.2], ["TopMetal1", 411.76, 869.4], ["TopMetal1", 411.76, 1020.6], ["TopMetal1", 411.76, 1171.8], ["TopMetal1", 411.76, 1323.0], ["TopMetal1", 411.76, 1474.2], ["TopMetal1", 487.36, 113.4], ["TopMetal1", 487.36, 264.6], ["TopMetal1", 487.36, 415.8], ["TopMetal1", 487.36, 567.0], ["TopMetal1", 487.36, 718.2], ["TopMetal1", 487.36, 869.4], ["TopMetal1", 487.36, 1020.6], ["TopMetal1", 487.36, 1171.8], ["TopMetal1", 487.36, 1323.0], ["TopMetal1", 487.36, 1474.2], ["TopMetal1", 562.96, 113.4], ["TopMetal1", 562.96, 264.6], ["TopMetal1", 562.96, 415.8], ["TopMetal1", 562.96, 567.0], ["TopMetal1", 562.96, 718.2], ["TopMetal1", 562.96, 869.4], ["TopMetal1", 562.96, 1020.6], ["TopMetal1", 562.96, 1171.8], ["TopMetal1", 562.96, 1323.0], ["TopMetal1", 562.96, 1474.2], ["TopMetal1", 638.56, 113.4], ["TopMetal1", 638.56, 264.6], ["TopMetal1", 638.56, 415.8], ["TopMetal1", 638.56, 567.0], ["TopMetal1", 638.56, 718.2], ["TopMetal1", 638.56, 869.4], ["TopMetal1", 638.56, 1020.6], ["TopMetal1", 638.56, 1171.8], ["TopMetal1", 638.56, 1323.0], ["TopMetal1", 638.56, 1474.2], ["TopMetal1", 714.16, 113.4], ["TopMetal1", 714.16, 264.6], ["TopMetal1", 714.16, 415.8], ["TopMetal1", 714.16, 567.0], ["TopMetal1", 714.16, 718.2], ["TopMetal1", 714.16, 869.4], ["TopMetal1", 714.16, 1020.6], ["TopMetal1", 714.16, 1171.8], ["TopMetal1", 714.16, 1323.0], ["TopMetal1", 714.16, 1474.2], ["TopMetal1", 789.76, 113.4], ["TopMetal1", 789.76, 264.6], ["TopMetal1", 789.76, 415.8], ["TopMetal1", 789.76, 567.0], ["TopMetal1", 789.76, 718.2], ["TopMetal1", 789.76, 869.4], ["TopMetal1", 789.76, 1020.6], ["TopMetal1", 789.76, 1171.8], ["TopMetal1", 789.76, 1323.0], ["TopMetal1", 789.76, 1474.2], ["TopMetal1", 865.36, 113.4], ["TopMetal1", 865.36, 264.6], ["TopMetal1", 865.36, 415.8], ["TopMetal1", 865.36, 567.0], ["TopMetal1", 865.36, 718.2], ["TopMetal1", 865.36, 869.4], ["TopMetal1", 865.36, 1020.6], ["TopMetal1", 865.36, 1171.8], ["TopMetal1", 865.36, 1323.0], ["TopMetal1", 865.36, 1474.2], ["TopMetal1", 940.96, 113.4], ["TopMetal1", 940.96, 264.6], ["TopMetal1", 940.96, 415.8], ["TopMetal1", 940.96, 567.0], ["TopMetal1", 940.96, 718.2], ["TopMetal1", 940.96, 869.4], ["TopMetal1", 940.96, 1020.6], ["TopMetal1", 940.96, 1171.8], ["TopMetal1", 940.96, 1323.0], ["TopMetal1", 940.96, 1474.2], ["TopMetal1", 1016.56, 113.4], ["TopMetal1", 1016.56, 264.6], ["TopMetal1", 1016.56, 415.8], ["TopMetal1", 1016.56, 567.0], ["TopMetal1", 1016.56, 718.2], ["TopMetal1", 1016.56, 869.4], ["TopMetal1", 1016.56, 1020.6], ["TopMetal1", 1016.56, 1171.8], ["TopMetal1", 1016.56, 1323.0], ["TopMetal1", 1016.56, 1474.2], ["TopMetal1", 1092.16, 113.4], ["TopMetal1", 1092.16, 264.6], ["TopMetal1", 1092.16, 415.8], ["TopMetal1", 1092.16, 567.0], ["TopMetal1", 1092.16, 718.2], ["TopMetal1", 1092.16, 869.4], ["TopMetal1", 1092.16, 1020.6], ["TopMetal1", 1092.16, 1171.8], ["TopMetal1", 1092.16, 1323.0], ["TopMetal1", 1092.16, 1474.2], ["TopMetal1", 1167.76, 113.4], ["TopMetal1", 1167.76, 264.6], ["TopMetal1", 1167.76, 415.8], ["TopMetal1", 1167.76, 567.0], ["TopMetal1", 1167.76, 718.2], ["TopMetal1", 1167.76, 869.4], ["TopMetal1", 1167.76, 1020.6], ["TopMetal1", 1167.76, 1171.8], ["TopMetal1", 1167.76, 1323.0], ["TopMetal1", 1167.76, 1474.2], ["TopMetal1", 1243.36, 113.4], ["TopMetal1", 1243.36, 264.6], ["TopMetal1", 1243.36, 415.8], ["TopMetal1", 1243.36, 567.0], ["TopMetal1", 1243.36, 718.2], ["TopMetal1", 1243.36, 869.4], ["TopMetal1", 1243.36, 1020.6], ["TopMetal1", 1243.36, 1171.8], ["TopMetal1", 1243.36, 1323.0], ["TopMetal1", 1243.36, 1474.2], ["TopMetal1", 1318.96, 113.4], ["TopMetal1", 1318.96, 264.6], ["TopMetal1", 1318.96, 415.8], ["TopMetal1", 1318.96, 567.0], ["TopMetal1", 1318.96, 718.2], ["TopMetal1", 1318.96, 869.4], ["TopMetal1", 1318.96, 1020.6], ["TopMetal1", 1318.96, 1171.8], ["TopMetal1", 1318.96, 1323.0], ["TopMetal1", 1318.96, 1474.2], ["TopMetal1", 1394.56, 113.4], ["TopMetal1", 1394.56, 264.6], ["TopMetal1", 1394.56, 415.8], ["TopMetal1", 1394.56, 567.0], ["TopMetal1", 1394.56, 718.2], ["TopMetal1", 1394.56, 869.4], ["TopMetal1", 1394.56, 1020.6], ["TopMetal1", 1394.56, 1171.8], ["TopMetal1", 1394.56, 1323.0], ["TopMetal1", 1394.56, 1474.2], ["TopMetal1", 1470.16, 113.4], ["TopMetal1", 1470.16, 264.6], ["TopMetal1", 1470.16, 415.8], ["TopMetal1", 1470.16, 567.0], ["TopMetal1", 1470.16, 718.2], ["TopMetal1", 1470.16, 869.4], ["TopMetal1", 1470.16, 1020.6], ["TopMetal1", 1470.16, 1171.8], ["TopMetal1", 1470.16, 1323.0], ["TopMetal1", 1470.16, 1474.2], ["TopMetal1", 1545.76, 113.4], ["TopMetal1", 1545.76, 264.6], ["TopMetal1", 1545.76, 415.8], ["TopMetal1", 1545.76, 567.0], ["TopMetal1", 1545.76, 718.2], ["TopMetal1", 1545.76, 869.4], ["TopMetal1", 1545.76, 1020.6], ["TopMetal1", 1545.76, 1171.8], ["TopMetal1", 1545.76, 1323.0], ["TopMetal1", 1545.76, 1474.2], ["TopMetal1", 1621.36, 113.4], ["TopMetal1", 1621.36, 264.6], ["TopMetal1", 1621.36, 415.8], ["TopMetal1", 1621.36, 567.0], ["TopMetal1", 1621.36, 718.2], ["TopMetal1", 1621.36, 869.4], ["TopMetal1", 1621.36, 1020.6], ["TopMetal1", 1621.36, 1171.8], ["TopMetal1", 1621.36, 1323.0], ["TopMetal1", 1621.36, 1474.2], ["TopMetal1", 1696.96, 113.4], ["TopMetal1", 1696.96, 264.6], ["TopMetal1", 1696.96, 415.8], ["TopMetal1", 1696.96, 567.0], ["TopMetal1", 1696.96, 718.2], ["TopMetal1", 1696.96, 869.4], ["TopMetal1", 1696.96, 1020.6], ["TopMetal1", 1696.96, 1171.8], ["TopMetal1", 1696.96, 1323.0], ["TopMetal1", 1696.96, 1474.2], ["TopMetal1", 1772.56, 113.4], ["TopMetal1", 1772.56, 264.6], ["TopMetal1", 1772.56, 415.8], ["TopMetal1", 1772.56, 567.0], ["TopMetal1", 1772.56, 718.2], ["TopMetal1", 1772.56, 869.4], ["TopMetal1", 1772.56, 1020.6], ["TopMetal1", 1772.56, 1171.8], ["TopMetal1", 1772.56, 1323.0], ["TopMetal1", 1772.56, 1474.2], ["TopMetal1", 1848.16, 113.4], ["TopMetal1", 1848.16, 264.6], ["TopMetal1", 1848.16, 415.8], ["TopMetal1", 1848.16, 567.0], ["TopMetal1", 1848.16, 718.2], ["TopMetal1", 1848.16, 869.4], ["TopMetal1", 1848.16, 1020.6], ["TopMetal1", 1848.16, 1171.8], ["TopMetal1", 1848.16, 1323.0], ["TopMetal1", 1848.16, 1474.2], ["TopMetal1", 1923.76, 113.4], ["TopMetal1", 1923.76, 264.6], ["TopMetal1", 1923.76, 415.8], ["TopMetal1", 1923.76, 567.0], ["TopMetal1", 1923.76, 718.2], ["TopMetal1", 1923.76, 869.4], ["TopMetal1", 1923.76, 1020.6], ["TopMetal1", 1923.76, 1171.8], ["TopMetal1", 1923.76, 1323.0], ["TopMetal1", 1923.76, 1474.2], ["TopMetal1", 1999.36, 113.4], ["TopMetal1", 1999.36, 264.6], ["TopMetal1", 1999.36, 415.8], ["TopMetal1", 1999.36, 567.0], ["TopMetal1", 1999.36, 718.2], ["TopMetal1", 1999.36, 869.4], ["TopMetal1", 1999.36, 1020.6], ["TopMetal1", 1999.36, 1171.8], ["TopMetal1", 1999.36, 1323.0], ["TopMetal1", 1999.36, 1474.2], ["TopMetal1", 2074.96, 113.4], ["TopMetal1", 2074.96, 264.6], ["TopMetal1", 2074.96, 415.8], ["TopMetal1", 2074.96, 567.0], ["TopMetal1", 2074.96, 718.2], ["TopMetal1", 2074.96, 869.4], ["TopMetal1", 2074.96, 1020.6], ["TopMetal1", 2074.96, 1171.8], ["TopMetal1", 2074.96, 1323.0], ["TopMetal1", 2074.96, 1474.2], ["TopMetal1", 2150.56, 113.4], ["TopMetal1", 2150.56, 264.6], ["TopMetal1", 2150.56, 415.8], ["TopMetal1", 2150.56, 567.0], ["TopMetal1", 2150.56, 718.2], ["TopMetal1", 2150.56, 869.4], ["TopMetal1", 2150.56, 1020.6], ["TopMetal1", 2150.56, 1171.8], ["TopMetal1", 2150.56, 1323.0], ["TopMetal1", 2150.56, 1474.2], ["TopMetal1", 2226.16, 113.4], ["TopMetal1", 2226.16, 264.6], ["TopMetal1", 2226.16, 415.8], ["TopMetal1", 2226.16, 567.0], ["TopMetal1", 2226.16, 718.2], ["TopMetal1", 2226.16, 869.4], ["TopMetal1", 2226.16, 1020.6], ["TopMetal1", 2226.16, 1171.8], ["TopMetal1", 2226.16, 1323.0], ["TopMetal1", 2226.16, 1474.2]]
