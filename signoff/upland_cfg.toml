# upland_cfg: sign-off configuration of the assembled controller
include = "signoff/upland_cfg.limits.toml"
design  = "designs/upland_cfg.json"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
