include = "signoff/foyer_t2.limits.toml"
name = "foyer_t2-$revision"
design = "designs/foyer_t2_$revision.json"

[vars]
revision = "cinema"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
