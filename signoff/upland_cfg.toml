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
    ["met5", 0.80, 1936.82],
    ["met5", 1625.30, 1936.82],
    ["met5", 0.80, 0.90],
    ["met5", 1625.30, 0.90],
    ["met5", 0.80, 1931.20],
    ["met5", 1625.30, 1931.20],
    ["met5", 0.80, 1904.00],
    ["met5", 1625.30, 1904.00],
    ["met5", 0.80, 1876.80],
    ["met5", 1625.30, 1876.80],
    ["met5", 0.80, 1849.60],
    ["met5", 1625.30, 1849.60],
    ["met5", 0.80, 1822.40],
    ["met5", 1625.30, 1822.40],
    ["met5", 0.80, 1795.20],
    ["met5", 1625.30, 1795.20],
    ["met5", 0.80, 1768.00],
    ["met5", 1625.30, 1768.00],
    ["met5", 0.80, 1740.80],
    ["met5", 1625.30, 1740.80],
    ["met5", 0.80, 1713.60],
    ["met5", 1625.30, 1713.60],
    ["met5", 0.80, 1686.40],
    ["met5", 1625.30, 1686.40],
    ["met5", 0.80, 1659.20],
    ["met5", 1625.30, 1659.20],
    ["met5", 0.80, 1632.00],
    ["met5", 1625.30, 1632.00],
    ["met5", 0.80, 1604.80],
    ["met5", 1625.30, 1604.80],
    ["met5", 0.80, 1577.60],
    ["met5", 1625.30, 1577.60],
    ["met5", 0.80, 1550.40],
    ["met5", 1625.30, 1550.40],
    ["met5", 0.80, 1523.20],
    ["met5", 1625.30, 1523.20],
    ["met5", 0.80, 1496.00],
    ["met5", 1625.30, 1496.00],
    ["met5", 0.80, 1468.80],
    ["met5", 1625.30, 1468.80],
    ["met5", 0.80, 1441.60],
    ["met5", 1625.30, 1441.60],
    ["met5", 0.80, 1414.40],
    ["met5", 1625.30, 1414.40],
    ["met5", 0.80, 1387.20],
    ["met5", 1625.30, 1387.20],
    ["met5", 0.80, 1360.00],
    ["met5", 1625.30, 1360.00],
    ["met5", 0.80, 1332.80],
    ["met5", 1625.30, 1332.80],
    ["met5", 0.80, 1305.60],
    ["met5", 1625.30, 1305.60],
    ["met5", 0.80, 1278.40],
    ["met5", 1625.30, 1278.40],
    ["met5", 0.80, 1251.20],
    ["met5", 1625.30, 1251.20],
    ["met5", 0.80, 1224.00],
    ["met5", 1625.30, 1224.00],
    ["met5", 0.80, 1196.80],
    ["met5", 1625.30, 1196.80],
    ["met5", 0.80, 1169.60],
    ["met5", 1625.30, 1169.60],
    ["met5", 0.80, 1142.40],
    ["met5", 1625.30, 1142.40],
    ["met5", 0.80, 1115.20],
    ["met5", 1625.30, 1115.20],
    ["met5", 0.80, 1088.00],
    ["met5", 1625.30, 1088.00],
    ["met5", 0.80, 1060.80],
    ["met5", 1625.30, 1060.80],
    ["met5", 0.80, 1033.60],
    ["met5", 1625.30, 1033.60],
    ["met5", 0.80, 1006.40],
    ["met5", 1625.30, 1006.40],
    ["met5", 0.80, 979.20],
    ["met5", 1625.30, 979.20],
    ["met5", 0.80, 952.00],
    ["met5", 1625.30, 952.00],
    ["met5", 0.80, 924.80],
    ["met5", 1625.30, 924.80],
    ["met5", 0.80, 897.60],
    ["met5", 1625.30, 897.60],
    ["met5", 0.80, 870.40],
    ["met5", 1625.30, 870.40],
    ["met5", 0.80, 843.20],
    ["met5", 1625.30, 843.20],
    ["met5", 0.80, 816.00],
    ["met5", 1625.30, 816.00],
    ["met5", 0.80, 788.80],
    ["met5", 1625.30, 788.80],
    ["met5", 0.80, 761.60],
    ["met5", 1625.30, 761.60],
    ["met5", 0.80, 734.40],
    ["met5", 1625.30, 734.40],
    ["met5", 0.80, 707.20],
    ["met5", 1625.30, 707.20],
    ["met5", 0.80, 680.00],
    ["met5", 1625.30, 680.00],
    ["met5", 0.80, 652.80],
    ["met5", 1625.30, 652.80],
    ["met5", 0.80, 625.60],
    ["met5", 1625.30, 625.60],
    ["met5", 0.80, 598.40],
    ["met5", 1625.30, 598.40],
    ["met5", 0.80, 571.20],
    ["met5", 1625.30, 571.20],
    ["met5", 0.80, 544.00],
    ["met5", 1625.30, 544.00],
    ["met5", 0.80, 516.80],
    ["met5", 1625.30, 516.80],
    ["met5", 0.80, 489.60],
    ["met5", 1625.30, 489.60],
    ["met5", 0.80, 462.40],
    ["met5", 1625.30, 462.40],
    ["met5", 0.80, 435.20],
    ["met5", 1625.30, 435.20],
    ["met5", 0.80, 408.00],
    ["met5", 1625.30, 408.00],
    ["met5", 0.80, 380.80],
    ["met5", 1625.30, 380.80],
    ["met5", 0.80, 353.60],
    ["met5", 1625.30, 353.60],
    ["met5", 0.80, 326.40],
    ["met5", 1625.30, 326.40],
    ["met5", 0.80, 299.20],
    ["met5", 1625.30, 299.20],
    ["met5", 0.80, 272.00],
    ["met5", 1625.30, 272.00],
    ["met5", 0.80, 244.80],
    ["met5", 1625.30, 244.80],
    ["met5", 0.80, 217.60],
    ["met5", 1625.30, 217.60],
    ["met5", 0.80, 190.40],
    ["met5", 1625.30, 190.40],
    ["met5", 0.80, 163.20],
    ["met5", 1625.30, 163.20],
    ["met5", 0.80, 136.00],
    ["met5", 1625.30, 136.00],
    ["met5", 0.80, 108.80],
    ["met5", 1625.30, 108.80],
    ["met5", 0.80, 81.60],
    ["met5", 1625.30, 81.60],
    ["met5", 0.80, 54.40],
    ["met5", 1625.30, 54.40],
    ["met5", 0.80, 27.20],
    ["met5", 1625.30, 27.20],
]
sources.VGND = [
    ["met5", 0.80, 1944.80],
    ["met5", 1625.30, 1944.80],
    ["met5", 0.80, 1917.60],
    ["met5", 1625.30, 1917.60],
    ["met5", 0.80, 1890.40],
    ["met5", 1625.30, 1890.40],
    ["met5", 0.80, 1863.20],
    ["met5", 1625.30, 1863.20],
    ["met5", 0.80, 1836.00],
    ["met5", 1625.30, 1836.00],
    ["met5", 0.80, 1808.80],
    ["met5", 1625.30, 1808.80],
    ["met5", 0.80, 1781.60],
    ["met5", 1625.30, 1781.60],
    ["met5", 0.80, 1754.40],
    ["met5", 1625.30, 1754.40],
    ["met5", 0.80, 1727.20],
    ["met5", 1625.30, 1727.20],
    ["met5", 0.80, 1700.00],
    ["met5", 1625.30, 1700.00],
    ["met5", 0.80, 1672.80],
    ["met5", 1625.30, 1672.80],
    ["met5", 0.80, 1645.60],
    ["met5", 1625.30, 1645.60],
    ["met5", 0.80, 1618.40],
    ["met5", 1625.30, 1618.40],
    ["met5", 0.80, 1591.20],
    ["met5", 1625.30, 1591.20],
    ["met5", 0.80, 1564.00],
    ["met5", 1625.30, 1564.00],
    ["met5", 0.80, 1536.80],
    ["met5", 1625.30, 1536.80],
    ["met5", 0.80, 1509.60],
    ["met5", 1625.30, 1509.60],
    ["met5", 0.80, 1482.40],
    ["met5", 1625.30, 1482.40],
    ["met5", 0.80, 1455.20],
    ["met5", 1625.30, 1455.20],
    ["met5", 0.80, 1428.00],
    ["met5", 1625.30, 1428.00],
    ["met5", 0.80, 1400.80],
    ["met5", 1625.30, 1400.80],
    ["met5", 0.80, 1373.60],
    ["met5", 1625.30, 1373.60],
    ["met5", 0.80, 1346.40],
    ["met5", 1625.30, 1346.40],
    ["met5", 0.80, 1319.20],
    ["met5", 1625.30, 1319.20],
    ["met5", 0.80, 1292.00],
    ["met5", 1625.30, 1292.00],
    ["met5", 0.80, 1264.80],
    ["met5", 1625.30, 1264.80],
    ["met5", 0.80, 1237.60],
    ["met5", 1625.30, 1237.60],
    ["met5", 0.80, 1210.40],
    ["met5", 1625.30, 1210.40],
    ["met5", 0.80, 1183.20],
    ["met5", 1625.30, 1183.20],
    ["met5", 0.80, 1156.00],
    ["met5", 1625.30, 1156.00],
    ["met5", 0.80, 1128.80],
    ["met5", 1625.30, 1128.80],
    ["met5", 0.80, 1101.60],
    ["met5", 1625.30, 1101.60],
    ["met5", 0.80, 1074.40],
    ["met5", 1625.30, 1074.40],
    ["met5", 0.80, 1047.20],
    ["met5", 1625.30, 1047.20],
    ["met5", 0.80, 1020.00],
    ["met5", 1625.30, 1020.00],
    ["met5", 0.80, 992.80],
    ["met5", 1625.30, 992.80],
    ["met5", 0.80, 965.60],
    ["met5", 1625.30, 965.60],
    ["met5", 0.80, 938.40],
    ["met5", 1625.30, 938.40],
    ["met5", 0.80, 911.20],
    ["met5", 1625.30, 911.20],
    ["met5", 0.80, 884.00],
    ["met5", 1625.30, 884.00],
    ["met5", 0.80, 856.80],
    ["met5", 1625.30, 856.80],
    ["met5", 0.80, 829.60],
    ["met5", 1625.30, 829.60],
    ["met5", 0.80, 802.40],
    ["met5", 1625.30, 802.40],
    ["met5", 0.80, 775.20],
    ["met5", 1625.30, 775.20],
    ["met5", 0.80, 748.00],
    ["met5", 1625.30, 748.00],
    ["met5", 0.80, 720.80],
    ["met5", 1625.30, 720.80],
    ["met5", 0.80, 693.60],
    ["met5", 1625.30, 693.60],
    ["met5", 0.80, 666.40],
    ["met5", 1625.30, 666.40],
    ["met5", 0.80, 639.20],
    ["met5", 1625.30, 639.20],
    ["met5", 0.80, 612.00],
    ["met5", 1625.30, 612.00],
    ["met5", 0.80, 584.80],
    ["met5", 1625.30, 584.80],
    ["met5", 0.80, 557.60],
    ["met5", 1625.30, 557.60],
    ["met5", 0.80, 530.40],
    ["met5", 1625.30, 530.40],
    ["met5", 0.80, 503.20],
    ["met5", 1625.30, 503.20],
    ["met5", 0.80, 476.00],
    ["met5", 1625.30, 476.00],
    ["met5", 0.80, 448.80],
    ["met5", 1625.30, 448.80],
    ["met5", 0.80, 421.60],
    ["met5", 1625.30, 421.60],
    ["met5", 0.80, 394.40],
    ["met5", 1625.30, 394.40],
    ["met5", 0.80, 367.20],
    ["met5", 1625.30, 367.20],
    ["met5", 0.80, 340.00],
    ["met5", 1625.30, 340.00],
    ["met5", 0.80, 312.80],
    ["met5", 1625.30, 312.80],
    ["met5", 0.80, 285.60],
    ["met5", 1625.30, 285.60],
    ["met5", 0.80, 258.40],
    ["met5", 1625.30, 258.40],
    ["met5", 0.80, 231.20],
    ["met5", 1625.30, 231.20],
    ["met5", 0.80, 204.00],
    ["met5", 1625.30, 204.00],
    ["met5", 0.80, 176.80],
    ["met5", 1625.30, 176.80],
    ["met5", 0.80, 149.60],
    ["met5", 1625.30, 149.60],
    ["met5", 0.80, 122.40],
    ["met5", 1625.30, 122.40],
    ["met5", 0.80, 95.20],
    ["met5", 1625.30, 95.20],
    ["met5", 0.80, 68.00],
    ["met5", 1625.30, 68.00],
    ["met5", 0.80, 40.80],
    ["met5", 1625.30, 40.80],
    ["met5", 0.80, 13.60],
    ["met5", 1625.30, 13.60],
]
