# upland_cfg: sign-off configuration of the assembled controller
include = "signoff/upland_cfg.limits.toml"
design  = "designs/upland_cfg.json"

[files]
synth = "build/upland_cfg/synth.v"
odb   = "build/upland_cfg/final.odb"
gds   = "build/upland_cfg/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/upland_cfg.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/upland_cfg_shift.sdc"]

# The flow's copy of the SRAM LEF adds a gate area to every input pin.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/upland_cfg/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "cfg_lane"
lef  = "build/upland_cfg/views/cfg_lane.lef"
gds  = "build/cfg_lane/final.gds"
lib  = { slow = "build/upland_cfg/views/cfg_lane_ss_100C_1v60.lib", typical = "build/upland_cfg/views/cfg_lane_tt_025C_1v80.lib", fast = "build/upland_cfg/views/cfg_lane_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name   = ["u_bank*/u_sram/addr0*", "u_bank*/u_sram/addr1*", "u_bank*/u_sram/wmask0*"]
reason = "the SRAM's typical Liberty limits these inputs to a 40 ps transition, which no kit cell drives; they are held to the SDC's limit"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in layout"

# Every met5 strap is fed at its west and east ends. The points are written by
# flow/upland_cfg/pdn.tcl into build/upland_cfg/power_sources.toml and copied
# here whenever the grid changes.
[power]
sources.VPWR = [
    ["met5", 0.80, 1995.80],
    ["met5", 1625.30, 1995.80],
    ["met5", 0.80, 1982.20],
    ["met5", 1625.30, 1982.20],
    ["met5", 0.80, 1968.60],
    ["met5", 1625.30, 1968.60],
    ["met5", 0.80, 1955.00],
    ["met5", 1625.30, 1955.00],
    ["met5", 0.80, 1941.40],
    ["met5", 1625.30, 1941.40],
    ["met5", 0.80, 1927.80],
    ["met5", 1625.30, 1927.80],
    ["met5", 0.80, 1914.20],
    ["met5", 1625.30, 1914.20],
    ["met5", 0.80, 1900.60],
    ["met5", 1625.30, 1900.60],
    ["met5", 0.80, 1887.00],
    ["met5", 1625.30, 1887.00],
    ["met5", 0.80, 1873.40],
    ["met5", 1625.30, 1873.40],
    ["met5", 0.80, 1859.80],
    ["met5", 1625.30, 1859.80],
    ["met5", 0.80, 1846.20],
    ["met5", 1625.30, 1846.20],
    ["met5", 0.80, 1832.60],
    ["met5", 1625.30, 1832.60],
    ["met5", 0.80, 1819.00],
    ["met5", 1625.30, 1819.00],
    ["met5", 0.80, 1805.40],
    ["met5", 1625.30, 1805.40],
    ["met5", 0.80, 1791.80],
    ["met5", 1625.30, 1791.80],
    ["met5", 0.80, 1778.20],
    ["met5", 1625.30, 1778.20],
    ["met5", 0.80, 1764.60],
    ["met5", 1625.30, 1764.60],
    ["met5", 0.80, 1751.00],
    ["met5", 1625.30, 1751.00],
    ["met5", 0.80, 1737.40],
    ["met5", 1625.30, 1737.40],
    ["met5", 0.80, 1723.80],
    ["met5", 1625.30, 1723.80],
    ["met5", 0.80, 1710.20],
    ["met5", 1625.30, 1710.20],
    ["met5", 0.80, 1696.60],
    ["met5", 1625.30, 1696.60],
    ["met5", 0.80, 1683.00],
    ["met5", 1625.30, 1683.00],
    ["met5", 0.80, 1669.40],
    ["met5", 1625.30, 1669.40],
    ["met5", 0.80, 1655.80],
    ["met5", 1625.30, 1655.80],
    ["met5", 0.80, 1642.20],
    ["met5", 1625.30, 1642.20],
    ["met5", 0.80, 1628.60],
    ["met5", 1625.30, 1628.60],
    ["met5", 0.80, 1615.00],
    ["met5", 1625.30, 1615.00],
    ["met5", 0.80, 1601.40],
    ["met5", 1625.30, 1601.40],
    ["met5", 0.80, 1587.80],
    ["met5", 1625.30, 1587.80],
    ["met5", 0.80, 1574.20],
    ["met5", 1625.30, 1574.20],
    ["met5", 0.80, 1560.60],
    ["met5", 1625.30, 1560.60],
    ["met5", 0.80, 1547.00],
    ["met5", 1625.30, 1547.00],
    ["met5", 0.80, 1533.40],
    ["met5", 1625.30, 1533.40],
    ["met5", 0.80, 1519.80],
    ["met5", 1625.30, 1519.80],
    ["met5", 0.80, 1506.20],
    ["met5", 1625.30, 1506.20],
    ["met5", 0.80, 1492.60],
    ["met5", 1625.30, 1492.60],
    ["met5", 0.80, 1479.00],
    ["met5", 1625.30, 1479.00],
    ["met5", 0.80, 1465.40],
    ["met5", 1625.30, 1465.40],
    ["met5", 0.80, 1451.80],
    ["met5", 1625.30, 1451.80],
    ["met5", 0.80, 1438.20],
    ["met5", 1625.30, 1438.20],
    ["met5", 0.80, 1424.60],
    ["met5", 1625.30, 1424.60],
    ["met5", 0.80, 1411.00],
    ["met5", 1625.30, 1411.00],
    ["met5", 0.80, 1397.40],
    ["met5", 1625.30, 1397.40],
    ["met5", 0.80, 1383.80],
    ["met5", 1625.30, 1383.80],
    ["met5", 0.80, 1370.20],
    ["met5", 1625.30, 1370.20],
    ["met5", 0.80, 1356.60],
    ["met5", 1625.30, 1356.60],
    ["met5", 0.80, 1343.00],
    ["met5", 1625.30, 1343.00],
    ["met5", 0.80, 1329.40],
    ["met5", 1625.30, 1329.40],
    ["met5", 0.80, 1315.80],
    ["met5", 1625.30, 1315.80],
    ["met5", 0.80, 1302.20],
    ["met5", 1625.30, 1302.20],
    ["met5", 0.80, 1288.60],
    ["met5", 1625.30, 1288.60],
    ["met5", 0.80, 1275.00],
    ["met5", 1625.30, 1275.00],
    ["met5", 0.80, 1261.40],
    ["met5", 1625.30, 1261.40],
    ["met5", 0.80, 1247.80],
    ["met5", 1625.30, 1247.80],
    ["met5", 0.80, 1234.20],
    ["met5", 1625.30, 1234.20],
    ["met5", 0.80, 1220.60],
    ["met5", 1625.30, 1220.60],
    ["met5", 0.80, 1207.00],
    ["met5", 1625.30, 1207.00],
    ["met5", 0.80, 1193.40],
    ["met5", 1625.30, 1193.40],
    ["met5", 0.80, 1179.80],
    ["met5", 1625.30, 1179.80],
    ["met5", 0.80, 1166.20],
    ["met5", 1625.30, 1166.20],
    ["met5", 0.80, 1152.60],
    ["met5", 1625.30, 1152.60],
    ["met5", 0.80, 1139.00],
    ["met5", 1625.30, 1139.00],
    ["met5", 0.80, 1125.40],
    ["met5", 1625.30, 1125.40],
    ["met5", 0.80, 1111.80],
    ["met5", 1625.30, 1111.80],
    ["met5", 0.80, 1098.20],
    ["met5", 1625.30, 1098.20],
    ["met5", 0.80, 1084.60],
    ["met5", 1625.30, 1084.60],
    ["met5", 0.80, 1071.00],
    ["met5", 1625.30, 1071.00],
    ["met5", 0.80, 1057.40],
    ["met5", 1625.30, 1057.40],
    ["met5", 0.80, 1043.80],
    ["met5", 1625.30, 1043.80],
    ["met5", 0.80, 1030.20],
    ["met5", 1625.30, 1030.20],
    ["met5", 0.80, 1016.60],
    ["met5", 1625.30, 1016.60],
    ["met5", 0.80, 1003.00],
    ["met5", 1625.30, 1003.00],
    ["met5", 0.80, 989.40],
    ["met5", 1625.30, 989.40],
    ["met5", 0.80, 975.80],
    ["met5", 1625.30, 975.80],
    ["met5", 0.80, 962.20],
    ["met5", 1625.30, 962.20],
    ["met5", 0.80, 948.60],
    ["met5", 1625.30, 948.60],
    ["met5", 0.80, 935.00],
    ["met5", 1625.30, 935.00],
    ["met5", 0.80, 921.40],
    ["met5", 1625.30, 921.40],
    ["met5", 0.80, 907.80],
    ["met5", 1625.30, 907.80],
    ["met5", 0.80, 894.20],
    ["met5", 1625.30, 894.20],
    ["met5", 0.80, 880.60],
    ["met5", 1625.30, 880.60],
    ["met5", 0.80, 867.00],
    ["met5", 1625.30, 867.00],
    ["met5", 0.80, 853.40],
    ["met5", 1625.30, 853.40],
    ["met5", 0.80, 839.80],
    ["met5", 1625.30, 839.80],
    ["met5", 0.80, 826.20],
    ["met5", 1625.30, 826.20],
    ["met5", 0.80, 812.60],
    ["met5", 1625.30, 812.60],
    ["met5", 0.80, 799.00],
    ["met5", 1625.30, 799.00],
    ["met5", 0.80, 785.40],
    ["met5", 1625.30, 785.40],
    ["met5", 0.80, 771.80],
    ["met5", 1625.30, 771.80],
    ["met5", 0.80, 758.20],
    ["met5", 1625.30, 758.20],
    ["met5", 0.80, 744.60],
    ["met5", 1625.30, 744.60],
    ["met5", 0.80, 731.00],
    ["met5", 1625.30, 731.00],
    ["met5", 0.80, 717.40],
    ["met5", 1625.30, 717.40],
    ["met5", 0.80, 703.80],
    ["met5", 1625.30, 703.80],
    ["met5", 0.80, 690.20],
    ["met5", 1625.30, 690.20],
    ["met5", 0.80, 676.60],
    ["met5", 1625.30, 676.60],
    ["met5", 0.80, 663.00],
    ["met5", 1625.30, 663.00],
    ["met5", 0.80, 649.40],
    ["met5", 1625.30, 649.40],
    ["met5", 0.80, 635.80],
    ["met5", 1625.30, 635.80],
    ["met5", 0.80, 622.20],
    ["met5", 1625.30, 622.20],
    ["met5", 0.80, 608.60],
    ["met5", 1625.30, 608.60],
    ["met5", 0.80, 595.00],
    ["met5", 1625.30, 595.00],
    ["met5", 0.80, 581.40],
    ["met5", 1625.30, 581.40],
    ["met5", 0.80, 567.80],
    ["met5", 1625.30, 567.80],
    ["met5", 0.80, 554.20],
    ["met5", 1625.30, 554.20],
    ["met5", 0.80, 540.60],
    ["met5", 1625.30, 540.60],
    ["met5", 0.80, 527.00],
    ["met5", 1625.30, 527.00],
    ["met5", 0.80, 513.40],
    ["met5", 1625.30, 513.40],
    ["met5", 0.80, 499.80],
    ["met5", 1625.30, 499.80],
    ["met5", 0.80, 486.20],
    ["met5", 1625.30, 486.20],
    ["met5", 0.80, 472.60],
    ["met5", 1625.30, 472.60],
    ["met5", 0.80, 459.00],
    ["met5", 1625.30, 459.00],
    ["met5", 0.80, 445.40],
    ["met5", 1625.30, 445.40],
    ["met5", 0.80, 431.80],
    ["met5", 1625.30, 431.80],
    ["met5", 0.80, 418.20],
    ["met5", 1625.30, 418.20],
    ["met5", 0.80, 404.60],
    ["met5", 1625.30, 404.60],
    ["met5", 0.80, 391.00],
    ["met5", 1625.30, 391.00],
    ["met5", 0.80, 377.40],
    ["met5", 1625.30, 377.40],
    ["met5", 0.80, 363.80],
    ["met5", 1625.30, 363.80],
    ["met5", 0.80, 350.20],
    ["met5", 1625.30, 350.20],
    ["met5", 0.80, 336.60],
    ["met5", 1625.30, 336.60],
    ["met5", 0.80, 323.00],
    ["met5", 1625.30, 323.00],
    ["met5", 0.80, 309.40],
    ["met5", 1625.30, 309.40],
    ["met5", 0.80, 295.80],
    ["met5", 1625.30, 295.80],
    ["met5", 0.80, 282.20],
    ["met5", 1625.30, 282.20],
    ["met5", 0.80, 268.60],
    ["met5", 1625.30, 268.60],
    ["met5", 0.80, 255.00],
    ["met5", 1625.30, 255.00],
    ["met5", 0.80, 241.40],
    ["met5", 1625.30, 241.40],
    ["met5", 0.80, 227.80],
    ["met5", 1625.30, 227.80],
    ["met5", 0.80, 214.20],
    ["met5", 1625.30, 214.20],
    ["met5", 0.80, 200.60],
    ["met5", 1625.30, 200.60],
    ["met5", 0.80, 187.00],
    ["met5", 1625.30, 187.00],
    ["met5", 0.80, 173.40],
    ["met5", 1625.30, 173.40],
    ["met5", 0.80, 159.80],
    ["met5", 1625.30, 159.80],
    ["met5", 0.80, 146.20],
    ["met5", 1625.30, 146.20],
    ["met5", 0.80, 132.60],
    ["met5", 1625.30, 132.60],
    ["met5", 0.80, 119.00],
    ["met5", 1625.30, 119.00],
    ["met5", 0.80, 105.40],
    ["met5", 1625.30, 105.40],
    ["met5", 0.80, 91.80],
    ["met5", 1625.30, 91.80],
    ["met5", 0.80, 78.20],
    ["met5", 1625.30, 78.20],
    ["met5", 0.80, 64.60],
    ["met5", 1625.30, 64.60],
    ["met5", 0.80, 51.00],
    ["met5", 1625.30, 51.00],
    ["met5", 0.80, 37.40],
    ["met5", 1625.30, 37.40],
    ["met5", 0.80, 23.80],
    ["met5", 1625.30, 23.80],
    ["met5", 0.80, 10.20],
    ["met5", 1625.30, 10.20],
]
sources.VGND = [
    ["met5", 0.80, 2002.60],
    ["met5", 1625.30, 2002.60],
    ["met5", 0.80, 1989.00],
    ["met5", 1625.30, 1989.00],
    ["met5", 0.80, 1975.40],
    ["met5", 1625.30, 1975.40],
    ["met5", 0.80, 1961.80],
    ["met5", 1625.30, 1961.80],
    ["met5", 0.80, 1948.20],
    ["met5", 1625.30, 1948.20],
    ["met5", 0.80, 1934.60],
    ["met5", 1625.30, 1934.60],
    ["met5", 0.80, 1921.00],
    ["met5", 1625.30, 1921.00],
    ["met5", 0.80, 1907.40],
    ["met5", 1625.30, 1907.40],
    ["met5", 0.80, 1893.80],
    ["met5", 1625.30, 1893.80],
    ["met5", 0.80, 1880.20],
    ["met5", 1625.30, 1880.20],
    ["met5", 0.80, 1866.60],
    ["met5", 1625.30, 1866.60],
    ["met5", 0.80, 1853.00],
    ["met5", 1625.30, 1853.00],
    ["met5", 0.80, 1839.40],
    ["met5", 1625.30, 1839.40],
    ["met5", 0.80, 1825.80],
    ["met5", 1625.30, 1825.80],
    ["met5", 0.80, 1812.20],
    ["met5", 1625.30, 1812.20],
    ["met5", 0.80, 1798.60],
    ["met5", 1625.30, 1798.60],
    ["met5", 0.80, 1785.00],
    ["met5", 1625.30, 1785.00],
    ["met5", 0.80, 1771.40],
    ["met5", 1625.30, 1771.40],
    ["met5", 0.80, 1757.80],
    ["met5", 1625.30, 1757.80],
    ["met5", 0.80, 1744.20],
    ["met5", 1625.30, 1744.20],
    ["met5", 0.80, 1730.60],
    ["met5", 1625.30, 1730.60],
    ["met5", 0.80, 1717.00],
    ["met5", 1625.30, 1717.00],
    ["met5", 0.80, 1703.40],
    ["met5", 1625.30, 1703.40],
    ["met5", 0.80, 1689.80],
    ["met5", 1625.30, 1689.80],
    ["met5", 0.80, 1676.20],
    ["met5", 1625.30, 1676.20],
    ["met5", 0.80, 1662.60],
    ["met5", 1625.30, 1662.60],
    ["met5", 0.80, 1649.00],
    ["met5", 1625.30, 1649.00],
    ["met5", 0.80, 1635.40],
    ["met5", 1625.30, 1635.40],
    ["met5", 0.80, 1621.80],
    ["met5", 1625.30, 1621.80],
    ["met5", 0.80, 1608.20],
    ["met5", 1625.30, 1608.20],
    ["met5", 0.80, 1594.60],
    ["met5", 1625.30, 1594.60],
    ["met5", 0.80, 1581.00],
    ["met5", 1625.30, 1581.00],
    ["met5", 0.80, 1567.40],
    ["met5", 1625.30, 1567.40],
    ["met5", 0.80, 1553.80],
    ["met5", 1625.30, 1553.80],
    ["met5", 0.80, 1540.20],
    ["met5", 1625.30, 1540.20],
    ["met5", 0.80, 1526.60],
    ["met5", 1625.30, 1526.60],
    ["met5", 0.80, 1513.00],
    ["met5", 1625.30, 1513.00],
    ["met5", 0.80, 1499.40],
    ["met5", 1625.30, 1499.40],
    ["met5", 0.80, 1485.80],
    ["met5", 1625.30, 1485.80],
    ["met5", 0.80, 1472.20],
    ["met5", 1625.30, 1472.20],
    ["met5", 0.80, 1458.60],
    ["met5", 1625.30, 1458.60],
    ["met5", 0.80, 1445.00],
    ["met5", 1625.30, 1445.00],
    ["met5", 0.80, 1431.40],
    ["met5", 1625.30, 1431.40],
    ["met5", 0.80, 1417.80],
    ["met5", 1625.30, 1417.80],
    ["met5", 0.80, 1404.20],
    ["met5", 1625.30, 1404.20],
    ["met5", 0.80, 1390.60],
    ["met5", 1625.30, 1390.60],
    ["met5", 0.80, 1377.00],
    ["met5", 1625.30, 1377.00],
    ["met5", 0.80, 1363.40],
    ["met5", 1625.30, 1363.40],
    ["met5", 0.80, 1349.80],
    ["met5", 1625.30, 1349.80],
    ["met5", 0.80, 1336.20],
    ["met5", 1625.30, 1336.20],
    ["met5", 0.80, 1322.60],
    ["met5", 1625.30, 1322.60],
    ["met5", 0.80, 1309.00],
    ["met5", 1625.30, 1309.00],
    ["met5", 0.80, 1295.40],
    ["met5", 1625.30, 1295.40],
    ["met5", 0.80, 1281.80],
    ["met5", 1625.30, 1281.80],
    ["met5", 0.80, 1268.20],
    ["met5", 1625.30, 1268.20],
    ["met5", 0.80, 1254.60],
    ["met5", 1625.30, 1254.60],
    ["met5", 0.80, 1241.00],
    ["met5", 1625.30, 1241.00],
    ["met5", 0.80, 1227.40],
    ["met5", 1625.30, 1227.40],
    ["met5", 0.80, 1213.80],
    ["met5", 1625.30, 1213.80],
    ["met5", 0.80, 1200.20],
    ["met5", 1625.30, 1200.20],
    ["met5", 0.80, 1186.60],
    ["met5", 1625.30, 1186.60],
    ["met5", 0.80, 1173.00],
    ["met5", 1625.30, 1173.00],
    ["met5", 0.80, 1159.40],
    ["met5", 1625.30, 1159.40],
    ["met5", 0.80, 1145.80],
    ["met5", 1625.30, 1145.80],
    ["met5", 0.80, 1132.20],
    ["met5", 1625.30, 1132.20],
    ["met5", 0.80, 1118.60],
    ["met5", 1625.30, 1118.60],
    ["met5", 0.80, 1105.00],
    ["met5", 1625.30, 1105.00],
    ["met5", 0.80, 1091.40],
    ["met5", 1625.30, 1091.40],
    ["met5", 0.80, 1077.80],
    ["met5", 1625.30, 1077.80],
    ["met5", 0.80, 1064.20],
    ["met5", 1625.30, 1064.20],
    ["met5", 0.80, 1050.60],
    ["met5", 1625.30, 1050.60],
    ["met5", 0.80, 1037.00],
    ["met5", 1625.30, 1037.00],
    ["met5", 0.80, 1023.40],
    ["met5", 1625.30, 1023.40],
    ["met5", 0.80, 1009.80],
    ["met5", 1625.30, 1009.80],
    ["met5", 0.80, 996.20],
    ["met5", 1625.30, 996.20],
    ["met5", 0.80, 982.60],
    ["met5", 1625.30, 982.60],
    ["met5", 0.80, 969.00],
    ["met5", 1625.30, 969.00],
    ["met5", 0.80, 955.40],
    ["met5", 1625.30, 955.40],
    ["met5", 0.80, 941.80],
    ["met5", 1625.30, 941.80],
    ["met5", 0.80, 928.20],
    ["met5", 1625.30, 928.20],
    ["met5", 0.80, 914.60],
    ["met5", 1625.30, 914.60],
    ["met5", 0.80, 901.00],
    ["met5", 1625.30, 901.00],
    ["met5", 0.80, 887.40],
    ["met5", 1625.30, 887.40],
    ["met5", 0.80, 873.80],
    ["met5", 1625.30, 873.80],
    ["met5", 0.80, 860.20],
    ["met5", 1625.30, 860.20],
    ["met5", 0.80, 846.60],
    ["met5", 1625.30, 846.60],
    ["met5", 0.80, 833.00],
    ["met5", 1625.30, 833.00],
    ["met5", 0.80, 819.40],
    ["met5", 1625.30, 819.40],
    ["met5", 0.80, 805.80],
    ["met5", 1625.30, 805.80],
    ["met5", 0.80, 792.20],
    ["met5", 1625.30, 792.20],
    ["met5", 0.80, 778.60],
    ["met5", 1625.30, 778.60],
    ["met5", 0.80, 765.00],
    ["met5", 1625.30, 765.00],
    ["met5", 0.80, 751.40],
    ["met5", 1625.30, 751.40],
    ["met5", 0.80, 737.80],
    ["met5", 1625.30, 737.80],
    ["met5", 0.80, 724.20],
    ["met5", 1625.30, 724.20],
    ["met5", 0.80, 710.60],
    ["met5", 1625.30, 710.60],
    ["met5", 0.80, 697.00],
    ["met5", 1625.30, 697.00],
    ["met5", 0.80, 683.40],
    ["met5", 1625.30, 683.40],
    ["met5", 0.80, 669.80],
    ["met5", 1625.30, 669.80],
    ["met5", 0.80, 656.20],
    ["met5", 1625.30, 656.20],
    ["met5", 0.80, 642.60],
    ["met5", 1625.30, 642.60],
    ["met5", 0.80, 629.00],
    ["met5", 1625.30, 629.00],
    ["met5", 0.80, 615.40],
    ["met5", 1625.30, 615.40],
    ["met5", 0.80, 601.80],
    ["met5", 1625.30, 601.80],
    ["met5", 0.80, 588.20],
    ["met5", 1625.30, 588.20],
    ["met5", 0.80, 574.60],
    ["met5", 1625.30, 574.60],
    ["met5", 0.80, 561.00],
    ["met5", 1625.30, 561.00],
    ["met5", 0.80, 547.40],
    ["met5", 1625.30, 547.40],
    ["met5", 0.80, 533.80],
    ["met5", 1625.30, 533.80],
    ["met5", 0.80, 520.20],
    ["met5", 1625.30, 520.20],
    ["met5", 0.80, 506.60],
    ["met5", 1625.30, 506.60],
    ["met5", 0.80, 493.00],
    ["met5", 1625.30, 493.00],
    ["met5", 0.80, 479.40],
    ["met5", 1625.30, 479.40],
    ["met5", 0.80, 465.80],
    ["met5", 1625.30, 465.80],
    ["met5", 0.80, 452.20],
    ["met5", 1625.30, 452.20],
    ["met5", 0.80, 438.60],
    ["met5", 1625.30, 438.60],
    ["met5", 0.80, 425.00],
    ["met5", 1625.30, 425.00],
    ["met5", 0.80, 411.40],
    ["met5", 1625.30, 411.40],
    ["met5", 0.80, 397.80],
    ["met5", 1625.30, 397.80],
    ["met5", 0.80, 384.20],
    ["met5", 1625.30, 384.20],
    ["met5", 0.80, 370.60],
    ["met5", 1625.30, 370.60],
    ["met5", 0.80, 357.00],
    ["met5", 1625.30, 357.00],
    ["met5", 0.80, 343.40],
    ["met5", 1625.30, 343.40],
    ["met5", 0.80, 329.80],
    ["met5", 1625.30, 329.80],
    ["met5", 0.80, 316.20],
    ["met5", 1625.30, 316.20],
    ["met5", 0.80, 302.60],
    ["met5", 1625.30, 302.60],
    ["met5", 0.80, 289.00],
    ["met5", 1625.30, 289.00],
    ["met5", 0.80, 275.40],
    ["met5", 1625.30, 275.40],
    ["met5", 0.80, 261.80],
    ["met5", 1625.30, 261.80],
    ["met5", 0.80, 248.20],
    ["met5", 1625.30, 248.20],
    ["met5", 0.80, 234.60],
    ["met5", 1625.30, 234.60],
    ["met5", 0.80, 221.00],
    ["met5", 1625.30, 221.00],
    ["met5", 0.80, 207.40],
    ["met5", 1625.30, 207.40],
    ["met5", 0.80, 193.80],
    ["met5", 1625.30, 193.80],
    ["met5", 0.80, 180.20],
    ["met5", 1625.30, 180.20],
    ["met5", 0.80, 166.60],
    ["met5", 1625.30, 166.60],
    ["met5", 0.80, 153.00],
    ["met5", 1625.30, 153.00],
    ["met5", 0.80, 139.40],
    ["met5", 1625.30, 139.40],
    ["met5", 0.80, 125.80],
    ["met5", 1625.30, 125.80],
    ["met5", 0.80, 112.20],
    ["met5", 1625.30, 112.20],
    ["met5", 0.80, 98.60],
    ["met5", 1625.30, 98.60],
    ["met5", 0.80, 85.00],
    ["met5", 1625.30, 85.00],
    ["met5", 0.80, 71.40],
    ["met5", 1625.30, 71.40],
    ["met5", 0.80, 57.80],
    ["met5", 1625.30, 57.80],
    ["met5", 0.80, 44.20],
    ["met5", 1625.30, 44.20],
    ["met5", 0.80, 30.60],
    ["met5", 1625.30, 30.60],
    ["met5", 0.80, 17.00],
    ["met5", 1625.30, 17.00],
    ["met5", 0.80, 3.40],
    ["met5", 1625.30, 3.40],
]

# Unreachable coverage points. Each is the default arm of a case over an
# enumerated state register that no input can drive to an unused code.
[[coverage.exclude]]
module = "cfg_seq"
text   = ["default: begin"]
reason = "state is written only with the 13 codes of seq_state_t, so the 3 unused codes of its 4 bits never occur after reset"

[[coverage.exclude]]
module = "cfg_ring_node"
text   = ["default: begin"]
reason = "hs_state is written only with HS_IDLE, HS_WAIT and HS_RELEASE, so the fourth code of its 2 bits never occurs after reset"

# Clock-domain crossings of the register ring node
[[crossing]]
scheme = "synchroniser"
from   = ["ring_req", "ring_ack"]
reason = "request and acknowledge of the four-phase ring access handshake; each is a level that stays until the other side has answered"

[[crossing]]
scheme = "qualified"
from   = ["ring_addr", "ring_wdata", "ring_write"]
reason = "held stable by the ring side while ring_req is high; the core takes them on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["ring_rdata", "ring_unmapped"]
reason = "held stable by the core while ring_ack is high; the ring side takes them once its synchronized acknowledge is high"

# Asynchronous resets, released through their synchronizers; test_mode
# bypasses them, so these entries hold in mode func only
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_rst_core"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through u_rst_ring"
