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

# The top is placed with the flow's antenna copy of the lane's LEF, and timed
# with the routed lane's own views.
[[macro]]
name = "cfg_lane"
lef  = "build/upland_cfg/views/cfg_lane.lef"
gds  = "build/cfg_lane/final.gds"
lib  = { slow = "build/cfg_lane/views/cfg_lane_ss_100C_1v60.lib", typical = "build/cfg_lane/views/cfg_lane_tt_025C_1v80.lib", fast = "build/cfg_lane/views/cfg_lane_ff_n40C_1v95.lib" }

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
    ["met5", 0.80, 2186.20],
    ["met5", 1785.38, 2186.20],
    ["met5", 0.80, 2172.60],
    ["met5", 1785.38, 2172.60],
    ["met5", 0.80, 2159.00],
    ["met5", 1785.38, 2159.00],
    ["met5", 0.80, 2145.40],
    ["met5", 1785.38, 2145.40],
    ["met5", 0.80, 2131.80],
    ["met5", 1785.38, 2131.80],
    ["met5", 0.80, 2118.20],
    ["met5", 1785.38, 2118.20],
    ["met5", 0.80, 2104.60],
    ["met5", 1785.38, 2104.60],
    ["met5", 0.80, 2091.00],
    ["met5", 1785.38, 2091.00],
    ["met5", 0.80, 2077.40],
    ["met5", 1785.38, 2077.40],
    ["met5", 0.80, 2063.80],
    ["met5", 1785.38, 2063.80],
    ["met5", 0.80, 2050.20],
    ["met5", 1785.38, 2050.20],
    ["met5", 0.80, 2036.60],
    ["met5", 1785.38, 2036.60],
    ["met5", 0.80, 2023.00],
    ["met5", 1785.38, 2023.00],
    ["met5", 0.80, 2009.40],
    ["met5", 1785.38, 2009.40],
    ["met5", 0.80, 1995.80],
    ["met5", 1785.38, 1995.80],
    ["met5", 0.80, 1982.20],
    ["met5", 1785.38, 1982.20],
    ["met5", 0.80, 1968.60],
    ["met5", 1785.38, 1968.60],
    ["met5", 0.80, 1955.00],
    ["met5", 1785.38, 1955.00],
    ["met5", 0.80, 1941.40],
    ["met5", 1785.38, 1941.40],
    ["met5", 0.80, 1927.80],
    ["met5", 1785.38, 1927.80],
    ["met5", 0.80, 1914.20],
    ["met5", 1785.38, 1914.20],
    ["met5", 0.80, 1900.60],
    ["met5", 1785.38, 1900.60],
    ["met5", 0.80, 1887.00],
    ["met5", 1785.38, 1887.00],
    ["met5", 0.80, 1873.40],
    ["met5", 1785.38, 1873.40],
    ["met5", 0.80, 1859.80],
    ["met5", 1785.38, 1859.80],
    ["met5", 0.80, 1846.20],
    ["met5", 1785.38, 1846.20],
    ["met5", 0.80, 1832.60],
    ["met5", 1785.38, 1832.60],
    ["met5", 0.80, 1819.00],
    ["met5", 1785.38, 1819.00],
    ["met5", 0.80, 1805.40],
    ["met5", 1785.38, 1805.40],
    ["met5", 0.80, 1791.80],
    ["met5", 1785.38, 1791.80],
    ["met5", 0.80, 1778.20],
    ["met5", 1785.38, 1778.20],
    ["met5", 0.80, 1764.60],
    ["met5", 1785.38, 1764.60],
    ["met5", 0.80, 1751.00],
    ["met5", 1785.38, 1751.00],
    ["met5", 0.80, 1737.40],
    ["met5", 1785.38, 1737.40],
    ["met5", 0.80, 1723.80],
    ["met5", 1785.38, 1723.80],
    ["met5", 0.80, 1710.20],
    ["met5", 1785.38, 1710.20],
    ["met5", 0.80, 1696.60],
    ["met5", 1785.38, 1696.60],
    ["met5", 0.80, 1683.00],
    ["met5", 1785.38, 1683.00],
    ["met5", 0.80, 1669.40],
    ["met5", 1785.38, 1669.40],
    ["met5", 0.80, 1655.80],
    ["met5", 1785.38, 1655.80],
    ["met5", 0.80, 1642.20],
    ["met5", 1785.38, 1642.20],
    ["met5", 0.80, 1628.60],
    ["met5", 1785.38, 1628.60],
    ["met5", 0.80, 1615.00],
    ["met5", 1785.38, 1615.00],
    ["met5", 0.80, 1601.40],
    ["met5", 1785.38, 1601.40],
    ["met5", 0.80, 1587.80],
    ["met5", 1785.38, 1587.80],
    ["met5", 0.80, 1574.20],
    ["met5", 1785.38, 1574.20],
    ["met5", 0.80, 1560.60],
    ["met5", 1785.38, 1560.60],
    ["met5", 0.80, 1547.00],
    ["met5", 1785.38, 1547.00],
    ["met5", 0.80, 1533.40],
    ["met5", 1785.38, 1533.40],
    ["met5", 0.80, 1519.80],
    ["met5", 1785.38, 1519.80],
    ["met5", 0.80, 1506.20],
    ["met5", 1785.38, 1506.20],
    ["met5", 0.80, 1492.60],
    ["met5", 1785.38, 1492.60],
    ["met5", 0.80, 1479.00],
    ["met5", 1785.38, 1479.00],
    ["met5", 0.80, 1465.40],
    ["met5", 1785.38, 1465.40],
    ["met5", 0.80, 1451.80],
    ["met5", 1785.38, 1451.80],
    ["met5", 0.80, 1438.20],
    ["met5", 1785.38, 1438.20],
    ["met5", 0.80, 1424.60],
    ["met5", 1785.38, 1424.60],
    ["met5", 0.80, 1411.00],
    ["met5", 1785.38, 1411.00],
    ["met5", 0.80, 1397.40],
    ["met5", 1785.38, 1397.40],
    ["met5", 0.80, 1383.80],
    ["met5", 1785.38, 1383.80],
    ["met5", 0.80, 1370.20],
    ["met5", 1785.38, 1370.20],
    ["met5", 0.80, 1356.60],
    ["met5", 1785.38, 1356.60],
    ["met5", 0.80, 1343.00],
    ["met5", 1785.38, 1343.00],
    ["met5", 0.80, 1329.40],
    ["met5", 1785.38, 1329.40],
    ["met5", 0.80, 1315.80],
    ["met5", 1785.38, 1315.80],
    ["met5", 0.80, 1302.20],
    ["met5", 1785.38, 1302.20],
    ["met5", 0.80, 1288.60],
    ["met5", 1785.38, 1288.60],
    ["met5", 0.80, 1275.00],
    ["met5", 1785.38, 1275.00],
    ["met5", 0.80, 1261.40],
    ["met5", 1785.38, 1261.40],
    ["met5", 0.80, 1247.80],
    ["met5", 1785.38, 1247.80],
    ["met5", 0.80, 1234.20],
    ["met5", 1785.38, 1234.20],
    ["met5", 0.80, 1220.60],
    ["met5", 1785.38, 1220.60],
    ["met5", 0.80, 1207.00],
    ["met5", 1785.38, 1207.00],
    ["met5", 0.80, 1193.40],
    ["met5", 1785.38, 1193.40],
    ["met5", 0.80, 1179.80],
    ["met5", 1785.38, 1179.80],
    ["met5", 0.80, 1166.20],
    ["met5", 1785.38, 1166.20],
    ["met5", 0.80, 1152.60],
    ["met5", 1785.38, 1152.60],
    ["met5", 0.80, 1139.00],
    ["met5", 1785.38, 1139.00],
    ["met5", 0.80, 1125.40],
    ["met5", 1785.38, 1125.40],
    ["met5", 0.80, 1111.80],
    ["met5", 1785.38, 1111.80],
    ["met5", 0.80, 1098.20],
    ["met5", 1785.38, 1098.20],
    ["met5", 0.80, 1084.60],
    ["met5", 1785.38, 1084.60],
    ["met5", 0.80, 1071.00],
    ["met5", 1785.38, 1071.00],
    ["met5", 0.80, 1057.40],
    ["met5", 1785.38, 1057.40],
    ["met5", 0.80, 1043.80],
    ["met5", 1785.38, 1043.80],
    ["met5", 0.80, 1030.20],
    ["met5", 1785.38, 1030.20],
    ["met5", 0.80, 1016.60],
    ["met5", 1785.38, 1016.60],
    ["met5", 0.80, 1003.00],
    ["met5", 1785.38, 1003.00],
    ["met5", 0.80, 989.40],
    ["met5", 1785.38, 989.40],
    ["met5", 0.80, 975.80],
    ["met5", 1785.38, 975.80],
    ["met5", 0.80, 962.20],
    ["met5", 1785.38, 962.20],
    ["met5", 0.80, 948.60],
    ["met5", 1785.38, 948.60],
    ["met5", 0.80, 935.00],
    ["met5", 1785.38, 935.00],
    ["met5", 0.80, 921.40],
    ["met5", 1785.38, 921.40],
    ["met5", 0.80, 907.80],
    ["met5", 1785.38, 907.80],
    ["met5", 0.80, 894.20],
    ["met5", 1785.38, 894.20],
    ["met5", 0.80, 880.60],
    ["met5", 1785.38, 880.60],
    ["met5", 0.80, 867.00],
    ["met5", 1785.38, 867.00],
    ["met5", 0.80, 853.40],
    ["met5", 1785.38, 853.40],
    ["met5", 0.80, 839.80],
    ["met5", 1785.38, 839.80],
    ["met5", 0.80, 826.20],
    ["met5", 1785.38, 826.20],
    ["met5", 0.80, 812.60],
    ["met5", 1785.38, 812.60],
    ["met5", 0.80, 799.00],
    ["met5", 1785.38, 799.00],
    ["met5", 0.80, 785.40],
    ["met5", 1785.38, 785.40],
    ["met5", 0.80, 771.80],
    ["met5", 1785.38, 771.80],
    ["met5", 0.80, 758.20],
    ["met5", 1785.38, 758.20],
    ["met5", 0.80, 744.60],
    ["met5", 1785.38, 744.60],
    ["met5", 0.80, 731.00],
    ["met5", 1785.38, 731.00],
    ["met5", 0.80, 717.40],
    ["met5", 1785.38, 717.40],
    ["met5", 0.80, 703.80],
    ["met5", 1785.38, 703.80],
    ["met5", 0.80, 690.20],
    ["met5", 1785.38, 690.20],
    ["met5", 0.80, 676.60],
    ["met5", 1785.38, 676.60],
    ["met5", 0.80, 663.00],
    ["met5", 1785.38, 663.00],
    ["met5", 0.80, 649.40],
    ["met5", 1785.38, 649.40],
    ["met5", 0.80, 635.80],
    ["met5", 1785.38, 635.80],
    ["met5", 0.80, 622.20],
    ["met5", 1785.38, 622.20],
    ["met5", 0.80, 608.60],
    ["met5", 1785.38, 608.60],
    ["met5", 0.80, 595.00],
    ["met5", 1785.38, 595.00],
    ["met5", 0.80, 581.40],
    ["met5", 1785.38, 581.40],
    ["met5", 0.80, 567.80],
    ["met5", 1785.38, 567.80],
    ["met5", 0.80, 554.20],
    ["met5", 1785.38, 554.20],
    ["met5", 0.80, 540.60],
    ["met5", 1785.38, 540.60],
    ["met5", 0.80, 527.00],
    ["met5", 1785.38, 527.00],
    ["met5", 0.80, 513.40],
    ["met5", 1785.38, 513.40],
    ["met5", 0.80, 499.80],
    ["met5", 1785.38, 499.80],
    ["met5", 0.80, 486.20],
    ["met5", 1785.38, 486.20],
    ["met5", 0.80, 472.60],
    ["met5", 1785.38, 472.60],
    ["met5", 0.80, 459.00],
    ["met5", 1785.38, 459.00],
    ["met5", 0.80, 445.40],
    ["met5", 1785.38, 445.40],
    ["met5", 0.80, 431.80],
    ["met5", 1785.38, 431.80],
    ["met5", 0.80, 418.20],
    ["met5", 1785.38, 418.20],
    ["met5", 0.80, 404.60],
    ["met5", 1785.38, 404.60],
    ["met5", 0.80, 391.00],
    ["met5", 1785.38, 391.00],
    ["met5", 0.80, 377.40],
    ["met5", 1785.38, 377.40],
    ["met5", 0.80, 363.80],
    ["met5", 1785.38, 363.80],
    ["met5", 0.80, 350.20],
    ["met5", 1785.38, 350.20],
    ["met5", 0.80, 336.60],
    ["met5", 1785.38, 336.60],
    ["met5", 0.80, 323.00],
    ["met5", 1785.38, 323.00],
    ["met5", 0.80, 309.40],
    ["met5", 1785.38, 309.40],
    ["met5", 0.80, 295.80],
    ["met5", 1785.38, 295.80],
    ["met5", 0.80, 282.20],
    ["met5", 1785.38, 282.20],
    ["met5", 0.80, 268.60],
    ["met5", 1785.38, 268.60],
    ["met5", 0.80, 255.00],
    ["met5", 1785.38, 255.00],
    ["met5", 0.80, 241.40],
    ["met5", 1785.38, 241.40],
    ["met5", 0.80, 227.80],
    ["met5", 1785.38, 227.80],
    ["met5", 0.80, 214.20],
    ["met5", 1785.38, 214.20],
    ["met5", 0.80, 200.60],
    ["met5", 1785.38, 200.60],
    ["met5", 0.80, 187.00],
    ["met5", 1785.38, 187.00],
    ["met5", 0.80, 173.40],
    ["met5", 1785.38, 173.40],
    ["met5", 0.80, 159.80],
    ["met5", 1785.38, 159.80],
    ["met5", 0.80, 146.20],
    ["met5", 1785.38, 146.20],
    ["met5", 0.80, 132.60],
    ["met5", 1785.38, 132.60],
    ["met5", 0.80, 119.00],
    ["met5", 1785.38, 119.00],
    ["met5", 0.80, 105.40],
    ["met5", 1785.38, 105.40],
    ["met5", 0.80, 91.80],
    ["met5", 1785.38, 91.80],
    ["met5", 0.80, 78.20],
    ["met5", 1785.38, 78.20],
    ["met5", 0.80, 64.60],
    ["met5", 1785.38, 64.60],
    ["met5", 0.80, 51.00],
    ["met5", 1785.38, 51.00],
    ["met5", 0.80, 37.40],
    ["met5", 1785.38, 37.40],
    ["met5", 0.80, 23.80],
    ["met5", 1785.38, 23.80],
    ["met5", 0.80, 10.20],
    ["met5", 1785.38, 10.20],
]
sources.VGND = [
    ["met5", 0.80, 2193.00],
    ["met5", 1785.38, 2193.00],
    ["met5", 0.80, 2179.40],
    ["met5", 1785.38, 2179.40],
    ["met5", 0.80, 2165.80],
    ["met5", 1785.38, 2165.80],
    ["met5", 0.80, 2152.20],
    ["met5", 1785.38, 2152.20],
    ["met5", 0.80, 2138.60],
    ["met5", 1785.38, 2138.60],
    ["met5", 0.80, 2125.00],
    ["met5", 1785.38, 2125.00],
    ["met5", 0.80, 2111.40],
    ["met5", 1785.38, 2111.40],
    ["met5", 0.80, 2097.80],
    ["met5", 1785.38, 2097.80],
    ["met5", 0.80, 2084.20],
    ["met5", 1785.38, 2084.20],
    ["met5", 0.80, 2070.60],
    ["met5", 1785.38, 2070.60],
    ["met5", 0.80, 2057.00],
    ["met5", 1785.38, 2057.00],
    ["met5", 0.80, 2043.40],
    ["met5", 1785.38, 2043.40],
    ["met5", 0.80, 2029.80],
    ["met5", 1785.38, 2029.80],
    ["met5", 0.80, 2016.20],
    ["met5", 1785.38, 2016.20],
    ["met5", 0.80, 2002.60],
    ["met5", 1785.38, 2002.60],
    ["met5", 0.80, 1989.00],
    ["met5", 1785.38, 1989.00],
    ["met5", 0.80, 1975.40],
    ["met5", 1785.38, 1975.40],
    ["met5", 0.80, 1961.80],
    ["met5", 1785.38, 1961.80],
    ["met5", 0.80, 1948.20],
    ["met5", 1785.38, 1948.20],
    ["met5", 0.80, 1934.60],
    ["met5", 1785.38, 1934.60],
    ["met5", 0.80, 1921.00],
    ["met5", 1785.38, 1921.00],
    ["met5", 0.80, 1907.40],
    ["met5", 1785.38, 1907.40],
    ["met5", 0.80, 1893.80],
    ["met5", 1785.38, 1893.80],
    ["met5", 0.80, 1880.20],
    ["met5", 1785.38, 1880.20],
    ["met5", 0.80, 1866.60],
    ["met5", 1785.38, 1866.60],
    ["met5", 0.80, 1853.00],
    ["met5", 1785.38, 1853.00],
    ["met5", 0.80, 1839.40],
    ["met5", 1785.38, 1839.40],
    ["met5", 0.80, 1825.80],
    ["met5", 1785.38, 1825.80],
    ["met5", 0.80, 1812.20],
    ["met5", 1785.38, 1812.20],
    ["met5", 0.80, 1798.60],
    ["met5", 1785.38, 1798.60],
    ["met5", 0.80, 1785.00],
    ["met5", 1785.38, 1785.00],
    ["met5", 0.80, 1771.40],
    ["met5", 1785.38, 1771.40],
    ["met5", 0.80, 1757.80],
    ["met5", 1785.38, 1757.80],
    ["met5", 0.80, 1744.20],
    ["met5", 1785.38, 1744.20],
    ["met5", 0.80, 1730.60],
    ["met5", 1785.38, 1730.60],
    ["met5", 0.80, 1717.00],
    ["met5", 1785.38, 1717.00],
    ["met5", 0.80, 1703.40],
    ["met5", 1785.38, 1703.40],
    ["met5", 0.80, 1689.80],
    ["met5", 1785.38, 1689.80],
    ["met5", 0.80, 1676.20],
    ["met5", 1785.38, 1676.20],
    ["met5", 0.80, 1662.60],
    ["met5", 1785.38, 1662.60],
    ["met5", 0.80, 1649.00],
    ["met5", 1785.38, 1649.00],
    ["met5", 0.80, 1635.40],
    ["met5", 1785.38, 1635.40],
    ["met5", 0.80, 1621.80],
    ["met5", 1785.38, 1621.80],
    ["met5", 0.80, 1608.20],
    ["met5", 1785.38, 1608.20],
    ["met5", 0.80, 1594.60],
    ["met5", 1785.38, 1594.60],
    ["met5", 0.80, 1581.00],
    ["met5", 1785.38, 1581.00],
    ["met5", 0.80, 1567.40],
    ["met5", 1785.38, 1567.40],
    ["met5", 0.80, 1553.80],
    ["met5", 1785.38, 1553.80],
    ["met5", 0.80, 1540.20],
    ["met5", 1785.38, 1540.20],
    ["met5", 0.80, 1526.60],
    ["met5", 1785.38, 1526.60],
    ["met5", 0.80, 1513.00],
    ["met5", 1785.38, 1513.00],
    ["met5", 0.80, 1499.40],
    ["met5", 1785.38, 1499.40],
    ["met5", 0.80, 1485.80],
    ["met5", 1785.38, 1485.80],
    ["met5", 0.80, 1472.20],
    ["met5", 1785.38, 1472.20],
    ["met5", 0.80, 1458.60],
    ["met5", 1785.38, 1458.60],
    ["met5", 0.80, 1445.00],
    ["met5", 1785.38, 1445.00],
    ["met5", 0.80, 1431.40],
    ["met5", 1785.38, 1431.40],
    ["met5", 0.80, 1417.80],
    ["met5", 1785.38, 1417.80],
    ["met5", 0.80, 1404.20],
    ["met5", 1785.38, 1404.20],
    ["met5", 0.80, 1390.60],
    ["met5", 1785.38, 1390.60],
    ["met5", 0.80, 1377.00],
    ["met5", 1785.38, 1377.00],
    ["met5", 0.80, 1363.40],
    ["met5", 1785.38, 1363.40],
    ["met5", 0.80, 1349.80],
    ["met5", 1785.38, 1349.80],
    ["met5", 0.80, 1336.20],
    ["met5", 1785.38, 1336.20],
    ["met5", 0.80, 1322.60],
    ["met5", 1785.38, 1322.60],
    ["met5", 0.80, 1309.00],
    ["met5", 1785.38, 1309.00],
    ["met5", 0.80, 1295.40],
    ["met5", 1785.38, 1295.40],
    ["met5", 0.80, 1281.80],
    ["met5", 1785.38, 1281.80],
    ["met5", 0.80, 1268.20],
    ["met5", 1785.38, 1268.20],
    ["met5", 0.80, 1254.60],
    ["met5", 1785.38, 1254.60],
    ["met5", 0.80, 1241.00],
    ["met5", 1785.38, 1241.00],
    ["met5", 0.80, 1227.40],
    ["met5", 1785.38, 1227.40],
    ["met5", 0.80, 1213.80],
    ["met5", 1785.38, 1213.80],
    ["met5", 0.80, 1200.20],
    ["met5", 1785.38, 1200.20],
    ["met5", 0.80, 1186.60],
    ["met5", 1785.38, 1186.60],
    ["met5", 0.80, 1173.00],
    ["met5", 1785.38, 1173.00],
    ["met5", 0.80, 1159.40],
    ["met5", 1785.38, 1159.40],
    ["met5", 0.80, 1145.80],
    ["met5", 1785.38, 1145.80],
    ["met5", 0.80, 1132.20],
    ["met5", 1785.38, 1132.20],
    ["met5", 0.80, 1118.60],
    ["met5", 1785.38, 1118.60],
    ["met5", 0.80, 1105.00],
    ["met5", 1785.38, 1105.00],
    ["met5", 0.80, 1091.40],
    ["met5", 1785.38, 1091.40],
    ["met5", 0.80, 1077.80],
    ["met5", 1785.38, 1077.80],
    ["met5", 0.80, 1064.20],
    ["met5", 1785.38, 1064.20],
    ["met5", 0.80, 1050.60],
    ["met5", 1785.38, 1050.60],
    ["met5", 0.80, 1037.00],
    ["met5", 1785.38, 1037.00],
    ["met5", 0.80, 1023.40],
    ["met5", 1785.38, 1023.40],
    ["met5", 0.80, 1009.80],
    ["met5", 1785.38, 1009.80],
    ["met5", 0.80, 996.20],
    ["met5", 1785.38, 996.20],
    ["met5", 0.80, 982.60],
    ["met5", 1785.38, 982.60],
    ["met5", 0.80, 969.00],
    ["met5", 1785.38, 969.00],
    ["met5", 0.80, 955.40],
    ["met5", 1785.38, 955.40],
    ["met5", 0.80, 941.80],
    ["met5", 1785.38, 941.80],
    ["met5", 0.80, 928.20],
    ["met5", 1785.38, 928.20],
    ["met5", 0.80, 914.60],
    ["met5", 1785.38, 914.60],
    ["met5", 0.80, 901.00],
    ["met5", 1785.38, 901.00],
    ["met5", 0.80, 887.40],
    ["met5", 1785.38, 887.40],
    ["met5", 0.80, 873.80],
    ["met5", 1785.38, 873.80],
    ["met5", 0.80, 860.20],
    ["met5", 1785.38, 860.20],
    ["met5", 0.80, 846.60],
    ["met5", 1785.38, 846.60],
    ["met5", 0.80, 833.00],
    ["met5", 1785.38, 833.00],
    ["met5", 0.80, 819.40],
    ["met5", 1785.38, 819.40],
    ["met5", 0.80, 805.80],
    ["met5", 1785.38, 805.80],
    ["met5", 0.80, 792.20],
    ["met5", 1785.38, 792.20],
    ["met5", 0.80, 778.60],
    ["met5", 1785.38, 778.60],
    ["met5", 0.80, 765.00],
    ["met5", 1785.38, 765.00],
    ["met5", 0.80, 751.40],
    ["met5", 1785.38, 751.40],
    ["met5", 0.80, 737.80],
    ["met5", 1785.38, 737.80],
    ["met5", 0.80, 724.20],
    ["met5", 1785.38, 724.20],
    ["met5", 0.80, 710.60],
    ["met5", 1785.38, 710.60],
    ["met5", 0.80, 697.00],
    ["met5", 1785.38, 697.00],
    ["met5", 0.80, 683.40],
    ["met5", 1785.38, 683.40],
    ["met5", 0.80, 669.80],
    ["met5", 1785.38, 669.80],
    ["met5", 0.80, 656.20],
    ["met5", 1785.38, 656.20],
    ["met5", 0.80, 642.60],
    ["met5", 1785.38, 642.60],
    ["met5", 0.80, 629.00],
    ["met5", 1785.38, 629.00],
    ["met5", 0.80, 615.40],
    ["met5", 1785.38, 615.40],
    ["met5", 0.80, 601.80],
    ["met5", 1785.38, 601.80],
    ["met5", 0.80, 588.20],
    ["met5", 1785.38, 588.20],
    ["met5", 0.80, 574.60],
    ["met5", 1785.38, 574.60],
    ["met5", 0.80, 561.00],
    ["met5", 1785.38, 561.00],
    ["met5", 0.80, 547.40],
    ["met5", 1785.38, 547.40],
    ["met5", 0.80, 533.80],
    ["met5", 1785.38, 533.80],
    ["met5", 0.80, 520.20],
    ["met5", 1785.38, 520.20],
    ["met5", 0.80, 506.60],
    ["met5", 1785.38, 506.60],
    ["met5", 0.80, 493.00],
    ["met5", 1785.38, 493.00],
    ["met5", 0.80, 479.40],
    ["met5", 1785.38, 479.40],
    ["met5", 0.80, 465.80],
    ["met5", 1785.38, 465.80],
    ["met5", 0.80, 452.20],
    ["met5", 1785.38, 452.20],
    ["met5", 0.80, 438.60],
    ["met5", 1785.38, 438.60],
    ["met5", 0.80, 425.00],
    ["met5", 1785.38, 425.00],
    ["met5", 0.80, 411.40],
    ["met5", 1785.38, 411.40],
    ["met5", 0.80, 397.80],
    ["met5", 1785.38, 397.80],
    ["met5", 0.80, 384.20],
    ["met5", 1785.38, 384.20],
    ["met5", 0.80, 370.60],
    ["met5", 1785.38, 370.60],
    ["met5", 0.80, 357.00],
    ["met5", 1785.38, 357.00],
    ["met5", 0.80, 343.40],
    ["met5", 1785.38, 343.40],
    ["met5", 0.80, 329.80],
    ["met5", 1785.38, 329.80],
    ["met5", 0.80, 316.20],
    ["met5", 1785.38, 316.20],
    ["met5", 0.80, 302.60],
    ["met5", 1785.38, 302.60],
    ["met5", 0.80, 289.00],
    ["met5", 1785.38, 289.00],
    ["met5", 0.80, 275.40],
    ["met5", 1785.38, 275.40],
    ["met5", 0.80, 261.80],
    ["met5", 1785.38, 261.80],
    ["met5", 0.80, 248.20],
    ["met5", 1785.38, 248.20],
    ["met5", 0.80, 234.60],
    ["met5", 1785.38, 234.60],
    ["met5", 0.80, 221.00],
    ["met5", 1785.38, 221.00],
    ["met5", 0.80, 207.40],
    ["met5", 1785.38, 207.40],
    ["met5", 0.80, 193.80],
    ["met5", 1785.38, 193.80],
    ["met5", 0.80, 180.20],
    ["met5", 1785.38, 180.20],
    ["met5", 0.80, 166.60],
    ["met5", 1785.38, 166.60],
    ["met5", 0.80, 153.00],
    ["met5", 1785.38, 153.00],
    ["met5", 0.80, 139.40],
    ["met5", 1785.38, 139.40],
    ["met5", 0.80, 125.80],
    ["met5", 1785.38, 125.80],
    ["met5", 0.80, 112.20],
    ["met5", 1785.38, 112.20],
    ["met5", 0.80, 98.60],
    ["met5", 1785.38, 98.60],
    ["met5", 0.80, 85.00],
    ["met5", 1785.38, 85.00],
    ["met5", 0.80, 71.40],
    ["met5", 1785.38, 71.40],
    ["met5", 0.80, 57.80],
    ["met5", 1785.38, 57.80],
    ["met5", 0.80, 44.20],
    ["met5", 1785.38, 44.20],
    ["met5", 0.80, 30.60],
    ["met5", 1785.38, 30.60],
    ["met5", 0.80, 17.00],
    ["met5", 1785.38, 17.00],
    ["met5", 0.80, 3.40],
    ["met5", 1785.38, 3.40],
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

# In shift, test_mode bypasses both synchronizers and each reset pin reaches
# the reset pins of its flops directly, bounded by the shift SDC's maximum
# delay of one core period; the tester holds it as a level across the shift
# and capture cycles.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "core reset pin in scan mode: the synchronizer is bypassed, the tester holds the pin as a level through shift and capture, and the shift SDC bounds its paths to one core period"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
modes  = ["shift"]
reason = "ring reset pin in scan mode: the synchronizer is bypassed, the tester holds the pin as a level through shift and capture, and the shift SDC bounds its paths to one core period"
